R02 First placement at 909 ps
=============================

The first full run of the flow on the complete RTL at TAPS = 4, through the
floorplan, scan flop swap, slice placement, global placement, chain stitching,
repair and detailed placement. Timing is at SS in ``func`` with scan flops,
clock gates, 5% OCV and 27 ps of setup uncertainty, with ideal clocks.

Floorplan from the netlist: 3,726 um2 of cells, 100 um2 of taps and
5,770 um2 of macros give a core of 164.5 x 108.3 um at 53.9%, and a die of
168.9 x 112.6 um. The macro row ends at 87.4 um, which leaves 77 rows for the
lane band, 9 rows a slice. That is below the 16 rows of the plan but above
its floor of 8, so the macro row stands and registers fold into more columns.

Result. WNS -28.2 ps at one endpoint, TNS -28.2 ps, 26,191 cells, 57.0%
utilization, 27.7% SLVT. The bar for placement is -45 ps (5% of the period), so it is met, with
little to spare. Earlier runs on older RTL gave +26 to +39 ps.

Worst paths, all dominated by logic:

=====================================================  =======  ======  =====
Path                                                   Logic    Wire    Gates
=====================================================  =======  ======  =====
``g_lane[7].coef_q`` to ``prod_q`` (multiplier)        640 ps   128 ps  24
``g_lane[2].sum_q`` to ``fin_q`` (final add)           717 ps   41 ps   26
``u_lms.c_taps_q`` to ``d_product_q``                  702 ps
=====================================================  =======  ======  =====

The SLVT share of 27.7% at placement is close to the 28% limit. It falls to
about 20% after the clock tree, whose buffers are LVT.
