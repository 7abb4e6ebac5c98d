R21 and R22 The 1.2 RTL synthesized for 800 ps
==============================================

Before the RTL changed, we ran the 1.2 RTL through the whole flow with the
constraints at 800 ps (commit 31eda42 and its successors), to see how much
of the baseline's shortfall (run R19) came from a synthesis aimed at 909 ps.
Both runs used eight threads and went to the ECO stage, and sign-off ran its
timing checks on each final layout with ``--only``.

R21: synthesis with LVT and SLVT
--------------------------------

Synthesis mixed both thresholds, as for 1.2. It met 800 ps by its own
estimate, with 4 ps to spare (25,210 cells). The placement met the clock
with ideal clocks, and the final layout met it in the flow and in the
sign-off's timing checks, but with SLVT over the limit:

====================  ==========  ===========  ==========  ==========
Stage                 Setup (ps)  Hold (ps)    Cells       SLVT
====================  ==========  ===========  ==========  ==========
Placement             +31.5                    27,081      31.3%
ECO stage (flow)      +20.6       +5.0         30,324      29.8%
Sign-off timing       +27.0       +1.5
====================  ==========  ===========  ==========  ==========

So most of the 78 ps of R19 came from arithmetic that synthesis had built
slowly for 909 ps. The 22-bit update sum of the LMS engine, for one, was a
ripple of full adders. The price was SLVT, which synthesis takes wherever a
path is short of time. That is 1.8 points over the limit of 28%.

``make mean-arrival`` on this layout read 188.8 ps at SS (+6.3 ps) and
116.3 ps at FF (+4.4 ps) against release 1.1. The clock tree stage's
estimate on the same tree read 181.8 ps and 107.7 ps. The estimate
therefore reads 7.0 ps under the sign-off at SS, and the tree's aim was set
to 180 ps by the estimate, with an allowance of 4 ps, for a sign-off figure
near the middle of the window (187 ps).

R22: synthesis with LVT alone
-----------------------------

Synthesis was given the LVT libraries alone, so that SLVT enters the netlist
only where the layout's repair swaps a cell on a failing path. That is the
order the plan asks for (finding G5). Synthesis met 800 ps by its estimate
with 6 ps to spare (26,311 cells):

====================  ==========  ===========  ==========  ==========
Stage                 Setup (ps)  Hold (ps)    Cells       SLVT
====================  ==========  ===========  ==========  ==========
Placement             +42.2                    27,688      16.9%
ECO stage (flow)      +17.2       +5.0         30,814      12.2%
Sign-off timing       +24.7       +4.6
====================  ==========  ===========  ==========  ==========

The sign-off's power check, with the workload at 800 ps, read 33.927 mW.

The first tree of this netlist came out late, 191.9 ps by the estimate, and
the new check at the clock tree stopped the stage. The stage now moves whole
levels of the tree to the SLVT twins of their buffers, from the root, until
the estimate is within the allowance. Two levels (three buffers) took it to
180.4 ps::

    tree as built            slow 191.9 ps, fast 113.5 ps
    level 1 in SLVT (1)      slow 185.8 ps, fast 111.6 ps
    level 2 in SLVT (2)      slow 180.4 ps, fast 109.7 ps

What was not run
----------------

Neither run had the bench, equivalence, layout, deck or own checks of the
sign-off. R22 ran ``mean-arrival`` only through the tree's estimate. Both
layouts are of the 1.2 RTL and were not kept.
