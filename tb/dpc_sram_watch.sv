// Watch bound into each SRAM model that hands the chip enable, write enable and address to the bench.
module dpc_sram_watch #(
  parameter int ADDR_BITS = 8
) (
  input logic                 clk,
  input logic                 ce,
  input logic                 we,
  input logic [ADDR_BITS-1:0] addr
);
  import dpc_model_pkg::*;

  int ram;

  // The RAM is found by its instance name, which the RTL and the flattened netlists share.
  initial begin
    string path;
    path = $sformatf("%m");
    ram = -1;
    for (int candidate = 0; candidate < SRAMS; candidate++) begin
      if (has_text(path, sram_name(candidate))) begin
        ram = candidate;
      end
    end
    if (ram < 0) begin
      $error("SRAM watch in an instance of no known name: %s", path);
    end
  end

  always @(posedge clk) begin
    if (ram >= 0) begin
      sram_ce[ram] = ce;
      sram_we[ram] = we;
      sram_addr[ram] = 8'(addr);
      sram_edges[ram] = sram_edges[ram] + 1;
    end
  end

endmodule

// CORE CLOCK
// Each macro's own clock is gated off in the cycles in which it is idle, and the bench needs the pins of
// every cycle, so the watches sample on the design's clk. The upward name dut.clk finds it in the RTL
// and in a flattened netlist alike.
bind fakeram_256x128 dpc_sram_watch #(.ADDR_BITS(8)) u_enable_watch (
  .clk  (dut.clk),
  .ce   (ce_in),
  .we   (we_in),
  .addr (addr_in)
);

bind fakeram_256x64 dpc_sram_watch #(.ADDR_BITS(8)) u_enable_watch (
  .clk  (dut.clk),
  .ce   (ce_in),
  .we   (we_in),
  .addr (addr_in)
);

bind fakeram7_64x256 dpc_sram_watch #(.ADDR_BITS(6)) u_enable_watch (
  .clk  (dut.clk),
  .ce   (ce_in),
  .we   (we_in),
  .addr (addr_in)
);
