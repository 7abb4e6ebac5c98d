// Reset synchronizer that turns a raw active-low reset into a synchronous active-high one.
module dpc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic rst_n_sync;

  // Assertion is synchronized as well as release, because the scan flops have no asynchronous reset.
  dpc_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_sync)
  );

  assign rst = ~rst_n_sync;

endmodule
