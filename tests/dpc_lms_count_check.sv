// Check of the LMS engine's cycle count for each segment that it aligns and updates.
`timescale 1ns/1ps
module dpc_lms_count_check #(
  parameter int TAPS = 4
) (
  input logic        clk,
  input logic        rst,
  input logic        start,
  input logic        abort,
  input logic        done,
  input logic [10:0] offset,       // taken in the start cycle
  input logic [7:0]  decim,        // taken in the cycle after
  input logic        update_wait    // update held for a ready shadow
);

  localparam int SAMPLES = 2048;

  bit     running;
  int     cycles;
  int     waited;
  int     pass_offset;
  int     pass_decim;
  int     passes;

  function automatic int window_count(int value);
    return 2063 / value + 1;
  endfunction

  // Feedback samples that alignment reads, skipped ones included.
  function automatic int read_count(int first, int step);
    return (SAMPLES - 1 - first) / step + 1;
  endfunction

  initial begin
    running = 1'b0;
    passes = 0;
  end

  // COUNT
  // A segment's count runs from the cycle of the engine's start to the cycle of its done, both included,
  // without the cycles in which the update waits for the shadow.
  always @(posedge clk) begin
    if (rst !== 1'b0) begin
      running = 1'b0;
    end else begin
      if (running && abort === 1'b1) begin
        $display("ENGINE COUNT D=%0d OFFSET=%0d aborted after %0d cycles", pass_decim, pass_offset, cycles);
        running = 1'b0;
      end
      if (start === 1'b1) begin
        if (running) begin
          $error("%m: the engine started a segment while one was running");
        end
        running = 1'b1;
        cycles = 0;
        waited = 0;
        pass_offset = int'(offset);
      end
      if (running) begin
        cycles = cycles + 1;
        if (cycles == 2) begin
          pass_decim = int'(decim);
        end
        if (update_wait === 1'b1) begin
          waited = waited + 1;
        end
        if (done === 1'b1) begin
          judge();
          running = 1'b0;
        end
      end else if (done === 1'b1) begin
        $error("%m: done without a running segment");
      end
    end
  end

  // JUDGE
  task automatic judge();
    int count;
    int expected;
    int bound;
    count = cycles - waited;
    expected = 2 * read_count(pass_offset, pass_decim) + 4 * TAPS + 10;
    bound = 2 * window_count(pass_decim) + 4 * TAPS + 10;
    passes = passes + 1;
    $display("ENGINE COUNT D=%0d OFFSET=%0d T=%0d cycles %0d (bound %0d, update waited %0d)",
             pass_decim, pass_offset, TAPS, count, bound, waited);
    if (count > bound) begin
      $error("%m: ENGINE COUNT OVER BOUND at D=%0d OFFSET=%0d: %0d cycles, bound %0d", pass_decim, pass_offset, count, bound);
    end
    if (count != expected) begin
      $error("%m: ENGINE COUNT MISMATCH at D=%0d OFFSET=%0d: %0d cycles, expected %0d", pass_decim, pass_offset, count, expected);
    end
  endtask

endmodule
