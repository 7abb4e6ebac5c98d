// One lane slice of the correction filter, from input register to output register.
module dpc_lane #(
  parameter int TAPS = 3
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    in_valid,
  input  logic [15:0]             in_sample,
  input  logic [10*TAPS-1:0]      coef,       // a(p,k) of this phase at [10*k +: 10]
  input  logic [12*(TAPS-1)-1:0]  tap_in,     // h(n-k) at [12*(k-1) +: 12]
  output logic [11:0]             tap_out,    // h(n) of the sample in in_q
  output logic [11:0]             wrap_out,   // h(n) of the sample in hist_q
  output logic                    out_valid,
  output logic [15:0]             out_sample,
  output logic                    out_clip     // out_q takes a clamped sample
);

  localparam int WIDTH = 25;
  localparam int SPLIT = 16;      // sum bits below this are added in the carry-save stage
  localparam int OPERANDS = TAPS + 1;
  localparam int LEVELS = OPERANDS - 2;

  logic [15:0]                in_q;
  logic [TAPS-1:0][9:0]       coef_q;
  logic [TAPS-1:0][21:0]      prod_q;
  logic [15:0]                hist_q;
  logic [WIDTH-1:SPLIT]       sum_q;
  logic [WIDTH-1:SPLIT]       carry_q;
  logic [SPLIT-8:0]           low_q;      // sum bits 15 to 8 and the carry into bit 16
  logic [15:0]                fin_q;      // rounded sum, not yet clamped
  logic                       sat_q;      // fin_q is to be clamped
  logic [15:0]                out_q;
  logic [4:0]                 valid_q;    // one bit per stage

  // INPUT STAGE
  // An idle cycle enters as a zero sample and leaves zeros in the history.
  always_ff @(posedge clk) begin
    if (rst || !in_valid) begin
      in_q <= '0;
    end else begin
      in_q <= in_sample;
    end
  end

  always_ff @(posedge clk) begin
    coef_q <= coef;
  end

  assign tap_out = in_q[15:4];

  // PRODUCTS
  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    logic signed [9:0]  coef_value;
    logic signed [11:0] tap_value;
    logic signed [21:0] product;

    assign coef_value = coef_q[k];

    if (k == 0) begin : g_own
      assign tap_value = in_q[15:4];
    end else begin : g_other
      assign tap_value = tap_in[12*(k-1) +: 12];
    end

    assign product = coef_value * tap_value;

    always_ff @(posedge clk) begin
      prod_q[k] <= product;
    end
  end

  // SAMPLE HISTORY
  // hist_q keeps the sample in step with its products. In lanes 9-TAPS to 7 it is also the source of the history wrap.
  // It needs no reset, because it copies in_q, which reset clears one cycle before any valid sample reads it.
  always_ff @(posedge clk) begin
    hist_q <= in_q;
  end

  assign wrap_out = hist_q[15:4];

  // CARRY-SAVE SUM
  // The sample enters scaled by 256 with the rounding constant 128 in its empty low byte.
  logic [OPERANDS-1:0][WIDTH-1:0] operand;
  logic [LEVELS-1:0][WIDTH-1:0]   level_sum;
  logic [LEVELS-1:0][WIDTH-1:1]   level_carry;

  assign operand[0] = {hist_q[15], hist_q, 8'h80};

  for (genvar k = 0; k < TAPS; k++) begin : g_operand
    assign operand[k+1] = {{(WIDTH-22){prod_q[k][21]}}, prod_q[k]};
  end

  for (genvar m = 0; m < LEVELS; m++) begin : g_level
    logic [WIDTH-1:0] first;
    logic [WIDTH-1:0] second;
    logic [WIDTH-1:0] third;

    if (m == 0) begin : g_first
      assign first = operand[0];
      assign second = operand[1];
    end else begin : g_next
      assign first = level_sum[m-1];
      assign second = {level_carry[m-1], 1'b0};
    end

    assign third = operand[m+2];
    assign level_sum[m] = first ^ second ^ third;
    assign level_carry[m] = (first[WIDTH-2:0] & second[WIDTH-2:0])
                          | (first[WIDTH-2:0] & third[WIDTH-2:0])
                          | (second[WIDTH-2:0] & third[WIDTH-2:0]);
  end

  // The low bits are added here, and of bits 7 and below only the carry goes on. Bit 0 cannot reach the result.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SPLIT-1:0] low_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign low_sum = level_sum[LEVELS-1][SPLIT-1:1] + level_carry[LEVELS-1][SPLIT-1:1];

  always_ff @(posedge clk) begin
    sum_q <= level_sum[LEVELS-1][WIDTH-1:SPLIT];
    carry_q <= level_carry[LEVELS-1][WIDTH-1:SPLIT];
    low_q <= low_sum[SPLIT-1:7];
  end

  // FINAL ADD AND ROUNDING
  logic [WIDTH-SPLIT-1:0] high;
  logic [16:0]            rounded;

  assign high = sum_q + carry_q + (WIDTH-SPLIT)'(low_q[SPLIT-8]);
  assign rounded = {high, low_q[SPLIT-9:0]};

  always_ff @(posedge clk) begin
    fin_q <= rounded[15:0];
    sat_q <= rounded[16] ^ rounded[15];
  end

  // OUTPUT STAGE AND SATURATION
  // A clamped sample takes the sign that fin_q lost in the overflow, the inverse of its bit 15.
  // Reset clears out_q along with valid_q to keep the output at zero whenever it is not valid.
  always_ff @(posedge clk) begin
    if (rst || !valid_q[3]) begin
      out_q <= '0;
    end else if (sat_q) begin
      out_q <= {~fin_q[15], {15{fin_q[15]}}};
    end else begin
      out_q <= fin_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[3:0], in_valid};
    end
  end

  assign out_valid = valid_q[4];
  assign out_sample = out_q;

  // A clip counts on the edge that loads out_q, so it is qualified by valid_q[3] and not by out_valid.
  assign out_clip = sat_q && valid_q[3];

endmodule
