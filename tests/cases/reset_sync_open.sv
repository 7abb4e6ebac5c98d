// Reset synchronizer whose output never asserts, so no register of its domain is reset.
module dpc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  assign rst = 1'b0;

endmodule
