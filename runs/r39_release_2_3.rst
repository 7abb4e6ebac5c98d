R39 Release run of version 2.3
==============================

``make -k signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
f3c3e53, with ``build/`` a link to an empty folder, on a machine of 15 cores
(layout stages on 8 threads, each sign-off on 8 jobs). It built both levels
from one synthesis, 1.3 first, and ran each level's sign-off, its views and
their load check, and 1.3's own checks. It was stopped after 2 hours 46
minutes, in the derivative's own checks, once the derivative's load check had
passed; the rest of its own checks and the checks of the RTL and bench had
not run; section Completion on the same build gives them (run R41). The
sign-off of each level gave::

    SIGNOFF PASS nukus_dpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nukus_dpc_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record that it wrote is commit 0a050f2. Each level's sign-off took
about an hour, about 35 to 40 minutes of it the checks of the clocks and
constraints in the two modes. CI ran beside it at the lowest priority on a
clean clone of commit ad9a7a6, and passed its 20 steps in 32 minutes.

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
mutant 100 survived. Section Release bars gives the draw that binds at a
release.

Completion on the same build
----------------------------

Run R41 finished the release on R39's build, which still stood, with the
working tree moved to commit 0a050f2 (f3c3e53 and the record; no input of a
layout stage differs, no stage was built again, and the final DEFs kept the
hashes above).

``make -k`` of every own check of the derivative, the 22 targets that ``make
signoff`` gives that level, those that R39 had already run among them, then
the 14 checks of the RTL and bench, ended with exit code 0 after 14 minutes
and 31 seconds. Every check passed and each broken case failed as it must:

* Floorplan, clock tree, SLVT (10.57%), scan shift, equivalence of the
  planted flag, load check (22.3 / 14.7 ps at SS / FF against 25 ps): as in
  R39.
* Final global-route overflow: 92 tracks, limit 115. The broken case, a
  layout without wires, failed.
* Drop sites: 0 of the 20 worst instances of each rail on a rail fed from one
  side.
* Pin check against 1.3's final layout: the 345 signal pins, 258 west and
  east pins at 1.3's places, layers and shapes, the north and south edges in
  1.3's order. The moved pin of the broken case failed.
* Region budget: every region at or under the density of 0.62 with the
  spills that the Makefile names; without spills the broken case found
  ``band_east`` at 0.777, ``capture_channel`` at 0.679 and
  ``coefficient_channel`` at 0.831.
* The checks of the RTL and bench: the check for unknown outputs (1,831 core
  and 414 ring cycles), the filter against its model at T = 2, 3 and 4, the
  runs from random start states, the reset bench, the two-cycle checks of the
  LMS engine and the engine's count of 152 cycles at D = 33, each with its
  broken case failing.

Power by category, from ``make power-split`` (mW)::

    Category                     1.3      2.0
    SRAM, Liberty                4.309    4.306
    SRAM, added by the analysis  15.000   15.000
    clock tree buffers           1.776    1.949
    clock gates                  0.055    0.055
    registers                    5.274    5.297
    combinational logic          5.865    5.827
    hold buffers                 0.391    0.527
    total                        32.670   32.961

Release bars
------------

``signoff run signoff/LEVEL.toml --release -j 6 --out
build/signoff/release_LEVEL`` for both levels, side by side on the same
build with the record of commit 0a050f2 in place, beside the own checks
above::

    SIGNOFF PASS nukus_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nukus_dpc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

They took 40 minutes 14 seconds and 40 minutes 27 seconds. The ``record``
check passed (19 of 19 items at each level). The design's own bench caught
96.7% of all mutants (29 of 30) and 95.0% of the control mutants (19 of 20)
at both levels; the survivors were 19 (a clock gate's input inverted at the
coefficient RAM's gate) and 100 (the ring node's request synchronizer
inverted as the arming condition of the coefficient handshake), and mutant
12 was set aside by rule and redrawn, as in runs R25, R30, R32 and R35.
Coverage of the RTL: 99.2% of lines and 98.6% of branches.
