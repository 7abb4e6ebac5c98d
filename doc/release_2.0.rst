Nukus-DPC 2.0
=============

Version 2.0 of ``nukus_dpc`` is the compact derivative of release 1.3, the
level ``nukus_dpc_compact``. It has 1.3's RTL (frozen at commit caa6a29),
netlist, bench, function, ports, register map, reset behaviour, latency,
throughput, clocks (800 ps core, 4.0 ns ring, 10 ns scan shift), port
budgets, uncertainties and OCV, and is closed at 800 ps at SS, 0.63 V,
100 C. Its die is 143.500 x 112.590 um, 16,156.7 um2 or 85.0% of 1.3's, at
1.3's height, with 1.3's west and east pins. Release 1.3 stays the
full-outline part, and both are built and signed off from the same commit.

Changes
-------

* Flow: each level's settings stand in ``flow/levels/LEVEL.tcl``, 1.3's with
  its values unchanged. One synthesis feeds both layouts, and the same
  scripts build both, with the same kinds of scan chains, slices, clock
  tree and ECO stage. Rebuilt by these scripts, 1.3's placed and final
  layouts and netlists are byte for byte those of run R25.
* Floorplan of 2.0 (specification, section Floorplan of the compact
  derivative): the region budget of 1.3's cell area sets the width, the
  capture channel is 18 um in place of 24 um, the filter's stage 1 stands
  over the coefficient channel and the rows above the coefficient RAM, and
  the south pin group is placed from the feedback RAMs' pin edge as in 1.3.
  The grid is 1.3's but for the M8 straps, which stand at half the pitch, so
  that the block's own drop stays under 1.3's (run record R27).
* Checks: the floorplan check has an outline and a utilization window for
  each level and fails a level's layout against the other's outline; the
  derivative has a pin check against 1.3 and a region budget, each with its
  broken case. CI runs both levels' flow to placement side by side.
* Sign-off: ``signoff/nukus_dpc_compact.toml`` includes the locked limits of
  2.0 and the part of 1.3's configuration that both levels share
  (``signoff/nukus_dpc_shared.toml``), and states 1.3's goals, 800 ps and
  36.2 mW.

Status
------

Version 2.0 is signed off, and release 1.3 with it. ``make -k signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit edbf640 (run R30)
built both levels from one synthesis and gave:

::

    SIGNOFF PASS nukus_dpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nukus_dpc_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... die_area_um2=16157 core_area_um2=15067 cell_area_um2=4633.8 wire_length_um=2.4288e+05 power_mw=32.87 period_ns=0.8 setup_slack_ns=0.045033 hold_slack_ns=0.008982 ...

The record run left 1.3's figures as they were and wrote the derivative's,
which commit 3fb636d holds. The release bars of both levels, where nothing
may be open, then passed on the same build against that record:

::

    signoff run signoff/nukus_dpc.toml --release
    SIGNOFF PASS nukus_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/nukus_dpc_compact.toml --release
    SIGNOFF PASS nukus_dpc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The derivative's goals passed: ``die_area_um2`` at most 16,163 (16,157),
``period_ns`` at most 0.800 and ``power_mw`` at most 36.2 (32.87). Its own
static drop, 1.448%, is under 1.3's 1.506%. Every own check passed at both
levels and failed on its broken input, among them each level's floorplan
check against the other level's outline, the derivative's pin check against
1.3 with a pin moved, its region budget without spills, and the load check
on each level's views with a top at 800 ps at SS and FF (run record R30).
1.3's layout and figures are those of run R25.

Figures
-------

=========================================  ==================  ==================
Figure                                     1.3                 2.0
=========================================  ==================  ==================
Die                                        168.885 x 112.590   143.500 x 112.590
                                           um, 19,014.8 um2    um, 16,156.7 um2
Placed utilization of the core             0.566               0.670
Setup slack, worst mode and corner         +28.3 ps            +45.0 ps
Hold slack, worst mode and corner          +5.3 ps             +9.0 ps
Power at the sustained workload            32.7 mW             32.9 mW
``clk`` insertion delay and skew at SS     196.4 and 25.3 ps   212.1 and 23.6 ps
Mean ``clk`` arrival at SS and FF          178.8 and 112.2 ps  190.5 and 116.7 ps
Clock-path transition at SS                56.8 ps             56.8 ps
Static IR drop, worse rail                 1.506%              1.448%
Placed cells, cell area                    29,811, 4,583 um2   30,636, 4,634 um2
SLVT share                                 6.0%                12.9%
Longest scan chain                         331 flops           331 flops
Global route, first and final placement    112, 93 tracks      157, 92 tracks
Load check, widest disagreement at SS      20.5 ps             23.8 ps
=========================================  ==================  ==================

Both columns come from run R30 on commit edbf640; the 1.3 layout is that of
run R25, byte for byte.

Still open
----------

The README lists the open points of each level. For 2.0: the load check's
agreement of 23.8 ps at SS against 25, a clock-path transition of 56.8 ps
against 60, a mean arrival of its own that a top built for 1.3 must balance
to again, drop peaks at clock leaf buffers that the M5 pitch would cut only
at a cost in overflow, and a region budget that the placer does not follow
everywhere. A stage's corners depend on the target that starts the build,
so CI's placement, built from ``make place``, differs from the sign-off's.
Only one floorplan was tried, since it met the goal.

Time
----

On a machine of 15 cores, run R30 took 84 minutes: release 1.3's build,
sign-off and own checks, then the derivative's, then the checks of the RTL
and bench. CI ran on a clean clone of the same commit beside it and passed
in 23 minutes (19 steps). The release bars ran on the same build, each in a
folder of its own, once the level's sign-off had ended: 17 minutes for 1.3
and 16 minutes for 2.0.
