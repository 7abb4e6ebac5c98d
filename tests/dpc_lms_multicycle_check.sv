// Check that the LMS engine's two-cycle paths launch and capture on the edges that the constraints assume.
`timescale 1ns/1ps
module dpc_lms_multicycle_check #(
  parameter int TAPS = 4
) (
  input logic                 clk,
  input logic                 rst,
  input logic                 test_en,

  // Stage A to stage C over the gain product
  input logic                 a_valid,    // high in the cycle after stage A loads a sample
  input logic                 gain_load,  // enables of the gates that clock each register
  input logic                 c_load,
  input logic [15:0]          a_x,
  input logic [15:0]          gain,

  // Stage C to the accumulators over the tap products
  input logic [3:0]           acc_load,
  input logic [17:0]          c_error,
  input logic [12*TAPS-1:0]   c_taps
);

  int c_loads;
  int acc_loads;

  initial begin
    c_loads = 0;
    acc_loads = 0;
  end

  always @(posedge clk) begin
    if (rst === 1'b0 && test_en === 1'b0) begin
      c_loads = c_loads + int'(c_load === 1'b1);
      acc_loads = acc_loads + int'(|acc_load === 1'b1);
    end
  end

  // STAGE A TO STAGE C
  // Stage C takes the error on the second edge after stage A or the gain loads, and never on the first.
  a_to_c_source_held: assert property (@(posedge clk) disable iff (rst !== 1'b0 || test_en !== 1'b0)
    c_load |-> a_x === $past(a_x) && gain === $past(gain))
    else $error("%m: a_to_c_source_held: stage C loads while a_x or gain_q changed on the edge before");

  a_to_c_second_edge: assert property (@(posedge clk) disable iff (rst !== 1'b0 || test_en !== 1'b0)
    c_load |-> !a_valid && !$past(gain_load))
    else $error("%m: a_to_c_second_edge: stage C loads on the first edge after stage A or the gain");

  // STAGE C TO THE ACCUMULATORS
  c_to_e_source_held: assert property (@(posedge clk) disable iff (rst !== 1'b0 || test_en !== 1'b0)
    |acc_load |-> c_error === $past(c_error) && c_taps === $past(c_taps))
    else $error("%m: c_to_e_source_held: an accumulator loads while c_error_q or c_taps_q changed on the edge before");

  c_to_e_second_edge: assert property (@(posedge clk) disable iff (rst !== 1'b0 || test_en !== 1'b0)
    |acc_load |-> !$past(c_load))
    else $error("%m: c_to_e_second_edge: an accumulator loads on the first edge after stage C");

  // A run in which neither path carried a sample has checked nothing.
  final begin
    if (c_loads == 0 || acc_loads == 0) begin
      $error("%m: no two-cycle path was exercised (%0d stage C loads, %0d accumulator loads)", c_loads, acc_loads);
    end
  end

endmodule

// The check binds into the engine, whose own ports and gates carry every signal it needs. The sign-off's
// mutant builds replace the design with a flat netlist that holds no dpc_lms, and the check then stays out.
bind dpc_lms dpc_lms_multicycle_check #(.TAPS (TAPS)) u_multicycle_check (
  .clk       (clk),
  .rst       (rst),
  .test_en   (test_en),
  .a_valid   (a_valid),
  .gain_load (u_gain_gate.enable),
  .c_load    (u_c_gate.enable),
  .a_x       (a_x),
  .gain      (gain_q),
  .acc_load  ({g_phase[3].u_acc_gate.enable, g_phase[2].u_acc_gate.enable,
               g_phase[1].u_acc_gate.enable, g_phase[0].u_acc_gate.enable}),
  .c_error   (c_error_q),
  .c_taps    (c_taps_q)
);
