// Single-port SRAM wrapper around the fakeram_256x64 macro.
module dpc_sram_256x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // CLOCK GATE
  // The macro sees a clock edge only in a cycle in which it is enabled, and its output holds the last
  // word read in between. scan_en opens the gate in test, as for every other gate.
  logic macro_clk;

  dpc_clock_gate u_gate (
    .clk     (clk),
    .enable  (ce),
    .test_en (test_en),
    .gclk    (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
