R09 Saturation status ECO on the 1.0 layout
===========================================

Version 1.1 adds ``STATUS.SATURATED`` and ``CTRL.SAT_CLEAR`` as an ECO on the
routed, filled and repaired 1.0 database (``build/flow/eco.odb``), with the
1.0 RTL and scripts left as released. The run was made in the working tree
at commits ceb2012 to b877efb, one stage at a time, and the sign-off command
was run on the ECO layout with ``--only logic,timing,layout,decks`` and then
with ``--only lock,design,bench,mutants,coverage``.

Patch
-----

``scripts/eco_patch.py`` simulates the routed 1.0 netlist and the synthesis
of the patched RTL from the same 4,096 random values of every register, macro
output and input port, pairs the nets of equal function, and copies from the
new netlist only the cones that the old one lacks. It then simulates the
patched netlist once more from other values and stops on any register whose
input differs from the new netlist's.

::

    13 new registers, 1 changed inputs, 40 new gates, 9 gates removed, 0 mismatches

The changed input is ``u_ring.read_q[3]``, whose 1.0 cone of nine gates lost
every load and was removed. Three lanes' clamp registers take the 1.0
overflow net itself, and five need one or two gates each, since the 1.0 netlist folds
the overflow into the saturation multiplexer.

Layout
------

* Fill is taken out only where a new cell goes. The lane registers stand in
  their own slice next to the lane's two ``fin_q`` columns (x 147.5 to
  148.7 um, the columns at 146.2 and 147.7 um) and are fixed. Every other new
  cell goes to the free site nearest to the cells on its nets.
* Each new register hangs on the leaf net of its tree whose nearest sink is
  closest (0.5 to 12.5 um away), or under its clock gate for the bundle and
  status bits, and joins the scan chain of its clock behind the nearest scan
  flop. The longest chain grows to 361 flops (run R10).
* The 1.0 cells are locked for legalization and kept from sizing in repair.
  The nets whose pins changed lose their wires and are routed again.
* The first route left hold at +6.2 ps against the flow's 10 ps margin, on
  the new scan links and on 1.0 registers whose clock leaf was routed again
  to reach a new sink. The repair added 51 hold buffers and nothing else.

What changed, from ``scripts/def_changes.py`` against the 1.0 DEF and the
sign-off's ``frozen`` check:

=============================  ========================================
Figure                         Value
=============================  ========================================
Cells added                    104 (13 registers, 40 gates, 51 buffers)
Cells removed                  9 (the dead cone of ``read_q[3]``)
1.0 cells moved or resized     0
Nets rerouted                  489
Layers with changed wiring     M1 to M7 (4,418 segments on M2, 89 on M7)
Fill cells taken out, put in   115, 89
=============================  ========================================

Before and after
----------------

Sign-off figures of the 1.0 layout (run R07) and of the ECO layout at commit
b877efb. The clock figures of both layouts are in run R10.

===================================  ================  ================
Figure                               1.0 (R07)         1.1 (this run)
===================================  ================  ================
Setup slack, worst                   +32.5 ps          +32.5 ps
Hold slack, worst                    +10.9 ps          +11.0 ps
Placed cells, cell area              31,096, 4,764     31,191, 4,775 um2
Wire length                          244,575 um        246,380 um
Power, IR drop                       43.6 mW, 1.51%    43.6 mW, 1.51%
===================================  ================  ================

What failed on the way
----------------------

* The router's own netlist update, given the new synthesis, took all 5,470
  scan flops back to plain flops and dropped clock tree buffers (8,402 cells
  out, 7,582 in). The patch is computed by the script instead.
* The first patch paired a register write decode that is almost never 1 with
  another such net, and its dead-gate sweep removed gates that the new cone
  reused. Its own check found both (one mismatch at ``read_q[3]``). Nets
  with fewer than 16 ones or zeros in 4,096 values are now copied, never
  paired, and loads of the new cells count before the sweep.
* The floorplan check read 0.929 utilization on a DEF that still held the
  1.0 fill (finding E3). The stage now writes that DEF with all fill out,
  and the check reads 0.595 and passes.
* The sign-off's equivalence check of the ECO netlist against the synthesis
  of the patched RTL left 325 product registers undecided: that synthesis
  had built every multiplier anew. Built like the released netlist (53 of 61
  operators kept), 102 remain, all in six 12 x 10 multipliers of lanes 0 to
  2 (this record first said four; run R11 counted them). Trial syntheses showed that any change of the ring's read path gives
  those multipliers another form, while the lane, configuration and status
  changes alone keep all 61. The item stands in ``signoff/pending`` with its
  reason, and ``make sat-equiv`` proves the ECO netlist equal to the patched
  RTL instead (``Verdict: EQUIVALENT``; ``NOT-EQUIVALENT`` on a copy whose
  flag holds its state).

The ECO's own goals hold: 104 cells added against at most 150, and no 1.0
cell moved. Every other sign-off check of the layout passed, among them
``frozen`` with the thirteen new clock sinks and nine removed gates listed,
``rtl`` against the patched RTL, ``crossings`` with the new bits inside the
existing qualified crossings, and ``drc`` with no marker beyond a stock
block's.
