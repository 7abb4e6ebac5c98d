// Correction filter of eight lane slices with the history wrap and the coefficient broadcast.
module dpc_filter #(
  parameter int TAPS = 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   in_valid,
  input  logic [127:0]           in_data,
  input  logic [4*TAPS*10-1:0]   coef,       // a(p,k) at [10*(p*TAPS+k) +: 10]
  output logic                   out_valid,
  output logic [127:0]           out_data,
  output logic                   out_clip    // any lane's out_q takes a clamped sample
);

  // Some lane outputs stay unused: lane 7 feeds no later tap, the wrap comes from lanes 9-TAPS to 7 only, and lane 0 alone drives out_valid.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][11:0] tap;
  logic [7:0][11:0] wrap;
  logic [7:0]       lane_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]       lane_clip;

  // LANE SLICES
  for (genvar i = 0; i < 8; i++) begin : g_lane
    logic [12*(TAPS-1)-1:0] tap_in;

    // Taps that reach back past lane 0 come from the previous cycle of lanes 9-TAPS to 7.
    for (genvar k = 1; k < TAPS; k++) begin : g_tap
      if (i >= k) begin : g_same
        assign tap_in[12*(k-1) +: 12] = tap[i-k];
      end else begin : g_wrap
        assign tap_in[12*(k-1) +: 12] = wrap[8+i-k];
      end
    end

    dpc_lane #(
      .TAPS (TAPS)
    ) u_lane (
      .clk        (clk),
      .rst        (rst),
      .in_valid   (in_valid),
      .in_sample  (in_data[16*i +: 16]),
      .coef       (coef[10*TAPS*(i%4) +: 10*TAPS]),
      .tap_in     (tap_in),
      .tap_out    (tap[i]),
      .wrap_out   (wrap[i]),
      .out_valid  (lane_valid[i]),
      .out_sample (out_data[16*i +: 16]),
      .out_clip   (lane_clip[i])
    );
  end

  // VALID OUTPUT
  assign out_valid = lane_valid[0];

  // SATURATION
  assign out_clip = |lane_clip;

endmodule
