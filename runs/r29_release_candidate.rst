R29 Both levels from a clean checkout, with 1.3's grid on the derivative
========================================================================

``make -k signoff`` on a clean checkout of commit 6d671d4, with ``build/`` a
link to a scratch folder, on 15 cores. It built release 1.3 and then the
compact derivative from one synthesis, signed off each, wrote and read back
each level's views, ran each level's own checks and then those of the RTL
and bench. It took 82 minutes and ended with exit code 0::

    SIGNOFF PASS nukus_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... die_area_um2=19015 core_area_um2=17815 cell_area_um2=4582.8 wire_length_um=2.4451e+05 power_mw=32.669 period_ns=0.8 setup_slack_ns=0.02828 hold_slack_ns=0.005255 ...
    SIGNOFF PASS nukus_dpc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... die_area_um2=16157 core_area_um2=15067 cell_area_um2=4607.8 wire_length_um=2.4415e+05 power_mw=32.851 period_ns=0.8 setup_slack_ns=0.033549 hold_slack_ns=0.004658 ...

The release bars of both levels then passed on the same build, each in a
folder of its own (18 and 16 minutes), with 96.7% of all mutants and 95.0%
of the control mutants caught by the design's own bench, survivors 19 and
99, and mutant 12 set aside, at both levels. CI ran on a clean clone of the
same commit beside the sign-off: 19 steps passed and none failed, in
20 minutes.

Release 1.3's layout and figures are those of run R25. The derivative's
layout is not R26's, because R26 was built from ``make place`` up (run
record R27): setup +33.5 ps and hold +4.7 ps at sign-off, 12.0% SLVT,
30,112 cells, and 103 tracks of overflow at the final placement. The record
check passed within its 2% on R28's figures.

Every own check of both levels passed and failed on its broken input. On the
derivative: insertion delay 211.2 ps at SS (``u_fb_ram1``'s macro clock),
skew 25.7 ps, clock-path transition 56.8 ps at SS, the pin check, the region
budget, and the load check at SS and FF, with a mean ``clk`` arrival of
187.1 ps at SS and 112.5 ps at FF and the widest disagreement 21.3 ps at SS.

The derivative missed one of its own targets: its static drop was 1.517% on
VDD and 1.508% on VSS, over 1.3's 1.506% (reported as 1.51%), at a clock leaf
buffer on the capture channel's east edge (34.1, 70.5 um). The grid trials
of run record R27 followed, and commit edbf640 halves the M8 pitch of the
derivative. This run is therefore not the release run.
