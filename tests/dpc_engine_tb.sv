// Testbench of the alignment unit and LMS engine alone, on segments of chosen decimation and offset.
`timescale 1ns/1ps
module dpc_engine_tb;
  import dpc_model_pkg::*;

  localparam int TAPS = 4;
  localparam int COEFS = 4 * TAPS;
  localparam int RESET_CYCLES = 8;
  localparam real WATCHDOG_NS = 200000.0;

  // CLOCK
  logic clk;
  real  clk_period_ns;

  initial begin
    real high_ns;
    clk_period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    high_ns = $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
    clk = 1'b0;
    forever begin
      #(clk_period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // DESIGN
  logic                    rst;
  logic                    start;
  logic                    abort;
  logic [10:0]             offset;
  logic [7:0]              decim;
  logic [5:0]              step;
  logic [15:0]             gain;
  logic                    shadow_ready;
  logic [COEFS*20-1:0]     active_coef;

  logic                    tx_read;
  logic [7:0]              tx_read_addr;
  logic                    fb_read;
  logic [7:0]              fb_read_addr;
  logic [1:0]              tx_ce;
  logic [1:0]              tx_we;
  logic [15:0]             tx_addr;
  logic [127:0]            tx_wdata;
  logic [1:0]              fb_ce;
  logic [1:0]              fb_we;
  logic [15:0]             fb_addr;
  logic [15:0]             fb_wdata;
  logic [127:0]            tx_rdata;
  logic [63:0]             fb_rdata;

  logic                    a_valid;
  logic                    a_last;
  logic [1:0]              a_phase;
  logic [15:0]             a_x;
  logic [12*(TAPS-1)-1:0]  a_taps;
  logic [15:0]             fb_sample;

  logic                    upd_valid;
  logic [$clog2(COEFS)-1:0] upd_index;
  logic [19:0]             upd_value;
  logic                    done;

  // Bank 0 alone, read through the capture unit's RAM ports as in the core.
  dpc_capture u_capture (
    .clk          (clk),
    .rst          (rst),
    .test_en      (1'b0),
    .correct_en   (1'b1),
    .tx_data      ('0),
    .tx_valid     (1'b0),
    .fb_data      ('0),
    .fb_valid     (1'b0),
    .cap_en       (1'b0),
    .cap_first    (1'b0),
    .cap_bank     (1'b0),
    .cap_addr     ('0),
    .win_en       (1'b0),
    .win_first    (1'b0),
    .win_bank     (1'b0),
    .win_decim    (8'd9),
    .check_decim  (8'd9),
    .tx_gap       (),
    .count_ok     (),
    .read_bank    (1'b0),
    .tx_read      (tx_read),
    .tx_read_addr (tx_read_addr),
    .fb_read      (fb_read),
    .fb_read_addr (fb_read_addr),
    .tx_ce        (tx_ce),
    .tx_we        (tx_we),
    .tx_addr      (tx_addr),
    .tx_wdata     (tx_wdata),
    .fb_ce        (fb_ce),
    .fb_we        (fb_we),
    .fb_addr      (fb_addr),
    .fb_wdata     (fb_wdata)
  );

  dpc_sram_256x128 u_tx_ram (
    .clk     (clk),
    .test_en (1'b0),
    .ce      (tx_ce[0]),
    .we      (tx_we[0]),
    .addr    (tx_addr[7:0]),
    .wdata   (tx_wdata),
    .rdata   (tx_rdata)
  );

  dpc_sram_256x64 u_fb_ram (
    .clk     (clk),
    .test_en (1'b0),
    .ce      (fb_ce[0]),
    .we      (fb_we[0]),
    .addr    (fb_addr[7:0]),
    .wdata   ({48'd0, fb_wdata}),
    .rdata   (fb_rdata)
  );

  dpc_align #(
    .TAPS (TAPS)
  ) u_align (
    .clk          (clk),
    .rst          (rst),
    .test_en      (1'b0),
    .start        (start),
    .abort        (abort),
    .start_offset (offset),
    .decim        (decim),
    .bank         (1'b0),
    .tx0_rdata    (tx_rdata),
    .tx1_rdata    ('0),
    .fb0_rdata    (fb_rdata[15:0]),
    .fb1_rdata    ('0),
    .tx_read      (tx_read),
    .tx_read_addr (tx_read_addr),
    .fb_read      (fb_read),
    .fb_read_addr (fb_read_addr),
    .a_valid      (a_valid),
    .a_last       (a_last),
    .a_phase      (a_phase),
    .a_x          (a_x),
    .a_taps       (a_taps),
    .fb_sample    (fb_sample)
  );

  dpc_lms #(
    .TAPS (TAPS)
  ) u_lms (
    .clk          (clk),
    .rst          (rst),
    .test_en      (1'b0),
    .start        (start),
    .abort        (abort),
    .a_valid      (a_valid),
    .a_last       (a_last),
    .a_phase      (a_phase),
    .a_x          (a_x),
    .a_taps       (a_taps),
    .fb_sample    (fb_sample),
    .gain         (gain),
    .step         (step),
    .shadow_ready (shadow_ready),
    .active_coef  (active_coef),
    .upd_valid    (upd_valid),
    .upd_index    (upd_index),
    .upd_value    (upd_value),
    .done         (done)
  );

  // CHECKS
  dpc_lms_count_check #(
    .TAPS (TAPS)
  ) u_count_check (
    .clk         (clk),
    .rst         (rst),
    .start       (start),
    .abort       (abort),
    .done        (done),
    .offset      (offset),
    .decim       (decim),
    .update_wait (u_lms.upd_active_q && shadow_ready)
  );

  // The two-cycle checks bind into dpc_lms (tests/dpc_lms_multicycle_check.sv).

  // SEGMENTS
  dpc_random random;
  int        failures;
  int        finished;
  longint    cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string text);
    failures = failures + 1;
    $display("MISMATCH %s", text);
  endfunction

  // Fill bank 0 and the active set with random values, and mirror them in the model's segment.
  task automatic prepare(dpc_segment segment, dpc_set active, int seg_decim, int seg_offset);
    logic [127:0] word;
    segment.offset = seg_offset;
    segment.decim = seg_decim;
    segment.step = random.range(6, 18);
    segment.gain = random.range(GAIN_ONE - 3000, GAIN_ONE + 3000);
    segment.count = window_count(seg_decim);
    for (int w = 0; w < SEGMENT_WORDS; w++) begin
      for (int i = 0; i < LANES; i++) begin
        word[16*i +: 16] = 16'(random.range(-24000, 24000));
      end
      segment.tx_word[w] = word;
      u_tx_ram.u_macro.memory[w] = word;
    end
    for (int k = 0; k < FB_WORDS; k++) begin
      segment.fb_value[k] = random.range(-30000, 30000);
      u_fb_ram.u_macro.memory[k] = 64'(16'(segment.fb_value[k]));
    end
    for (int p = 0; p < PHASES; p++) begin
      for (int k = 0; k < TAPS; k++) begin
        active.put(p, k, random.range(-300000, 300000));
        active_coef[20*(p*TAPS + k) +: 20] = 20'(active.get(p, k));
      end
    end
    offset = 11'(seg_offset);
    decim = 8'(seg_decim);
    step = 6'(segment.step);
    gain = 16'(segment.gain);
  endtask

  // One pass from its start to its done, or to an abort abort_at cycles after the start (0: none). The shadow
  // is ready for wait_cycles cycles from 130 cycles after the start, which holds the update once it has begun.
  task automatic run_pass(int seg_decim, int seg_offset, int abort_at, int wait_cycles);
    dpc_segment segment;
    dpc_set active;
    dpc_set result;
    int seen;
    int index;
    int elapsed;
    bit ended;
    logic [19:0] expected;

    segment = new(finished, cycle, 0);
    active = new();
    result = new();
    prepare(segment, active, seg_decim, seg_offset);
    segment.accumulate(TAPS);
    segment.update(active, result, TAPS);

    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    seen = 0;
    elapsed = 1;
    ended = 1'b0;
    while (!ended) begin
      @(posedge clk);
      if (upd_valid === 1'b1) begin
        index = int'(upd_index);
        expected = 20'(result.get(index / TAPS, index % TAPS));
        if (index != seen) begin
          fail($sformatf("update index %0d, expected %0d", index, seen));
        end else if (upd_value !== expected) begin
          fail($sformatf("D=%0d OFFSET=%0d c(%0d,%0d) = %0d, expected %0d", seg_decim, seg_offset,
                         index / TAPS, index % TAPS, $signed(upd_value), $signed(expected)));
        end
        seen = seen + 1;
      end
      if (done === 1'b1) begin
        ended = 1'b1;
        if (abort_at != 0) begin
          fail("done before the abort");
        end
        if (seen != COEFS) begin
          fail($sformatf("done after %0d updates", seen));
        end
        finished = finished + 1;
      end
      #(0.1);
      elapsed = elapsed + 1;
      if (abort_at != 0 && elapsed == abort_at) begin
        @(negedge clk);
        abort = 1'b1;
        @(negedge clk);
        abort = 1'b0;
        repeat (30) begin
          @(posedge clk);
          if (upd_valid === 1'b1 || done === 1'b1) begin
            fail("output after an abort");
          end
        end
        ended = 1'b1;
      end
      shadow_ready = wait_cycles > 0 && elapsed >= 130 && elapsed < 130 + wait_cycles;
    end
    shadow_ready = 1'b0;
  endtask

  // MAIN
  initial begin
    int seed;
    int expected_passes;
    int last_decim;
    int last_offset;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random = new(seed * 7919 + 31);
    failures = 0;
    finished = 0;
    cycle = 0;
    rst = 1'b1;
    start = 1'b0;
    abort = 1'b0;
    shadow_ready = 1'b0;
    offset = '0;
    decim = 8'd33;
    step = '0;
    gain = '0;
    active_coef = '0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    // the bound's case, then back to back with the update held
    run_pass(33, 0, 0, 0);
    run_pass(33, 0, 0, 12);
    // every sample read, one skipped, several lengths
    run_pass(9, 0, 0, 0);
    run_pass(15, 2, 0, 0);
    run_pass(33, 64, 0, 0);
    run_pass(255, 2047, 0, 0);
    run_pass(11, 3, 0, 0);
    // aborts in alignment, at the last sample and in the update, each followed by a full pass
    run_pass(33, 0, 60, 0);
    run_pass(33, 0, 0, 0);
    run_pass(33, 0, 130, 0);
    run_pass(33, 0, 0, 0);
    run_pass(33, 0, 140, 0);
    last_decim = 2 * random.range(4, 127) + 1;
    last_offset = random.range(0, 2047);
    run_pass(last_decim, last_offset, 0, 0);
    expected_passes = 10;

    if (u_count_check.passes != expected_passes || finished != expected_passes) begin
      fail($sformatf("%0d passes counted and %0d finished, expected %0d", u_count_check.passes, finished, expected_passes));
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", failures);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
