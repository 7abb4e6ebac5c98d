Nukus-DPC 2.3
=============

Version 2.3 mends the sequencer, the capture unit and the ring node of 2.2
where they broke rules of the specification and the interface document, and
lays out both levels again from synthesis: release 1.3 (``nukus_dpc``) and
the compact derivative of 2.0 (``nukus_dpc_compact``). The same relayout
times ``scan_en`` in shift mode. Ports, register map, latency, throughput,
limits, outlines and pins stay those of 2.2, and so do the targets of 2.2.

Changes
-------

* RTL (commit 3c85d4c). The specification's section RTL freeze gives each
  change with the case that fails on 2.2:

  - a second set-change sequence now starts one cycle after the first set
    becomes active, from ``seq_set`` of that cycle, so its set is active
    exactly 8 cycles after the first, and that cycle frees the RAM for a
    waiting ring command;
  - the sequencer uses the core's own copy of ``CORRECT_EN``, not one a
    cycle older, for segment starts and for loads alike;
  - a segment is void (``TX_GAP``) when ``CORRECT_EN`` is 0 in the core in
    any cycle of its capture, or two cycles before it, so no update is formed
    from samples that the filter passed uncorrected;
  - a reload taken while ``CORRECT_EN`` is 0 is dropped;
  - a frame cut after its header is forwarded with its header changed, and a
    ``STATUS`` read while the core-ready flag is low reads 0x00000004.

* Bench. Five new runs, each failing on the RTL of 2.2 at 800 and 909 ps and
  at T = 4 and 2, and passing on 2.3: ``set_change_timing``,
  ``capture_correction``, ``correction_switch``, ``reload_correction_off``
  and ``ring_node``. The model voids a capture on ``CORRECT_EN`` as above,
  checks the second sequence and the load after a seen take exactly, and
  checks cut and done frames as the section Frames gives them. The
  design's bench list holds at most twelve runs, so the new runs are extra
  builds of the sign-off's bench and of ``make bench-four-state``.
* Constraints. ``scan_en`` is free in shift mode, with the scan inputs'
  budget (455 ps, 0 ps at least) against both shift clocks, a bound of one
  shift period from the pin, and hold against each flop's own clock, so the
  net to every SE pin is timed in the sign-off and in the hand-off SDC. The
  clock tree stage buffers the port and repairs hold once more under the
  shift constraints.
* Grid. The M5 straps are 0.216 um wide at both levels, for twice the cuts
  from each rail, and the row-end pairs with them. The derivative's M5 set
  stands a quarter pitch west of its centred place, off stage 1's register
  walls (run record R37).
* Checks. ``make drop-sites`` lists an SRAM among the worst instances as fed
  by its own grid, and judges the cells on rails.
* Documents. The specification and the interface document give, in the
  sentences that were wrong or silent, how voids are counted, a segment
  start in the first cycle of a sequence, REFUSED in a forwarded header, the
  handshake delays, writes to ``COEF_CMD`` and to RO registers, and where the
  LMS engine's count runs.

Status
------

Version 2.3 is signed off at both levels. ``make -k signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit f3c3e53 (run R39)
built both levels from one synthesis and gave::

    SIGNOFF PASS nukus_dpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nukus_dpc_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Commit 0a050f2 holds the record that it wrote. The derivative's remaining
own checks and the checks of the RTL and bench ran on the same build (run
R41). Every own check of both levels passed, and each failed on its broken
input. The load check passed at SS and FF on the views of both levels:
within 22.7 and 14.6 ps in 1.3, and 22.3 and 14.7 ps in the derivative,
against 25 ps. 1.3's LEF is still a drop-in for 1.1's, and its mean ``clk``
arrival lies 3.6 ps under 1.1's at SS and 1.5 ps under at FF. The
derivative's pins are 1.3's, and its region budget holds every region at or
under the placer's density of 0.62.

The release bars of both levels, run on the same build with that record,
gave (run R41)::

    SIGNOFF PASS nukus_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nukus_dpc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In them the design's own bench caught 96.7% of all mutants and 95.0% of the
control ones; mutant 19 survived, as in 2.2 (run R35), and so did mutant 100
(99 until 2.2). Release 2.2 stays rebuildable from commit 403c279.

Before and after
----------------

Release 2.2 is run R35, 2.3 is run R39. Drops are the sign-off's, with the
instance where each rail's worst lies.

1.3, ``nukus_dpc``:

======================================  ==============================  ==============================
Figure                                  2.2 (R35)                       2.3 (R39)
======================================  ==============================  ==============================
Static drop, VDD                        1.229%, ``_38313_``, band,      1.088%,
                                        between two straps              ``clkbuf_leaf_56_clk_trunk2376``,
                                                                        band, between two straps
Static drop, VSS                        1.142%, ``_37028_``, band,      1.080%,
                                        between two straps              ``clkbuf_leaf_57_clk_trunk2376``
Worst 20 fed from one side, VDD / VSS   0 / 0                           0 / 0
Final global-route overflow             102 tracks                      81 tracks
Setup at 800 ps, SS                     +44.2 ps                        +41.1 ps
Hold at FF                              +4.9 ps                         +4.0 ps
Clock-path transition, SS               45.6 ps                         44.9 ps
``clk`` insertion, skew, SS             197.7, 28.9 ps                  196.3, 20.5 ps
Mean ``clk`` arrival, SS, FF            181.0, 113.2 ps                 178.9, 110.4 ps
SLVT share of cells                     10.6%                           15.1%
Placed cells, cell area                 29,777, 4,581 um2               29,385, 4,537 um2
Power at the sustained workload, TT     32.7 mW                         32.7 mW
======================================  ==============================  ==============================

2.0, ``nukus_dpc_compact``:

======================================  ==================================  ==================================
Figure                                  2.2 (R35)                           2.3 (R39)
======================================  ==================================  ==================================
Static drop, VDD                        1.071%, lane 6 ``hist_q[4]``,       1.161%, ``clkbuf_leaf_62_clk_trunk2565``, band, between two straps
                                        band, between two straps
Static drop, VSS                        1.125%, the same register           1.128%, ``clkbuf_leaf_62_clk_trunk2565``
Worst 20 fed from one side, VDD / VSS   0 / 0                               0 / 0
Final global-route overflow             115 tracks                          92 tracks
Setup at 800 ps, SS                     +35.6 ps                            +29.3 ps
Hold at FF                              +4.5 ps                             +7.2 ps
Clock-path transition, SS               46.4 ps                             46.0 ps
``clk`` insertion, skew, SS             209.4, 29.9 ps                      208.0, 20.8 ps
SLVT share of cells                     13.8%                               10.6%
Placed cells, cell area                 29,906, 4,564 um2                   30,289, 4,637 um2
Power at the sustained workload, TT     32.8 mW                             33.0 mW
======================================  ==================================  ==================================

Both levels meet every target of 2.2. The new shift constraints pass at
both levels in the sign-off's timing, in both modes and at every corner.
The worst drop of each level lies between two straps of the regular pitch
in the lane band, at a clock leaf buffer.

.. image:: layout_2_3.png
   :width: 900
   :alt: Routed 1.3 layout of version 2.3 with its cells coloured by unit

.. image:: layout_compact_2_3.png
   :width: 900
   :alt: Routed compact derivative of version 2.3 with its cells coloured by unit

The routed layouts of run R39, 1.3 above the derivative, as ``make
layout-picture`` draws them.

Time
----

The machine has 15 cores. Run R39's ``make -k signoff`` was stopped after
2 hours 46 minutes, in the derivative's own checks, with each layout stage on
8 threads and each sign-off on 8 jobs; each level's sign-off took about an
hour, about half of it the timing checks of the two modes. On its build, the
rest of the own checks took 15 minutes and the release bars of the two
levels, side by side on 6 jobs each, 40 minutes (run R41). Each trial of run record R37 took about a minute from the
netlist to the final layout of a level, and 10 to 13 minutes for its drop.
CI on a clean clone of commit ad9a7a6 passed its 20 steps in 32 minutes,
at the lowest priority beside run R39 (run R40), and on one of e3768cb in
32 minutes beside run R41 (run R42).

Still open
----------

* The derivative's overflow and drop each move by about 20 tracks and 0.2
  points from one placement to the next (run record R37). Its 92 tracks and
  1.161% leave 23 tracks and 0.14 points to the targets.
* Hold at FF is +4.0 ps in 1.3 and +7.2 ps in the derivative, against the
  flow's own hold margin of 4 ps.
* The ``scan_en`` tree is not balanced, and its hold in shift mode is
  repaired at the clock tree stage on placement estimates; the later stages
  judge functional mode alone.
* A segment that starts two cycles after the core takes ``CORRECT_EN`` set
  is void, since its first sample passes uncorrected (specification,
  section Capture), so a segment that is due as soon as correction is
  switched on is void.
* The five new runs stand in the bench's extra builds, because the design's
  own list holds twelve runs, so the mutants that bind at a release do not
  see them. T = 2 was run from a scratch top, not by ``make`` or the
  sign-off.
* The bench keeps windows where it cannot see a take: the load from the
  configuration sent again after a core reset, a reload's load, and the
  start after an ``ADAPT_EN`` take.
* Mutant 100 arms the core side of the coefficient handshake while its
  request is high instead of low. It shows only after a core reset shorter
  than the minimum, and the handshake's delays are free, so no test within
  the specification can see it.
* The other open points of 1.3 and 2.0 stand as the README lists them.
