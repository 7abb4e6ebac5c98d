R26 First trial of the compact derivative
=========================================

The first layout of version 2.0, the level ``nukus_dpc_compact``, on the
outline and macro row that the region budget gives (specification, section
Floorplan of the compact derivative): a die of 143.500 x 112.590 um, an
18 um capture channel, and the stage centres over the coefficient channel
and the rows above the coefficient RAM. The netlist is release 1.3's, from
the same synthesis. We ran ``make LEVEL=nukus_dpc_compact place``, then
``route``, ``gds`` and ``congestion-map``, at eight threads, the whole
sign-off in its own folder, and the derivative's own checks, on commit
381aa84 with the derivative's sign-off configuration of commit 5539127.
Release 1.3, rebuilt by the same scripts, gave the placed and final DEF and
netlist of run R25 byte for byte.

This trial was built from ``make place`` up, so its stages before the clock
tree read the slow corner alone, whereas ``make signoff`` builds them with
the fast corner loaded too (run record R27). Its figures judged the
floorplan; the derivative's release layout is that of ``make signoff``
(runs R29 and R30).

The first placement stopped in detailed placement: on the narrower core a
tap moved one stage-1 column of the odd lanes onto the next (``prod_q``
bits 62 to 69 of lanes 3, 5 and 7). ``flow/slices.tcl`` now clears the odd
lanes' columns of taps one after another; 1.3's columns come out unchanged.

Timing and size
---------------

====================  ==========  ===========  ==========  ==========
Stage                 Setup (ps)  Hold (ps)    Cells       SLVT
====================  ==========  ===========  ==========  ==========
Placement             +19.4                    26,806      15.5%
Clock tree            +20.9       +5.8         29,327      6.4%
ECO stage (flow)      +31.1       +6.4         30,118      5.4%
Sign-off              +40.5       +4.4
====================  ==========  ===========  ==========  ==========

The placed utilization of the core, macros and taps counted, is 0.670 (1.3:
0.566), and 0.694 on the routed layout without fill. The tree as built
estimates the mean ``clk`` arrival at 188.5 ps at SS and 111.7 ps at FF, and
the derivative's tree has no aim (its top balances to its own figure).

Congestion
----------

====================================  ==============  ==============  ==============
Global route                          R06 (after)     R25 (1.3)       R26 (2.0)
====================================  ==============  ==============  ==============
First, tracks over / gcell edges      128 / 127       112 / 111       130 / 127
Before detailed routing               71 / 71         68 / 68         90 / 89
Final placement (congestion-final)    n/a             93              90
====================================  ==============  ==============  ==============

The first global route of the trial (gcells over capacity in orange to dark
red, SRAMs in blue, cells in grey):

.. image:: r26_congestion_first.png
   :width: 600

and the last, from which detailed routing starts:

.. image:: r26_congestion_last.png
   :width: 600

The overflow is horizontal and lies in the lane band along two vertical
lines: at x = 59 um, the east end of stage 0's coefficient columns
(``coef_q``, 50.3 to 63.1 um), and at x = 103 um, inside the odd lanes'
stage-1 wall (``prod_q`` word 3, 103.6 to 108.3 um) just east of the even
lanes' ``hist_q`` (96.8 to 100.0 um). A few gcells stand at the pin edge of
``u_fb_ram0``. The band's wall edges are where 1.3 overflows too, and the
stage span no longer stands over an SRAM. Nothing lies over the channels.
The final placement's overflow of 90 tracks is under the limit of 115 and
under 1.3's 93, and setup at the ECO stage is +31.1 ps, so the width was
frozen at this trial and no fix was put into a second one.

Region budget
-------------

``make region-budget`` on this trial (specification, section Region budget):
the budget puts every region at or under 0.62, with 84 um2 of the capture
channel in the band's west part and 829 um2 of the band's east part and the
coefficient channel in the rows above the coefficient RAM. The placer went
another way: the band's east part holds 1,203 um2 (0.706) and the rows above
the coefficient RAM 489 um2 (0.346), before the tree and hold repair. The
layout picture of this trial is ``doc/layout_compact.png``: the LMS engine
fills the capture channel and runs up into the band's west part, and the
lane logic spills south below stages 1 and 2 into the coefficient channel
and over the coefficient RAM.

Sign-off
--------

::

    SIGNOFF FAIL nukus_dpc_compact (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... die_area_um2=16157 core_area_um2=15067 cell_area_um2=4631.6 wire_length_um=2.4271e+05 power_mw=32.816 period_ns=0.8 setup_slack_ns=0.040464 hold_slack_ns=0.004444 ...

Every check passed but ``record``: ``runs/signoff.csv`` had no row for the
level. The goals passed: die area 16,157 um2 (at most 16,163), period
0.8 ns, power 32.816 mW (at most 36.2). The static IR drop is 1.238% on VDD
and 1.435% on VSS, at a clock leaf buffer in the band (86.9, 102.6 um),
under 1.3's 1.51%. Mutants: 93.3% of all and 95.0% in control logic by the
design's own bench, survivor 99 as in 1.3.

Own checks
----------

On the same layout every own check of the derivative passed and failed on
its broken input: the floorplan check (utilization 0.670) and its three
broken cases, the clock tree (insertion 226.4 ps at ``u_tx_ram0``'s macro
clock, skew 34.1 ps, clock-path transition 57.1 ps at an SRAM clock buffer
at SS), SLVT 5.35%, the scan shift of all 16 chains (at most 331 flops), the
held-flag equivalence case, the overflow, the pin check and the region
budget. The load check on the derivative's views passed at SS and FF, with
the widest disagreement +22.4 ps at ``seq_set[2]`` (SS) against 25 ps. The
power split was not read in this run, since the record run of the same
layout had started in the sign-off's folder (run R28).
