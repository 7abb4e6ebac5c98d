R34 Row-end straps and the SRAM clock screen
============================================

Version 2.2 respins both levels for two margins: a static drop of at most
1.30% on each rail, with none of the 20 worst instances on rail fed from one
side, and a clock-path slew of at most 54 ps at SS at every pin of both clock
trees. Four trials were built on the development build of commit 961f013
with the changes named below, each level with ``make eco`` (or
``make LEVEL=nukus_dpc_compact eco``) in a folder of its own at 8 threads.
The final placement's overflow was measured by ``make congestion-final``, the
clock trees by ``make check-clock-tree``, the drop by
``signoff run signoff/LEVEL.toml --only power,ir`` with an ``--out`` of its
own, and the place of the worst instances by ``scripts/drop_sites.py`` on
that run's outputs. Trial 4 is commit 72bcf90, whose release run is R35.

Why the SRAM clock buffer reached 56.8 ps
-----------------------------------------

In run R32 the worst clock-path slew of both levels was at the output of the
buffer that drives an SRAM's clock pin: ``sram_clock2582/Y`` in 1.3 and
``sram_clock2743/Y`` in the derivative, both at 56.8 ps at SS. Read from the
routed layout of 1.3 (the own check's SPEF, func mode at SS):

* Drive: ``BUFx6f_ASAP7_75t_L``, the second smallest of the five buffers that
  the tree stage may put beside a macro.
* Load: the macro's clock pin, 25.00 fF, and 0.45 fF of wire. The buffer
  stands within 3 um of the pin (``u_fb_ram0.u_macro/clk``).
* Slews: 17.2 ps at the buffer's input, 56.8 ps at its output, 42.7 ps at
  the macro pin.

The wire is short, and the macro pin's load fixes the rest: a ``BUFx10`` or
``BUFx12f`` on the same pin gives 33.4 to 40.7 ps at its output. The tree
stage chooses each SRAM's tap, branch and buffer for the arrival nearest the
middle of the registers' arrivals, and refused only a choice whose slew at
the macro pin or at the clock gate's clock pin passed 50 ps. The weakest
buffers delay the SRAM clock most, so the choice fell on them, and the
screen did not read the buffer's own output, where the slew is highest. The
derivative's next pin, the clock pin of ``u_tx_ram1``'s gate at 53.2 ps,
hung on a tap 92.8 um from its gate; placement estimates put it at 47.5 ps,
5.7 ps under the routed figure. Every other pin of both trees stayed at or
under 48.9 ps.

The change (commit 453099b) screens every pin from the tap's output to the
macro pin (tap output, gate clock in and out, buffer in and out, macro pin)
at 46 ps on placement estimates, 8 ps under the goal, since routing added up
to 5.7 ps there. The tap's input, on the tree's branch, is screened at the
tree's own 50 ps (trial 3 below shows why).

Why the straps are drawn after placement
----------------------------------------

``flow/row_end_straps.tcl`` finds every row end that meets an SRAM halo from
the rows and the macros, and draws a strap pair of each supply 0.3 um in
from each end with no strap of each supply within 1.5 um, over the rows that
end there (commit fc8bf75). Both levels have five such ends: both ends of the
capture channel, both ends of the coefficient channel, and two rows above
``u_tx_ram1`` that end at ``u_fb_ram0``'s halo. Before the pairs, the
one-sided stubs were 3.8 to 9.2 um long in 1.3 and 1.7 to 7.5 um in the
derivative (``build/flow/reports/detail_place/row_end_straps.rpt``).

Trials 1 and 2 drew the pairs in the grid stage, before placement. The
placer is routability driven, and the pairs' via stacks take routing
capacity in the channels; with them in place, the placer placed the band
differently, and the derivative's overflow rose over its limit. In trial 1,
41 of the 45 tracks of the rise lay in the lane band (x = 50 to 110 um,
y = 90 to 110 um), away from the new straps, and 4 in the coefficient
channel. Trials 3
and 4 draw the same pairs in the detail placement stage, after legalization:
both levels' placements are then those of 2.1, component for component, and
the overflow moved by the clock tree's changes alone.

Trials
------

Overflow is the own check's, of the final placement routed again, against
the limit of 115 tracks; "first GR" is the route stage's first global route.
Slew is the worst over both clock trees and both modes at SS.

===========================  ========  =========  =========  ============  ==========  ==========  =========
Trial, level                 VDD drop  VSS drop   One side   Overflow /    Slew        Insertion   Skew
                                                  (of 20)    first GR
===========================  ========  =========  =========  ============  ==========  ==========  =========
2.1 (R32), 1.3               1.506%    1.477%     15 / 20    93 / 112      56.8 ps     196.4 ps    25.3 ps
2.1 (R32), derivative        1.448%    1.344%     20 / 20    92 / 157      56.8 ps     212.1 ps    23.6 ps
1, 1.3                       1.261%    1.303%     0 / 0      102 / 142     56.9 ps     199.0 ps    21.4 ps
1, derivative                not run   not run    not run    137 / 190     not run     not run     not run
2, 1.3                       not run   not run    not run    95 / 126      47.4 ps     198.3 ps    21.7 ps
2, derivative                not run   not run    not run    125 / 217     49.8 ps     213.1 ps    31.8 ps
3, 1.3                       1.263%    1.234%     not kept   93 / 114      45.2 ps     196.5 ps    29.0 ps
3, derivative                1.046%    1.191%     not kept   101 / 155     46.5 ps     240.1 ps    49.7 ps
4, 1.3                       1.229%    1.142%     0 / 0      102 / 106     45.6 ps     197.7 ps    28.9 ps
4, derivative                1.071%    1.125%     0 / 0      115 / 169     46.4 ps     209.4 ps    29.9 ps
===========================  ========  =========  =========  ============  ==========  ==========  =========

1. Pairs drawn in the grid stage, the tree as in 2.1. 1.3's drop fell to
   1.26% on VDD and 1.30% on VSS, with the worst points in the band; the
   SRAM clock buffer still reached 56.9 ps (``u_tx_ram0``'s, a ``BUFx6f``
   whose macro pin the old screen read at 44.1 ps). The derivative's
   overflow of 137 tracks failed its limit, so the trial was not taken on.
2. Trial 1 with the new screen, the tap's input included at 46 ps. The
   slew fell under 54 ps at both levels, but the derivative's overflow was
   125 tracks, again over the limit, for the placement's sake.
3. Pairs drawn after placement, with trial 2's screen. Both overflows
   passed, but in the derivative ``u_tx_ram0``'s gate, which trial 4 feeds
   from the trunk, was fed from a later branch (a ``BUFx8`` tap on
   ``clknet_2_0__f_clk_trunk2726``, 34.7 um away): the trunk's slew at the
   tap's input was screened at 46 ps, the only difference from trial 4. Its
   clock came at 240.1 ps, after every register, which doubled the skew.
   The DEFs of this trial were built over and not kept, so its drop sites
   were not read.
4. Trial 3 with the tap's input screened at the tree's 50 ps (the tree's own
   limit on that branch). The derivative's transmit RAMs are fed from the
   trunk again, every goal of version 2.2 holds at both levels, and this is
   version 2.2.

The sign-off's own items, before (run R32) and after (trial 4)::

    2.1, 1.3         drop/VDD  1.5063 % (at most 2), 10.5 mV at clkbuf_0_clk (83.592, 54.81)
                     drop/VSS  1.4773 % (at most 2), 10.3 mV at clkbuf_0_clk (83.592, 55.08)
    2.1, derivative  drop/VDD  1.4484 % (at most 2), 10.1 mV at clkbuf_leaf_0_clk_trunk2726 (34.128, 72.63)
                     drop/VSS  1.3439 % (at most 2), 9.41 mV at clkbuf_leaf_0_clk_trunk2726 (34.128, 72.36)
    trial 4, 1.3     drop/VDD  1.2289 % (at most 2), 8.6 mV at _38313_ (116.397, 93.69)
                     drop/VSS  1.1419 % (at most 2), 7.99 mV at _37028_ (105.786, 104.22)
    trial 4, deriv.  drop/VDD  1.0709 % (at most 2), 7.5 mV at u_filter.g_lane[6].u_lane.hist_q[4]$_DFF_P_ (97.524, 94.77)
                     drop/VSS  1.1247 % (at most 2), 7.87 mV at u_filter.g_lane[6].u_lane.hist_q[4]$_DFF_P_ (97.524, 94.5)

The own clock-tree check, before and after, SS in func mode::

    2.1, 1.3         clock_path_slew clk func SS: 56.8 ps at sram_clock2582/Y, limit 60 ps, 0 of 5188 pins over
    2.1, derivative  clock_path_slew clk func SS: 56.8 ps at sram_clock2743/Y, limit 60 ps, 0 of 5178 pins over
    trial 4, 1.3     clock_path_slew clk func SS: 45.4 ps at u_seq.seg_time_q[11]$_SDFF_PP1_/CLK, limit 60 ps, 0 of 5188 pins over
                     clock_path_slew ring_clk func SS: 45.6 ps at clkbuf_1_0__f_ring_clk/A, limit 60 ps, 0 of 731 pins over
    trial 4, deriv.  clock_path_slew clk func SS: 46.4 ps at u_seq.seg_time_q[4]$_SDFF_PP1_/CLK, limit 60 ps, 0 of 5178 pins over
                     clock_path_slew ring_clk func SS: 44.2 ps at u_ring.offset_q[7]$_DFF_P_/CLK, limit 60 ps, 0 of 665 pins over

Where the worst drop sits
-------------------------

``scripts/drop_sites.py`` (commit 72bcf90) on R32's layouts finds 15 of the
20 worst VDD instances and all 20 VSS instances of 1.3 on rail fed from one
side, the root buffer's stub first, as run record R31 counted them by hand,
and all 20 of each rail in the derivative, at ``clkbuf_leaf_0_clk_trunk2726``
5.55 um past the capture channel's last VDD strap. On trial 4 it finds none
at either level. The worst points now lie between two straps of the regular
10.8 um pitch, in the lane band, where the row-end pairs change nothing:

* 1.3, VDD: ``_38313_`` and the cells beside it at (116.4, 93.7) um, 4.9 um
  and 5.9 um from the straps on either side; VSS: ``_37028_`` and the leaf
  buffer ``clkbuf_leaf_45_clk_trunk2563`` at (105.8, 104.2) um, 5.3 and
  5.5 um from them.
* Derivative, both rails: the lane 6 register ``hist_q[4]`` at (97.5,
  94.8) um, 4.2 and 6.7 um from the straps (VDD), and a leaf buffer at
  (109.0, 95.0) um among the next.

These are the result for this grid: the worst rail of each level is under
1.30%, and no strap was added beyond the row ends.

Other figures of trial 4
------------------------

From ``signoff run ... --only slack,clocks,electrical,parasitics,corners,
sdc,constrained,exceptions,power,goals`` on the same layouts (the goals
failed there only for the figures that such a run does not measure):

===============================  =================  =================
Figure                           1.3                Derivative
===============================  =================  =================
Setup at 800 ps, SS              +44.2 ps           +35.6 ps
Hold at FF                       +4.89 ps           +4.46 ps
Power at the workload            32.74 mW           32.77 mW
Mean clk arrival, SS / FF        181.0 / 113.2 ps   190.8 / 117.0 ps
===============================  =================  =================

Not checked
-----------

The trials' drop was read only where the table gives it. The derivative's
overflow in trial 4 is 115 tracks, at its limit. Its placement is 2.1's, so
the 23 tracks over 2.1's 92 come from the changed tree and the repair and
routing behind it; all but 3 of them lie in the lane band, and those 3 in the
column of the coefficient channel's west pair (x = 70 to 80 um). No
trial of a different reach or inset was run, and dynamic drop lies outside
the sign-off's static analysis.
