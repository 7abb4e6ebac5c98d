Nukus-DPC 1.3
=============

Version 1.3 of ``nukus_dpc`` is the 1.25 GHz speed grade of version 1.2, for
a DAC at 10 GS/s. It is closed at 800 ps at SS, 0.63 V, 100 C with 5% OCV,
27 ps of setup and 8 ps of hold uncertainty. Its function, ports, register
map, latency, throughput, cycle relations, outline, pins and port budgets
are those of 1.2, and its LEF is a drop-in for the 1.1 LEF. Of the reset
behaviour only the core reset's minimum length changes, to 26 cycles at
1.25 GHz. The RTL is frozen at commit caa6a29, and the block is laid out
again from RTL through the whole flow.

Changes
-------

Timed at 800 ps before these changes, the 1.2 layout had 423 failing
endpoints and a worst slack of -78.1 ps (run R19). The timing came from
structure:

* Filter lane: the clamp moves into the output stage, from ``sat_q`` and the
  sign of ``fin_q``, and the low sum bits are added in the carry-save stage,
  so the final add is 9 bits wide. A lane holds 225 register bits in place
  of 246 (run R20).
* LMS engine: stage B keeps only the feedback word and stage D only its
  flags, so the gain product and the tap products are two-cycle paths, each
  a multicycle exception in ``constraints/multicycle.sdc`` with its reason.
  Neither multiply has a register of its own, so the engine keeps its count
  (runs R19 and R23). Assertions bound into the engine check that each
  path's sources hold for both cycles and that its destination loads only
  on the second edge, and an engine bench checks the count of 152 cycles at
  D = 33, ``OFFSET`` 0.
* Constraints: the core period is set once, in ``constraints/period.sdc``,
  and the bound of one core period on the crossings and resets follows it.
* Flow: synthesis maps to LVT alone, so SLVT enters only where the layout's
  repair finds a failing path (run R22). The clock tree aims the mean
  ``clk`` arrival at the middle of its window and moves whole tree levels to
  SLVT buffers when it comes out late, and global placement is routability
  driven (runs R21 and R23).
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

Targets
-------

=====================================  ===============  ==================  ==================  =====
Target                                 Limit            1.2 (R18)           1.3 (R25)           Met
=====================================  ===============  ==================  ==================  =====
Core clock at SS, 5% OCV, 27 ps        800 ps           909 ps, +30.9 ps    setup +28.3 ps      yes
Power at the sustained workload, TT    36.2 mW          31.8 mW             32.7 mW             yes
Energy per sample                      3.617 pJ         3.617 pJ            3.267 pJ            yes
Hold at FF, 8 ps uncertainty           0 ps             +6.2 ps             +5.3 ps             yes
Ring clock                             4.0 ns           met in both modes   met in both modes   yes
Insertion delay of ``clk``, SS         350 ps           209.2 ps            196.4 ps            yes
Skew of ``clk`` over every register    80 ps            16.7 ps             25.3 ps             yes
and SRAM clock pin, SS, both modes
Clock-path transition, every corner    60 ps            57.2 ps (SS)        56.8 ps (SS)        yes
Mean ``clk`` arrival at the            within 10 ps of  191.3 ps, 115.3 ps  178.8 ps, 112.2 ps  yes
registers, SS and FF                   1.1's
LEF outline and pins                   those of 1.1     the same            the same            yes
SLVT share of cells                    28%              19.7%               6.0%                yes
Throughput                             8 samples/cycle  8                   8                   yes
Latency, sample in to DAC out          7 cycles         5                   5                   yes
LMS engine count, D = 33, OFFSET 0     152 cycles       152                 152                 yes
Static IR drop per rail, 3 mW/SRAM     2%               1.18%               1.51%               yes
Longest scan chain                     400 flops        356                 331                 yes
Placed cells                           at most 64,000   29,853              29,811              yes
Global route overflow of the final     at most 115      82 tracks           93 tracks           yes
placement                              tracks
=====================================  ===============  ==================  ==================  =====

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
layout with the sign-off's parasitics, at SS in both modes, read on the
layout of run R24, the same as R25's. 1.3 therefore also serves the 1.1 GHz
grade.

Layout
------

.. image:: layout.png
   :width: 900
   :alt: Routed Nukus-DPC with its cells coloured by unit

The routed block of run R25 has its cells coloured by unit, fill, decap and
taps in light grey, the five SRAMs outlined, and no signal routing drawn. A
register takes its unit from its name, and every other cell the unit of the
nearest registers or macros in its fan-out (``make layout-picture``).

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
flops (21 in each lane and 186 in the engine), which offsets most of the
faster clock. The SRAMs' Liberty power grew with their clock edges, from 4.0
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

No target is missed. These points stay open:

* Hold at FF is +5.3 ps on the final layout, against the flow's hold margin
  of 4 ps on its own estimate.
* The clock-path transition reaches 56.8 ps at SS at the buffer of an SRAM
  clock pin, against the limit of 60 ps. The flow builds these to 50 ps on
  estimated wires.
* Skew over every register and SRAM clock pin is 25.3 ps, against 16.7 ps
  in 1.2, because ``u_tx_ram0``'s clock arrives 25 ps before the latest
  register. The limit is 80 ps.
* The tree's estimate of the mean ``clk`` arrival read 7.0 ps under the
  sign-off in run R21 and 1.6 ps under it in run R23, so the aim of 180 ps
  by the estimate gave 178.8 ps at SS (-3.7 ps) and 112.2 ps at FF (+0.3 ps)
  against 1.1, not the 187 ps of the middle of the window.
* The static IR drop is 1.51% at 32.7 mW, against 1.18% at 31.8 mW in 1.2
  and the plan's estimate of 1.34% at 36.2 mW. The cause was not traced at
  this release. The top keeps 0.49 points of the 2% (integration notes,
  section Power). Run record R31 later traced it to the clock root buffer,
  SLVT in 1.3, on a rail stub fed from one side, and compared the rails:
  1.126% on VDD in 1.2, 1.176% on VSS.
* The worst path of the LMS engine is now the one-cycle read of an
  accumulator through ``read_select_q`` into its sum (+34.4 ps in run R23).
  The product stage of the filter gained no time from structure: the
  options that would have shortened it cost register bits (run R20), and it
  met 800 ps through synthesis and repair.
* The two-cycle paths of the engine hold for functional clocks. An at-speed
  scan capture at 800 ps would see them as one-cycle paths, so their
  endpoints would need masking there.
* The two-cycle checks bind into ``dpc_lms``. The sign-off's mutant builds
  replace the design with a flat netlist that has no ``dpc_lms``, so the
  mutants are judged without those checks. The engine bench, which runs
  the count bound's case, drives the alignment unit and the engine alone.
* The reset bench at 800 ps also passes with core resets of 25 and 12
  cycles, since a simulation has no metastable edge. It runs with
  adaptation off, does not check ``SATURATED``, and accepts either result
  within a bounded window around a ``CORRECT_EN`` change.
* The check for unknown control outputs (``tests/xcheck_tb.sv``) runs at
  909 ps with a core reset of 24 cycles.
* At a release the mutants count the design's own bench alone, which
  caught 96.7% of all mutants and 95.0% of the control ones (run R25). Two
  survive there: 99, as in 1.0, and 19, the coefficient RAM's gate on the
  inverted clock (numbered 20 in 1.2), which only the SRAM edge check
  (``tests/dpc_sram_edge_check.sv``) catches, since every word that RAM
  reads is used a full cycle later. Mutant 12, the transmit RAM's chip
  enable held high, which only the bench build with the SRAM watch catches,
  was set aside by the sign-off's rule for idle RAM pins and redrawn.
* The SRAM watch samples the macro pins on the core clock, so the enable
  rule does not see the macro's own clock. A gate that shut during an
  access would be caught by the data checks and the edge check, which runs
  in the sign-off's two-state bench builds only.
* In the ``rtl`` check, 1,167 of 16,258 compare points, bits of the
  products, rest on 20,000 random cycles rather than a proof (run R25),
  against 699 of 17,320 in 1.2. The sign-off's ``equiv`` and ``make equiv``
  prove the netlists equal.
* Four single-bit faults of the saturation logic pass every test, because
  the RTL's timing hides them: the clip qualified by a constant 1, and the
  clear request not dropped by a ring reset, not dropped while the core is
  not ready, or dropped one cycle late. A ``CTRL`` write in the ring cycle
  of a launch can only happen on the edge where the core leaves reset, and
  no test reaches it.
* Where the flag changes often, a status read may rightly show either value
  for the 20 ring cycles of the copy's age, so most reads of the busy runs
  accept both. The run that clips on the exact take edge relies on the
  clocks of 0.909 and 4.0 ns lining up every 4,000 core cycles, which is one
  reason why every run but the workload keeps 909 ps (specification,
  section Verification).
* Mutant 99 arms the core side of the coefficient handshake while its
  request is high instead of low, which matters only after a core reset
  shorter than the specified minimum, so no test within the specification
  can see it.
* Paths through the SRAMs rest on their typical-only timing views with a
  10% derate, and the sign-off sees the SRAMs as black boxes in DRC and
  LVS, since the kit ships no layout for them.
* The SRAM enable rule accepts the reads whose word is not used (five of
  sixteen transmit reads in an alignment pass), as the specification lists
  them.

Rebuilding
----------

From a clean checkout, with the tools that ``tools/README.rst`` lists and the
``signoff`` command installed, and ``build/`` a link to a scratch folder:

::

    make -k signoff                                  # layout, sign-off and own checks
    signoff run signoff/nukus_dpc.toml --release
    make handoff                                     # the views alone
