// Cycle-by-cycle comparison of dpc_filter with the reference model.
`timescale 1ns/1ps
module filter_compare_tb #(
  parameter int TAPS = 3
);
  import dpc_model_pkg::*;

  localparam int CYCLES = 6000;
  localparam int GAP_CYCLES = 480;            // clips after gaps and with tx_valid alternating, at the end
  localparam int COEF_BITS = 4 * TAPS * 10;
  localparam int SHOWN = 8;

  logic                 clk;
  logic                 rst;
  logic                 in_valid;
  logic [127:0]         in_data;
  logic [COEF_BITS-1:0] coef;
  logic                 out_valid;
  logic [127:0]         out_data;
  logic                 out_clip;

  dpc_filter #(
    .TAPS (TAPS)
  ) dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .coef      (coef),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_clip  (out_clip)
  );

  // CLOCK
  initial begin
    clk = 1'b0;
    forever begin
      #0.5 clk = ~clk;
    end
  end

  // STIMULUS
  dpc_random random;
  int seed;
  int cycle;
  int compared;
  int mismatches;
  int clips;
  int clip_mismatches;
  logic [127:0] history;
  logic         expected_valid [8];
  logic [127:0] expected_data [8];
  logic         expected_clip [8];

  function automatic logic [15:0] pick_sample(int mode);
    int choice;
    choice = random.range(0, 9);
    if (mode == 1) begin
      case (choice)
        0, 1, 2: return 16'h8000;
        3, 4, 5: return 16'h7FFF;
        6:       return 16'hFFFF;
        7:       return 16'h000F;
        default: return 16'(random.next());
      endcase
    end
    if (mode == 2) begin
      return 16'(random.range(-300, 300));
    end
    return 16'(random.next());
  endfunction

  function automatic logic [9:0] pick_coef(int mode);
    int choice;
    choice = random.range(0, 5);
    if (mode == 1) begin
      case (choice)
        0, 1:    return 10'h200;
        2, 3:    return 10'h1FF;
        4:       return 10'h3FF;
        default: return 10'(random.next());
      endcase
    end
    return 10'(random.next());
  endfunction

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random = new(seed + 1000 * TAPS);
    cycle = 0;
    compared = 0;
    mismatches = 0;
    clips = 0;
    clip_mismatches = 0;
    history = '0;
    for (int i = 0; i < 8; i++) begin
      expected_valid[i] = 1'b0;
      expected_data[i] = '0;
      expected_clip[i] = 1'b0;
    end
    rst = 1'b1;
    in_valid = 1'b0;
    in_data = '0;
    coef = '0;
  end

  // Gap phase: for each lane a gap of three cycles before a clamped sample, then tx_valid alternating with a
  // full-scale sample in every cycle. Only a(p,0) is set, to 511, so the other lanes stay in range.
  function automatic void gap_stimulus(int step);
    int lane;
    int phase;
    lane = (step / 30) % 8;
    phase = step % 30;
    for (int i = 0; i < 8; i++) begin
      in_data[16*i +: 16] = 16'(random.range(-20000, 20000));
    end
    if (phase < 3) begin
      in_valid = 1'b0;
    end else if (phase < 6) begin
      in_valid = 1'b1;
    end else if (phase < 24) begin
      in_valid = phase % 2 == 1;
    end else begin
      in_valid = 1'b1;
    end
    if (phase >= 3 && phase < 24) begin
      in_data[16*lane +: 16] = (phase % 4 == 3) ? 16'h8000 : 16'h7FFF;
    end
    for (int j = 0; j < 4 * TAPS; j++) begin
      coef[10*j +: 10] = (j % TAPS == 0) ? 10'h1FF : 10'h000;
    end
  endfunction

  // COMPARE AND DRIVE
  // Outputs of this cycle are read on the falling edge, then the next inputs are driven.
  always @(negedge clk) begin
    int data_mode;
    int coef_mode;
    logic [159:0] coef_bus;
    logic [127:0] expected;
    int slot;

    cycle = cycle + 1;
    slot = cycle % 8;

    // check the output of the sample presented five cycles ago
    if (cycle > 8) begin
      compared = compared + 1;
      if (out_valid !== expected_valid[(cycle - FILTER_LATENCY) % 8] ||
          out_data !== expected_data[(cycle - FILTER_LATENCY) % 8]) begin
        mismatches = mismatches + 1;
        if (mismatches <= SHOWN) begin
          $display("MISMATCH T=%0d cycle %0d: expected valid %0b data %h, seen valid %0b data %h",
                   TAPS, cycle, expected_valid[(cycle - FILTER_LATENCY) % 8],
                   expected_data[(cycle - FILTER_LATENCY) % 8], out_valid, out_data);
        end
      end
    end

    // out_clip is high in the cycle before the clamped sample shows on out_data
    if (cycle > 8) begin
      clips = clips + (expected_clip[(cycle - FILTER_LATENCY + 1) % 8] ? 1 : 0);
      if (out_clip !== expected_clip[(cycle - FILTER_LATENCY + 1) % 8]) begin
        clip_mismatches = clip_mismatches + 1;
        if (clip_mismatches <= SHOWN) begin
          $display("MISMATCH clip T=%0d cycle %0d: expected out_clip %0b, seen %0b", TAPS, cycle,
                   expected_clip[(cycle - FILTER_LATENCY + 1) % 8], out_clip);
        end
      end
    end

    // reset at the start and in short bursts
    rst = (cycle < 4) || (cycle % 1500 >= 700 && cycle % 1500 < 702) || (cycle == 3001);

    // data and coefficients
    data_mode = (cycle / 200) % 3;
    coef_mode = (cycle / 300) % 2;
    in_valid = random.chance(90);
    for (int i = 0; i < 8; i++) begin
      in_data[16*i +: 16] = pick_sample(data_mode);
    end
    if (random.chance(50) || cycle < 10) begin
      for (int j = 0; j < 4 * TAPS; j++) begin
        coef[10*j +: 10] = pick_coef(coef_mode);
      end
    end
    if (cycle > CYCLES) begin
      gap_stimulus(cycle - CYCLES - 1);
    end

    // model of this cycle
    coef_bus = '0;
    coef_bus[COEF_BITS-1:0] = coef;
    if (rst) begin
      for (int i = 0; i < FILTER_LATENCY; i++) begin
        expected_valid[(cycle - i + 8) % 8] = 1'b0;
        expected_data[(cycle - i + 8) % 8] = '0;
        expected_clip[(cycle - i + 8) % 8] = 1'b0;
      end
      history = '0;
    end else if (in_valid) begin
      expected = filter_word(in_data, history, coef_bus, TAPS);
      expected_valid[slot] = 1'b1;
      expected_data[slot] = expected;
      expected_clip[slot] = filter_clips(in_data, history, coef_bus, TAPS) != 0;
      history = in_data;
    end else begin
      expected_valid[slot] = 1'b0;
      expected_data[slot] = '0;
      expected_clip[slot] = 1'b0;
      history = '0;
    end

    if (cycle == CYCLES + GAP_CYCLES) begin
      $display("filter_compare_tb T=%0d seed %0d: %0d cycles compared, %0d mismatches, %0d clips, %0d clip mismatches",
               TAPS, seed, compared, mismatches, clips, clip_mismatches);
      if (mismatches == 0 && clip_mismatches == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL filter T=%0d: %0d mismatches, %0d clip mismatches", TAPS, mismatches, clip_mismatches);
      end
      $finish;
    end
  end

  // WATCHDOG
  initial begin
    #(2.0 * (CYCLES + GAP_CYCLES) + 1000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
