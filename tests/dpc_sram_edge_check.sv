// Check bound into each SRAM model that its clock rises only on a rising edge of the core clock.
`timescale 1ns/1ps
module dpc_sram_edge_check (
  input logic macro_clk,
  input logic core_clk
);

  realtime core_rise;
  realtime macro_rise;
  bit      macro_rose;

  initial begin
    core_rise = -1.0;
    macro_rose = 1'b0;
  end

  always @(posedge core_clk) begin
    core_rise = $realtime;
  end

  always @(posedge macro_clk) begin
    macro_rise = $realtime;
    macro_rose = 1'b1;
  end

  // JUDGE ON THE FALLING EDGE
  // Both rising edges of one time step have been seen by the falling edge that follows, whatever order
  // the simulator ran them in. A macro edge on the falling edge itself is judged here or at the next one.
  always @(negedge core_clk) begin
    if (macro_rose && macro_rise != core_rise) begin
      $error("%m: macro clock rose at %0.3f ns, while the core clock last rose at %0.3f ns", macro_rise, core_rise);
    end
    macro_rose = 1'b0;
  end

endmodule

bind fakeram_256x128 dpc_sram_edge_check u_edge_check (
  .macro_clk (clk),
  .core_clk  (dut.clk)
);

bind fakeram_256x64 dpc_sram_edge_check u_edge_check (
  .macro_clk (clk),
  .core_clk  (dut.clk)
);

bind fakeram7_64x256 dpc_sram_edge_check u_edge_check (
  .macro_clk (clk),
  .core_clk  (dut.clk)
);
