// Four-state check that no control output of nukus_dpc is unknown after reset, idle and under traffic.
module xcheck_tb;

  parameter int TAPS = 3;

  // Delays count in picoseconds, so no time unit is declared.
  localparam int CORE_HIGH = 455;
  localparam int CORE_LOW = 454;
  localparam int RING_HALF = 2000;
  localparam int RING_PHASE = 137;            // keeps the ring edges away from the core edges
  localparam int CORE_RESET_CYCLES = 24;
  localparam int RING_RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 1500;
  localparam int DECIM = 9;
  localparam int SHOWN = 5;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic [127:0] tx_data;
  logic         tx_valid;
  logic [127:0] dac_data;
  logic         dac_valid;
  logic [15:0]  fb_data;
  logic         fb_valid;
  logic [5:0]   seq_set;
  logic         seq_hold;
  logic         seq_fb_sync;
  logic         seq_swap;
  logic [5:0]   seq_active_set;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  nukus_dpc #(
    .TAPS (TAPS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .tx_data        (tx_data),
    .tx_valid       (tx_valid),
    .dac_data       (dac_data),
    .dac_valid      (dac_valid),
    .fb_data        (fb_data),
    .fb_valid       (fb_valid),
    .seq_set        (seq_set),
    .seq_hold       (seq_hold),
    .seq_fb_sync    (seq_fb_sync),
    .seq_swap       (seq_swap),
    .seq_active_set (seq_active_set),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever begin
      #CORE_LOW clk = 1'b1;
      #CORE_HIGH clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #RING_PHASE;
    forever #RING_HALF ring_clk = ~ring_clk;
  end

  // UNKNOWN OUTPUTS
  // Outputs are read on the falling edge, half a cycle after the registers that drive them.
  bit core_checking;
  bit ring_checking;
  int core_checks;
  int ring_checks;
  int unknowns;
  int segment_starts;
  int swaps;
  int ring_bytes;

  always @(negedge clk) begin
    if (core_checking) begin
      core_checks++;
      segment_starts += seq_fb_sync === 1'b1;
      swaps += seq_swap === 1'b1;
      if ($isunknown({dac_valid, seq_fb_sync, seq_swap, seq_active_set, scan_out})) begin
        unknowns++;
        if (unknowns <= SHOWN) begin
          $display("unknown core output in checked cycle %0d: dac_valid %b seq_fb_sync %b seq_swap %b seq_active_set %b scan_out %b",
                   core_checks, dac_valid, seq_fb_sync, seq_swap, seq_active_set, scan_out);
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_checks++;
      ring_bytes += ring_out_valid === 1'b1;
      if ($isunknown(ring_out_valid)) begin
        unknowns++;
        if (unknowns <= SHOWN) begin
          $display("unknown ring output in checked cycle %0d: ring_out_valid %b", ring_checks, ring_out_valid);
        end
      end
    end
  end

  // CORE TRAFFIC
  // Samples are valid with a rare gap, and the feedback path delivers sample k of a segment
  // floor(DECIM * k / 8) cycles after seq_fb_sync, as the outside decimator does with FB_DELAY 0.
  bit traffic;
  int segment_cycle;
  int feedback_sample;

  always @(negedge clk) begin
    if (!traffic) begin
      tx_valid = 1'b0;
      tx_data = '0;
      fb_valid = 1'b0;
      fb_data = '0;
    end else begin
      tx_valid = $urandom_range(0, 49) != 0;
      for (int lane = 0; lane < 8; lane++) begin
        tx_data[16*lane +: 16] = 16'($urandom);
      end
      if (seq_fb_sync === 1'b1) begin
        segment_cycle = 0;
        feedback_sample = 0;
      end
      fb_valid = segment_cycle >= 0 && (DECIM * feedback_sample) / 8 == segment_cycle;
      fb_data = 16'($urandom);
      if (fb_valid) begin
        feedback_sample++;
      end
      if (segment_cycle >= 0) begin
        segment_cycle++;
      end
    end
  end

  // RING ACCESS
  task automatic ring_frame(input logic [7:0] header, input logic [7:0] address, input logic [31:0] value);
    logic [47:0] frame;
    frame = {value, address, header};
    for (int index = 0; index < 6; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[8*index +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // SEQUENCE
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    seq_set = '0;
    seq_hold = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    segment_cycle = -1;

    // Both resets start together and last their minimum lengths.
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        core_checking = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_checking = 1'b1;
      end
    join

    // Idle inputs.
    core_cycles(IDLE_CYCLES);

    // Traffic: correction and adaptation on, short interval, a status read, a frame for the next
    // node, set changes, a reload and a hold.
    traffic = 1'b1;
    fork
      begin
        ring_frame(8'h80, 8'h08, 32'd300);
        ring_frame(8'h80, 8'h14, DECIM);
        ring_frame(8'h80, 8'h04, 32'h3);
        ring_frame(8'h00, 8'h24, 32'h0);
        ring_frame(8'h81, 8'h04, 32'h0);
        ring_frame(8'h80, 8'h20, 32'h3);
        ring_frame(8'h00, 8'h20, 32'h0);
      end
      begin
        core_cycles(400);
        seq_set = 6'd5;
        core_cycles(500);
        seq_hold = 1'b1;
        core_cycles(40);
        seq_hold = 1'b0;
        seq_set = 6'd9;
        core_cycles(TRAFFIC_CYCLES - 940);
      end
    join
    traffic = 1'b0;
    core_cycles(20);

    if (unknowns == 0 && core_checks >= IDLE_CYCLES + TRAFFIC_CYCLES) begin
      $display("PASS xcheck: %0d core and %0d ring cycles checked, no control output unknown (%0d segment starts, %0d swaps, %0d ring bytes out)",
               core_checks, ring_checks, segment_starts, swaps, ring_bytes);
    end else begin
      $display("FAIL xcheck: %0d unknown control outputs in %0d core and %0d ring cycles", unknowns, core_checks, ring_checks);
      $error("unknown control output");
    end
    $finish;
  end

endmodule
