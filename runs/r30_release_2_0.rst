R30 Release run of version 2.0, with release 1.3 from the same commit
=====================================================================

``make -k signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
edbf640, with ``build/`` a link to a scratch folder, on 15 cores. It built
release 1.3 and then the compact derivative with its M8 straps at 5.4 um
(run record R27) from one synthesis, signed off each with ``--record``,
wrote and read back each level's views, ran each level's own checks and
then those of the RTL and bench. It took 84 minutes and ended with exit code
0::

    SIGNOFF PASS nukus_dpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... die_area_um2=19015 core_area_um2=17815 cell_area_um2=4582.8 wire_length_um=2.4451e+05 power_mw=32.669 period_ns=0.8 setup_slack_ns=0.02828 hold_slack_ns=0.005255 ...
    SIGNOFF PASS nukus_dpc_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... die_area_um2=16157 core_area_um2=15067 cell_area_um2=4633.8 wire_length_um=2.4288e+05 power_mw=32.87 period_ns=0.8 setup_slack_ns=0.045033 hold_slack_ns=0.008982 ...

The record left 1.3's rows of ``runs/signoff.csv`` as they were and wrote
the derivative's five changed figures in place of R28's; commit 3fb636d
holds them. The release bars then ran on the same build against that
record, each in a folder of its own, and passed at both levels::

    signoff run signoff/nukus_dpc.toml --release
    SIGNOFF PASS nukus_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/nukus_dpc_compact.toml --release
    SIGNOFF PASS nukus_dpc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At both levels the release bars counted the design's own bench alone: 96.7%
of all mutants and 95.0% of the control mutants caught, survivors 19 and 99,
and mutant 12 set aside by the sign-off's rule and redrawn, as in 1.3's run
R25. They took 17 minutes for 1.3 and 16 for 2.0.

Release 1.3's layout, figures and own checks are those of run R25, byte for
byte. The derivative's figures:

===============================================  ==================================
Figure                                           2.0 (R30)
===============================================  ==================================
Die, core                                        143.500 x 112.590 um,
                                                 139.158 x 108.270 um
Setup and hold slack (sign-off)                  +45.0 ps, +9.0 ps
Power at the sustained workload                  32.87 mW
Static IR drop, VDD and VSS                      1.448% and 1.344%, at a clock
                                                 leaf buffer (34.1, 72.6 um)
``clk`` insertion delay and skew at SS           212.1 ps (``u_tx_ram1``), 23.6 ps
Clock-path transition at SS                      56.8 ps at an SRAM clock buffer
Mean ``clk`` arrival at SS and FF                190.5 ps and 116.7 ps
Placed cells, cell area, SLVT                    30,636, 4,633.8 um2, 12.9%
Global route, first and before detailed routing  157 and 105 tracks
Overflow of the final placement                  92 tracks (limit 115)
Longest scan chain                               331 flops
Load check, widest disagreement, SS and FF       23.8 and 14.9 ps (limit 25)
===============================================  ==================================

Every own check of both levels passed and failed on its broken input: on
the derivative the floorplan check (utilization 0.670) with its three broken
cases, the clock tree, the SLVT share, the scan shift, the held-flag
equivalence, the overflow, the load check at SS and FF with a top at
800 ps, the power split, the pin check against 1.3 and the region budget;
on 1.3 the same with the LEF drop-in and the mean arrival in place of the
last two; and once for both, the checks of the RTL and bench.

CI ran on a clean clone of commit edbf640 beside the sign-off: 19 steps
passed and none failed, in 23 minutes.
