Nukus-DPC 1.3
=============

Version 1.3 of ``nukus_dpc`` is the 1.25 GHz speed grade of version 1.2, for
a DAC at 10 GS/s. It is closed at 800 ps at SS, 0.63 V, 100 C with 5% OCV,
27 ps of setup and 8 ps of hold uncertainty. Its function, ports, register
map, latency, throughput, cycle relations, outline, pins and port budgets
are those of 1.2, and its LEF is a drop-in for the 1.1 LEF. Of the reset
behaviour only the core reset's minimum length changes, to 26 cycles at
1.25 GHz. The RTL is frozen at commit caa6a29.

Changes
-------

* Filter lane: the clamp moves into the output stage, from ``sat_q`` and the
  sign of ``fin_q``, and the low sum bits are added in the carry-save stage,
  so the final add is 9 bits wide. A lane holds 225 register bits in place
  of 246 (run R20).
* LMS engine: stage B keeps only the feedback word and stage D only its
  flags, so the gain product and the tap products are two-cycle paths, each
  a multicycle exception in ``constraints/multicycle.sdc`` with its reason.
  Assertions bound into the engine check that each path's sources hold for
  both cycles and that its destination loads only on the second edge, and
  an engine bench checks the count of 152 cycles at D = 33, ``OFFSET`` 0.
* Constraints: the core period is set once, in ``constraints/period.sdc``,
  and the bound of one core period on the crossings and resets follows it.
* Flow: synthesis maps to LVT alone, the clock tree aims the mean ``clk``
  arrival at its window and moves whole tree levels to SLVT buffers when it
  comes out late, and global placement is routability driven.
* Bench: only the workload runs at 800 ps, every other run keeps 909 ps
  (specification, section Verification), and the reset cases run at the new
  minimum at 800 ps in a bench of their own.

Status
------

Version 1.3 is signed off. ``make -k signoff`` on a clean checkout of
commit e47e627 (run R25) gave:

::

    SIGNOFF PASS nukus_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=4582.8 power_mw=32.669 period_ns=0.8 setup_slack_ns=0.02828 hold_slack_ns=0.005255

The release bars on the same build, where nothing may be open:

::

    signoff run signoff/nukus_dpc.toml --release
    SIGNOFF PASS nukus_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both goals of the release passed: ``period_ns`` at most 0.800 and
``power_mw`` at most 36.2. Every own check passed and failed on its broken
input: the floorplan and slice check, the clock tree, the SLVT share, the
scan shift, unknown outputs, the filter comparison with its late clip, the
take edge, the bench from random starts, the equivalence of a held flag,
the load check at SS and FF with a top at 800 ps, the LEF drop-in against
1.1, the mean ``clk`` arrival against 1.1, the overflow of the final
placement against 115 tracks, the reset bench, the two-cycle checks and the
engine count (run record R24, which covers R25).

Figures
-------

=========================================  ==================  ==================
Figure                                     1.2 (R18)           1.3 (R25)
=========================================  ==================  ==================
Core period                                909 ps              800 ps
Setup slack, worst mode and corner         +30.9 ps            +28.3 ps
Hold slack, worst mode and corner          +6.2 ps             +5.3 ps
Setup slack of the 1.3 layout at 909 ps                        +132.6 ps
Power at the sustained workload            31.8 mW             32.7 mW
Energy per sample                          3.617 pJ            3.267 pJ
``clk`` insertion delay and skew at SS     209.2 and 16.7 ps   196.4 and 25.3 ps
Mean ``clk`` arrival at SS and FF          191.3 and 115.3 ps  178.8 and 112.2 ps
Clock-path transition at SS                57.2 ps             56.8 ps
Static IR drop                             1.18%               1.51%
Placed cells, cell area                    29,853, 4,671 um2   29,811, 4,583 um2
Registers                                  5,492               5,138
Hold buffers                               3,103               2,779
SLVT share                                 19.7%               6.0%
Longest scan chain                         356 flops           331 flops
Global route overflow, final placement     82 tracks           93 tracks
LMS engine count at D = 33, ``OFFSET`` 0   152 cycles          152 cycles
=========================================  ==================  ==================

The 909 ps figure is ``make period-probe PROBE_PERIOD_PS=909`` on the final
layout with the sign-off's parasitics, at SS in both modes.

Power
-----

================================  ======  ==========
Category                          Cells   Power (mW)
================================  ======  ==========
SRAM, Liberty                     5       4.308
SRAM, added by the analysis       5       15.000
Clock tree buffers                305     1.832
Clock gates                       77      0.055
Registers                         5,138   5.249
Combinational logic               21,512  5.845
Hold buffers                      2,779   0.380
Total                             29,821  32.669
================================  ======  ==========

The clock rose by 13.6%, and power by 2.6%. The speed grade removed 354
flops, and the SRAMs' Liberty power grew with their clock edges, from 4.0
to 4.3 mW. The SRAM figures rest on the macros' typical-only Liberty and are
estimates.

Time
----

On a machine of 15 cores, run R25 took 47 minutes: under two for
synthesis, layout, GDS and views, 33 for the sign-off and 13 for the own
checks. CI ran on a second clone of the same commit during the first 26
minutes (24 steps passed, none failed). The release bars ran on the same
build once its sign-off had ended, in a folder of their own and beside the
own checks.

Misses and estimates
--------------------

No target is missed. The README lists the open points, among them:

* hold at FF of +5.3 ps and a clock-path transition of 56.8 ps against
  60 ps;
* a mean ``clk`` arrival of 178.8 ps at SS, 3.7 ps before the 1.1 figure,
  where the tree aimed at the middle of the window;
* a static IR drop of 1.51%, whose rise from 1.18% was not traced;
* the two-cycle paths, which an at-speed scan capture would have to mask,
  and whose checks the sign-off's mutant builds leave out;
* 1,167 of 16,258 compare points of the ``rtl`` check on random cycles;
* at the release, 96.7% of all mutants and 95.0% of the control ones caught
  by the design's own bench, with mutant 12 set aside by the sign-off's rule
  and redrawn, and survivors 19 (the coefficient RAM's gate on the inverted
  clock, caught by the SRAM edge check outside a release) and 99.

Rebuilding
----------

From a clean checkout, with the tools that ``tools/README.rst`` lists and the
``signoff`` command installed, and ``build/`` a link to a scratch folder:

::

    make -k signoff                                  # layout, sign-off and own checks
    signoff run signoff/nukus_dpc.toml --release
    make handoff                                     # the views alone
