Nukus-DPC 2.2
=============

Version 2.2 respins the layouts of both levels, release 1.3
(``nukus_dpc``) and the compact derivative of 2.0 (``nukus_dpc_compact``),
for two margins: the static drop, and the transition on the clock paths. The
RTL, bench, constraints, limits, outlines, pins, slice placement and sign-off
configuration stay as they are, and so do both placements, component for
component those of 2.1.

Changes
-------

* Grid: the core's M5 straps stand on one 10.8 um pitch and stop at each
  SRAM's halo, so every row that ended beside a halo was fed from one side,
  over 3.8 to 9.2 um of rail in 1.3 and 1.7 to 7.5 um in the derivative. The
  worst drop of both levels stood on such stubs: 1.3's clock root buffer at
  the coefficient channel's west end, and the derivative's leaf buffer at the
  capture channel's east end (run record R31). ``flow/row_end_straps.tcl``
  now finds each such row end from the rows and the macros, and draws a
  strap pair of each supply 0.3 um in from it, over the rows that end there,
  joined to the rails and the M6 straps. Both levels have five such ends.
  The pairs are drawn after legalization, in the detail placement stage:
  drawn with the rest of the grid, they changed the routability-driven
  placement, and the derivative's overflow rose over its limit (run record
  R34).
* Clock tree: the choice of tap, branch and buffer for each SRAM clock
  screened only the macro pin and the clock gate's pin. The weakest buffer
  beside the macro, which delays the SRAM clock most, then passed, and its
  own output, driving the macro's 25 fF clock pin, reached 56.8 ps at SS at
  both levels. Every pin from the tap's output to the macro pin is now
  screened at 46 ps on placement estimates, and the tap's input on the
  branch at the tree's 50 ps.
* Check: ``make drop-sites`` lists the 20 worst instances of each supply from
  the sign-off's drop outputs, with the M5 straps on either side of each
  over its stretch of rail, and fails if any of them is fed from one side.
  On 2.1's layouts it fails both levels; on 2.2's it passes both.

Status
------

Version 2.2 is signed off at both levels. ``make -k signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit 72bcf90 (run R35)
built both levels from one synthesis and gave::

    SIGNOFF PASS nukus_dpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nukus_dpc_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Commit 403c279 holds the record that it wrote. The release bars of both
levels then passed on the same build against that record (29 passed each),
with 96.7% of all mutants and 95.0% of the control mutants caught by the
design's own bench, survivors 19 and 99, and mutant 12 set aside and
redrawn, as in 2.1. Every own check passed at both levels and failed on its
broken input, and the load check passed at SS and FF on the views of both
levels: within 21.6 and 15.3 ps in 1.3, and 22.8 and 14.2 ps in the
derivative, against 25 ps (run record R35). 1.3's LEF is still a drop-in
for 1.1's, with 1.3's pins and outline, and its mean ``clk`` arrival lies
within 1.5 ps of 1.1's at SS and FF. Release 2.1 stays rebuildable from
commit 3b38e99.

Before and after
----------------

Release 2.1 is run R32 (the layouts of R25 and R30), 2.2 is run R35.
Drops are the sign-off's, with the instance where each rail's worst lies.

1.3, ``nukus_dpc``:

======================================  ==============================  ==============================
Figure                                  2.1 (R32)                       2.2 (R35)
======================================  ==============================  ==============================
Static drop, VDD                        1.506%, ``clkbuf_0_clk``,       1.229%, ``_38313_``, band,
                                        one-sided stub                  between two straps
Static drop, VSS                        1.477%, ``clkbuf_0_clk``        1.142%, ``_37028_``, band,
                                                                        between two straps
Worst 20 fed from one side, VDD / VSS   15 / 20                         0 / 0
Final global-route overflow             93 tracks                       102 tracks
Setup at 800 ps, SS                     +28.3 ps                        +44.2 ps
Hold at FF                              +5.3 ps                         +4.9 ps
Clock-path transition, SS               56.8 ps, ``sram_clock2582/Y``   45.6 ps, ``ring_clk`` buffer
``clk`` insertion, skew, SS             196.4, 25.3 ps                  197.7, 28.9 ps
Mean ``clk`` arrival, SS, FF            178.8, 112.2 ps                 181.0, 113.2 ps
Power at the sustained workload, TT     32.7 mW                         32.7 mW
======================================  ==============================  ==============================

2.0, ``nukus_dpc_compact``:

======================================  ==================================  ==================================
Figure                                  2.1 (R32)                           2.2 (R35)
======================================  ==================================  ==================================
Static drop, VDD                        1.448%,                             1.071%, lane 6 ``hist_q[4]``,
                                        ``clkbuf_leaf_0_clk_trunk2726``,    band, between two straps
                                        one-sided stub
Static drop, VSS                        1.344%, the same buffer             1.125%, the same register
Worst 20 fed from one side, VDD / VSS   20 / 20                             0 / 0
Final global-route overflow             92 tracks                           115 tracks
Setup at 800 ps, SS                     +45.0 ps                            +35.6 ps
Hold at FF                              +9.0 ps                             +4.5 ps
Clock-path transition, SS               56.8 ps, ``sram_clock2743/Y``       46.4 ps, a register's clock pin
``clk`` insertion, skew, SS             212.1, 23.6 ps                      209.4, 29.9 ps
Mean ``clk`` arrival, SS, FF            190.5, 116.7 ps                     190.8, 117.0 ps
Power at the sustained workload, TT     32.9 mW                             32.8 mW
======================================  ==================================  ==================================

Both levels meet each goal of the version: each rail at most 1.30%, none of
the 20 worst instances fed from one side, and at most 54 ps at every pin of
both clock trees at SS in both modes. The worst drop now lies between two
straps of the regular pitch in the lane band, where the pairs change
nothing, and no strap was added there (run record R34).

Time
----

The machine has 15 cores. Run R35's ``make -k signoff`` took 78 minutes
41 seconds, with each layout stage on 8 threads and each sign-off on 8 jobs,
and the release bars 20 minutes for each level, the two side by side on 7
jobs each. Each trial of run record R34 took under a minute from the
netlist to the final layout of a level, and about 6 minutes for its drop.
CI on a clean clone of commit 598b657 passed its 20 steps, the drop-site
check's broken case among them, in 14 minutes 19 seconds (run R36).

Still open
----------

* Hold at FF is +4.9 ps in 1.3 and +4.5 ps in the derivative, against the
  flow's own hold margin of 4 ps (the derivative had +9.0 ps in 2.1).
* The derivative's final overflow is 115 tracks, at its limit. Its
  placement is 2.1's, so the 23 tracks over 2.1's come from the new tree
  and the repair and routing behind it; all but 3 lie in the lane band.
* Skew rose to 28.9 ps and 29.9 ps, as a transmit RAM's clock comes first.
* The reach of 1.5 um and the inset of 0.3 um were not varied, and dynamic
  drop lies outside the sign-off's static analysis.
* The other open points of 1.3 and 2.0 stand as the README lists them.
