R39 Release run of version 2.3
==============================

``make -k signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
f3c3e53, with ``build/`` a link to an empty folder, on a machine of 15 cores
(layout stages on 8 threads, each sign-off on 8 jobs). It built both levels
from one synthesis, 1.3 first, and ran each level's sign-off, its views and
their load check, and every own check. At the time of this record the
derivative's pin check, region budget and power split, and the checks of
the RTL and bench after both levels, were still running::

    SIGNOFF PASS nukus_dpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nukus_dpc_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record that it wrote is commit 0a050f2. Each level's sign-off took
about an hour, about 35 to 40 minutes of it the checks of the clocks and
constraints in the two modes. CI ran beside it at the lowest priority on a
clean clone of commit ad9a7a6, and passed its 20 steps in 32 minutes. The
release bars were not run on this build.

Layouts
-------

The final DEFs of both levels are byte for byte those of the development
build from which run record R38's fix was measured. The first 12 hex digits
of each file's SHA-256:

====================  ============  ============
File                  1.3           2.0
====================  ============  ============
Placed DEF            e2ce589ec6a7  9ebe6b71d8fe
Final DEF             b5b53002c1e0  5adc8f28dff0
====================  ============  ============

Sign-off and own checks
-----------------------

=====================================  ==================  ==================
Figure                                 1.3                 2.0
=====================================  ==================  ==================
Setup at 800 ps, SS                    +41.1 ps            +29.3 ps
Hold at FF                             +4.0 ps             +7.2 ps
Power at the workload, TT              32.67 mW            33.0 mW
Static drop, VDD (sign-off)            1.088%              1.161%
Static drop, VSS (sign-off)            1.080%              1.128%
Worst 20 fed from one side (own)       0 and 0             0 and 0
Final global-route overflow (own)      81 tracks           92 tracks
``clk`` insertion, skew, SS (own)      196.3, 20.5 ps      208.0, 20.8 ps
Clock-path transition, SS (own)        44.9 ps             46.0 ps
Mean ``clk`` arrival, SS / FF          178.9 / 110.4 ps    186.7 / 114.3 ps
SLVT share of cells (own)              15.09%              10.57%
Load check, SS / FF (own)              22.7 / 14.6 ps      22.3 / 14.7 ps
Placed cells, cell area                29,385, 4,537 um2   30,289, 4,637 um2
=====================================  ==================  ==================

1.3's LEF passed the drop-in check against 1.1's, and its mean arrival lay
3.6 ps and 1.5 ps under the 1.1 figures at SS and FF. ``make period-probe
PROBE_PERIOD_PS=909`` on 1.3's layout, with the sign-off's parasitics, gave
+149.6 ps in func mode and +631.2 ps in shift mode, with no endpoint under
50 ps. The mutants of the design's own bench, in CI's run of the same RTL
and bench, were caught at 93.3% of all and 95.0% of the control ones;
mutant 100 survived.
