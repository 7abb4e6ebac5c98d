R35 Release run of version 2.2
===============================

``make -k signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
72bcf90, with ``build/`` a link to an empty folder, on a machine of 15 cores
(layout stages on 8 threads, each sign-off on 8 jobs). It built both levels
from one synthesis, 1.3 first, and ran each level's sign-off, its views and
their load check, and every own check, then the checks of the RTL and bench.
It ended with exit code 0 after 78 minutes 41 seconds::

    SIGNOFF PASS nukus_dpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nukus_dpc_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... die_area_um2=19015 cell_area_um2=4580.9 wire_length_um=2.4408e+05 power_mw=32.74 period_ns=0.8 setup_slack_ns=0.044154 hold_slack_ns=0.00489 ...
    figures: ... cell_area_um2=4563.7 power_mw=32.768 period_ns=0.8 setup_slack_ns=0.03563 hold_slack_ns=0.00446 ...

With ``--record`` the ``record`` check writes ``runs/signoff.csv`` in place
of comparing with it, so it reads as not applicable. The new record is
committed as 403c279, and the release bars below, run on the same build with
that record, compare with it.

Release bars
------------

``signoff run signoff/LEVEL.toml --release -j 7 --out
build/signoff/release_LEVEL`` for both levels, side by side on the same
build, with the new record in place::

    SIGNOFF PASS nukus_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nukus_dpc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

They took 19 minutes 58 seconds and 20 minutes 14 seconds. The ``record``
check passed (19 of 19 items at each level). The design's own bench caught
96.7% of all mutants and 95.0% of the control mutants at both levels; the
survivors were 19 (a clock gate's input inverted at the coefficient RAM's
gate) and 99 (a synchronizer's output inverted in the ring node), and
mutant 12 was set aside by rule and redrawn, as in runs R25, R30 and R32.

Layouts
-------

The final DEFs of both levels are byte for byte those of trial 4 of run
record R34, built on the development build before the last edits to
comments. The first 12 hex digits of each file's SHA-256:

====================  ============  ============
File                  1.3           2.0
====================  ============  ============
Placed DEF            9091c18d6b42  4574222069bc
Final DEF             6289a8eecbb9  1032324b503c
Final netlist         b084ed2ca0f2  413b22c953b6
GDS                   865739a44642  3694218c4c43
====================  ============  ============

The placed DEFs differ from 2.1's in their special nets alone, where the
row-end straps and their vias stand; every other line is that of runs R25
and R30.

Sign-off and own checks
-----------------------

=====================================  ==================  ==================
Figure                                 1.3                 2.0
=====================================  ==================  ==================
Setup at 800 ps, SS                    +44.2 ps            +35.6 ps
Hold at FF                             +4.89 ps            +4.46 ps
Power at the workload, TT              32.74 mW            32.77 mW
Static drop, VDD (sign-off)            1.2289%, 8.6 mV     1.0709%, 7.5 mV
Static drop, VSS (sign-off)            1.1419%, 7.99 mV    1.1247%, 7.87 mV
Worst 20 fed from one side (own)       0 and 0             0 and 0
Final global-route overflow (own)      102 tracks          115 tracks
``clk`` insertion, skew, SS (own)      197.7, 28.9 ps      209.4, 29.9 ps
Clock-path transition, SS (own)        45.6 ps             46.4 ps
Mean ``clk`` arrival, SS / FF          181.0 / 113.2 ps    190.8 / 117.0 ps
SLVT share of cells (own)              10.56%              13.81%
Load check, SS / FF (own)              21.6 / 15.3 ps      22.8 / 14.2 ps
Placed cells, cell area                29,777, 4,581 um2   29,906, 4,564 um2
=====================================  ==================  ==================

Every own check passed at both levels, and each failed on its broken input,
among them ``drop-sites-bad`` on its hand-written layout. 1.3's LEF passed
the drop-in check against 1.1's, its mean arrival lay 1.5 ps under and
1.3 ps over the 1.1 figures at SS and FF, and the derivative passed its pin
check against 1.3 and its region budget. ``make period-probe
PROBE_PERIOD_PS=909`` on 1.3's layout, with the sign-off's parasitics, gave
+153.0 ps in func mode and +631.4 ps in shift mode, with no endpoint under
50 ps.

Power by category, from ``make power-split`` (mW)::

    Category                     1.3      2.0
    SRAM, Liberty                4.308    4.306
    SRAM, added by the analysis  15.000   15.000
    clock tree buffers           1.836    1.880
    clock gates                  0.055    0.055
    registers                    5.263    5.243
    combinational logic          5.916    5.864
    hold buffers                 0.361    0.420
    total                        32.740   32.768
