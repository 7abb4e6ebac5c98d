R15 Power baseline of the folded design
=======================================

Release 1.2 starts from the 1.1 function with the saturation change folded
into the RTL. We ran the folded sources (commit a009fb3) through the
unchanged flow, from synthesis to GDS, and then the whole sign-off
(``make signoff-run``), before any power change. It is the first layout of
the 1.1 function built from RTL rather than by ECO.

::

    SIGNOFF FAIL nukus_dpc (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
        fail excepted_endpoints: 2420, recorded as 2412 (within 0.02)
        fail synth_cells: 24756, recorded as 24239 (within 485)
    figures: ... cell_area_um2=4783.2 ... power_mw=43.002 period_ns=0.909 setup_slack_ns=0.022277 hold_slack_ns=0.011532

Only ``record`` failed, because the new synthesis moves two recorded
figures. The run had no power goal yet.

Power split
-----------

``scripts/power_split.py`` sorts the sign-off's instance list
(``power/instances.tsv``) by category. The SRAM figure that the analysis adds
is the run's macro power less the macros' Liberty power, 3 mW a macro as the
specification counts. Each SRAM's clock-pin share is the clock pin's energy in
the macro's Liberty (1.345 pJ an edge) times the pin's edge rate in the run's
activity.

================================  ======  ==========  ======
Category                          Cells   Power (mW)  Share
================================  ======  ==========  ======
SRAM, Liberty                     5       15.467      36.0%
SRAM, added by the analysis       5       15.000      34.9%
Clock tree buffers                292     1.703       4.0%
Clock gates                       73      0.047       0.1%
Registers                         5,492   5.136       11.9%
Combinational logic               20,905  5.152       12.0%
Hold buffers                      4,598   0.497       1.2%
Total                             31,370  43.002      100%
================================  ======  ==========  ======

Every macro is clocked at 1.1 GHz, and its clock pin takes 2.959 mW of its
3.09 to 3.10 mW of Liberty power, 14.8 mW of the five. The filter lanes hold
1,961 of the 5,492 registers and about 4.4 mW of their 5.1 mW. The
registers outside the lanes are almost all behind clock gates already.

Causes measured for the standard cells
--------------------------------------

* Hold buffers. ``make hold-probe`` takes the 4,598 hold buffers out of the
  routed layout and times hold at FF on estimated wires. 1,957 endpoints fall
  under the flow's 10 ps margin, but only 732 have a negative slack; 982 have
  5 to 10 ps and were padded for the margin alone. The margin comes on top of
  the constraints' 8 ps of hold uncertainty.
* Clock buffers. The tree is 292 buffers and 1.7 mW, most of it in the leaf
  buffers that drive register clock pins, which the filter's ungated lanes
  need in every cycle.

Layout figures
--------------

=====================================  ===================================
Figure                                 R15
=====================================  ===================================
Setup at SS, hold at FF                +22.3 ps, +11.5 ps
Insertion delay and skew of ``clk``    208.7 ps, 24.8 ps (183.9 to 208.7)
at SS
Clock-path transition at SS            47.5 ps
Mean ``clk`` arrival at SS and FF      186.9 ps and 113.3 ps
Global route overflow                  56 tracks at the first pass, 68 on
                                       the final placement
Placed cells, cell area                31,370, 4,783.2 um2
=====================================  ===================================

The mean arrival was read by ``make mean-arrival`` on this layout and its
sign-off's parasitics, the clock figures by ``make check-clock-tree`` and
the final overflow by ``make congestion-final``. The same flow gives 68
tracks here, against 115 on the 1.1 ECO layout, because the folded netlist
is placed afresh.

Not run here: the own checks other than those three, the load check, and the
release bars.
