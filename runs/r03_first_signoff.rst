R03 First route and whole sign-off
==================================

The layout of R02 was carried through the clock tree, routing, fill and the
GDS merge, and the whole sign-off ran on it (``signoff run`` with every
check). The RTL had moved on since the layout was synthesized.

Flow figures: after the clock tree WNS +10.4 ps and hold +9.9 ps, about
3,800 hold buffers; routed and filled, with sign-off's extraction, setup
+21.9 ps, hold +12.6 ps, 32,910 cells, 60.5% utilization, 20.4% SLVT. The
router left no DRC marker and no overflow.

Sign-off: 25 checks passed; rtl, crossings, ir and record failed.

::

    FAIL  crossings    603 crossings with no [[crossing]] entry: ring_rst_n (asynchronous)
                       to u_ring_rst_sync.u_sync.stage1_q (ring_clk), ...
    FAIL  ir           drop/VDD: 4.6747 % (at most 2), 32.7 mV at u_filter.g_lane[0]...
                       drop/VSS: 4.877 % (at most 2), 34.1 mV at u_filter.g_lane[0]...
    FAIL  rtl          1771 of 4857 registers' next states differ from the RTL
    PASS  mutants      survivors 11, 27, 99
    figures: setup_slack_ns=0.021857 hold_slack_ns=0.012565 power_mw=44.591
             core_area_um2=17815 cell_area_um2=4948

Diagnosis.

* ``rtl`` compared a layout from older RTL with the current RTL; it is
  expected to pass once the layout is rebuilt from the same commit.
* ``crossings`` needs the design's synchronizers and held-data crossings
  listed, with their schemes.
* ``ir``: the worst drop lies at the north edge of the lane band, in lane 0,
  farthest from the M9 supply pins. The grid needs denser upper straps or
  more supply pins along the north edge.
* Mutant survivors: 11 (transmit RAM chip enable stuck at 1) changes no
  output, since the RAM model returns the same data on an extra read; 27
  (an unaligned address in the coefficient window) and 99 (the arming of the
  coefficient request after a core reset) need better tests.

The project's own checks on the same layout: insertion delay 246.9 ps, skew
70.2 ps over 4,975 sinks, SLVT 20.4%, 16 scan chains intact, no unknown
control output after reset.
