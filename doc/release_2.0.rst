Nukus-DPC 2.0
=============

Version 2.0 of ``nukus_dpc`` is the compact derivative of release 1.3, the
level ``nukus_dpc_compact``, for a transmitter that carries four of these
blocks on one chip. It has 1.3's RTL (frozen at commit caa6a29), netlist,
bench, function, ports, register map, reset behaviour, latency, throughput,
clocks (800 ps core, 4.0 ns ring, 10 ns scan shift), port budgets,
uncertainties and OCV, and is closed at 800 ps at SS, 0.63 V, 100 C. Its
die is 143.500 x 112.590 um, 16,156.7 um2 or 85.0% of 1.3's, at 1.3's
height, with 1.3's west and east pins and its M9 supply straps at 1.3's
width and pitch. Its settings are ``flow/levels/nukus_dpc_compact.tcl``, its
sign-off configuration ``signoff/nukus_dpc_compact.toml`` beside its locked
limits, and its results lie under ``build/compact/``. Its views keep the
macro and cell name ``nukus_dpc``, so a top takes one part or the other.
Release 1.3 stays the full-outline part, with its own settings, outline,
LEF, floorplan check, sign-off and views, and both are built and signed off
from the same commit.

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
  The budget assigns the cell area of each unit on 1.3's final layout to the
  regions of the derivative's floorplan at the placer's target density. The
  coefficient channel and the rows above the coefficient RAM take the
  filter's spill, and the LMS engine's surplus goes into the lane band above
  the transmit RAMs. The first trial placement met the overflow and timing
  limits, and the width was frozen there (run R26).
* Grid: with 1.3's grid the derivative dropped 1.517%, over 1.3's 1.51%
  (run R29). The grid is therefore 1.3's but for the M8 straps, which carry
  power alone and stand at half 1.3's pitch, so that the block's own drop
  stays under 1.3's (run record R27).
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

Targets
-------

=====================================  ===============  ==================  ==================  =====
Target of the derivative               Limit            1.3 (R30)           2.0 (R30)           Met
=====================================  ===============  ==================  ==================  =====
Die area                               16,163 um2       19,014.8 um2        16,156.7 um2        yes
Core clock at SS, 5% OCV, 27 ps        800 ps           setup +28.3 ps      setup +45.0 ps      yes
Hold at FF, 8 ps uncertainty           0 ps             +5.3 ps             +9.0 ps             yes
Power at the sustained workload, TT    36.2 mW          32.7 mW             32.9 mW             yes
Insertion delay of ``clk``, SS         350 ps           196.4 ps            212.1 ps            yes
Skew of ``clk`` over every register    80 ps            25.3 ps             23.6 ps             yes
and SRAM clock pin, SS, both modes
Clock-path transition, every corner    60 ps            56.8 ps (SS)        56.8 ps (SS)        yes
SLVT share of cells                    28%              6.0%                12.9%               yes
Static IR drop per rail, 3 mW/SRAM     2%, and 1.3's    1.506%              1.448%              yes
                                       for the block
Global route overflow of the final     115 tracks       93 tracks           92 tracks           yes
placement
Longest scan chain                     400 flops        331                 331                 yes
West and east pins                     those of 1.3     (reference)         the same            yes
North and south pins                   1.3's edges and  (reference)         the same            yes
                                       order
Load check at SS and FF, top at        25 ps            20.5, 15.5 ps       23.8, 14.9 ps       yes
800 ps, widest disagreement
Mean ``clk`` arrival, SS and FF        the part's own   178.8, 112.2 ps     190.5, 116.7 ps     n/a
Placed utilization of the core         0.53 to 0.64,    0.566               0.670               yes
                                       0.63 to 0.74
=====================================  ===============  ==================  ==================  =====

Both columns are of run R30; the 1.3 layout is that of run R25, byte for
byte.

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

Layout
------

.. image:: layout_compact.png
   :width: 900
   :alt: Routed compact derivative with its cells coloured by unit

The routed derivative of run R30, drawn as 1.3's picture (release note 1.3,
section Layout).

Checks
------

``make signoff`` rebuilds every result of both levels from a clean checkout
to GDS, release 1.3 first and then the derivative, and for each writes the
hand-off views and reads them back, runs its sign-off, and then the
project's own checks on its final layout. A target without ``LEVEL`` builds
release 1.3, and ``LEVEL=nukus_dpc_compact`` selects the derivative. The own
checks are the floorplan and slice check, the clock tree (insertion delay,
skew, clock-path transition), the SLVT share, the scan shift, unknown
outputs, the filter comparison, the bench from random starts, the
equivalence of a held flag, the load check, the LEF drop-in against 1.1
(``make lef-drop-in``), the mean ``clk`` arrival against 1.1 (``make
mean-arrival``), the overflow of the final placement against its limit of
115 tracks, the reset bench, the two-cycle checks, the engine count and the
power split. Those of the RTL and the bench run once, for both levels. The
derivative has its pin check against 1.3 (``make pin-check``) and its region
budget (``make region-budget``) in place of the LEF drop-in and the mean
arrival, and each level's floorplan check must fail against the other
level's outline (``make check-floorplan-outline-bad``). ``make
period-probe`` times a layout at another core period (``PROBE_PERIOD_PS``).

At this release ``make ci`` runs the sign-off command on the RTL and bench
(``lock``, ``design``, ``bench``, ``mutants``, ``coverage``), every bench
run in four-state simulation with the SRAM enable rule, the filter
comparison at TAPS = 2, 3 and 4, the bench from random start states, the
reset cases at the minimum lengths of 1.25 GHz in a bench of their own
(``make reset-check``), the checks of the LMS engine's two-cycle paths
(``make multicycle-check``) and its cycle count (``make engine-count``), and
the check for unknown control outputs. For both levels side by side, from
one synthesis, it runs the flow through detailed placement, the equivalence
of the placed netlist with the RTL, the floorplan check, the early sign-off
on the placed DEF and the derivative's pin check (``make flow-ci``). Each of
the project's own checks also runs once on a broken input and must fail
there, for the expected cause.

Still open
----------

* The load check's agreement between the view and the sign-off reaches
  23.8 ps at SS (``seq_active_set[1]``), against its tolerance of 25 ps.
* The clock-path transition reaches 56.8 ps at SS at the buffer of an SRAM
  clock pin, against the limit of 60 ps.
* The derivative's mean ``clk`` arrival is 190.5 ps at SS and 116.7 ps at
  FF, 11.7 ps and 4.5 ps later than 1.3's, since its tree has no aim. A top
  balanced for 1.3 must balance again to these figures before it takes the
  derivative, and the derivative's LEF is not a drop-in for 1.3's.
* The static drop is 1.448% on VDD, under 1.3's 1.506%, and the top keeps
  0.55 points of the 2%. Its peaks sit at clock leaf buffers in the rails
  between M5 straps. A closer M5 cut them to 1.17% but overflowed the band,
  and the M5 pitch moves the drop with the straps' places in the narrow
  capture channel (run record R27).
* A stage's corners depend on the target that starts the build: the fast
  corner, which the Makefile exports to the clock tree stage and the later
  ones, reaches the earlier stages too when make builds them for those
  targets. ``make signoff`` and ``make gds`` build every stage with both
  corners, and ``make place``, as CI runs it, builds the stages up to
  placement with the slow corner alone, so CI's placement differs from the
  sign-off's. Both release layouts, 1.3's of run R25 and 2.0's of run R30,
  are those of ``make signoff``. The trial of run R26 was built from ``make
  place`` and its figures differ (run record R27). The Makefile was left as
  it is, since a change would rebuild 1.3's signed-off layout. Version 2.1
  removes this dependence and keeps both layouts (release note 2.1).
* The region budget is a plan, not a fence: the placer filled the band's
  east part to 0.707 before the tree, over the budget's 0.62, and left the
  rows above the coefficient RAM at 0.342 (run R30). The final placement's
  overflow of 92 tracks lies at the band's register walls.
* One floorplan was tried. It met the 85% goal and the overflow and timing
  limits at the first trial, so no narrower outline was tried.
* The open points of 1.3 that concern the RTL, the bench and the SRAM
  estimates hold for 2.0 as well (release note 1.3, section Misses and
  estimates).

Time
----

On a machine of 15 cores, run R30 took 84 minutes: release 1.3's build,
sign-off and own checks, then the derivative's, then the checks of the RTL
and bench. CI ran on a clean clone of the same commit beside it and passed
in 23 minutes (19 steps). The release bars ran on the same build, each in a
folder of its own, once the level's sign-off had ended: 17 minutes for 1.3
and 16 minutes for 2.0.
