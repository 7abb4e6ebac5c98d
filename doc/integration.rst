Nukus-DPC integration notes
===========================

These notes are for the chip integration team. They derive the floorplan of
``nukus_dpc`` from its synthesized netlist, and list the views that the block
hands over and how the top should use them.

Size
----

The plan counted on about 50,000 placed cells, with the tap count TAPS to be
set between 2 and 4 to come nearest. Trial synthesis (run R01) gave 16,149,
20,349 and 24,244 cells at TAPS = 2, 3 and 4, so no value reaches the plan.
We build with TAPS = 4, the largest, and take the measured size as the
planned one: about 26,000 cells at placement and 33,000 after the clock tree,
hold repair and fill (run R03). The filter is about 12,300 of them.

Floorplan
---------

Utilization is the synthesized netlist's cells, taps and macros over the
core. The figures below are those of run R02.

=============================  ===============
Item                           Value
=============================  ===============
Standard cells                 3,726 um2
Taps                           100 um2
Macros (five)                  5,770 um2
Start utilization              54%
Core                           164.5 x 108.3 um
Die (aspect 1.5:1)             168.9 x 112.6 um
Top of the macro row           86.7 um
Rows left for the lane band    77, 9 per lane
=============================  ===============

The core follows from (3,726 + 100 + 5,770) / 0.54 = 17,770 um2 at an aspect
of 1.5. The macro row is set by the 84 um transmit RAMs plus their halos.
That leaves 9 rows for each of the eight lane slices instead of the 16 rows
of the plan. The plan's floor is 8 rows, so the macro row stands, and each
register taller than 9 bits folds into adjacent bit-ordered columns on the
same rows of its slice.

Macro row, from the west: ``u_tx_ram0`` (MY, pins east), the capture and
alignment channel, ``u_tx_ram1`` (R0, pins west), ``u_fb_ram0`` above
``u_fb_ram1`` (MY, pins east), the LMS engine and sequencer, and
``u_coef_ram`` (R0, pins west) at the east end. Every macro faces a logic
channel with its M4 pins, and a halo of 2.16 um keeps cells off its edges.

Pins
----

======================================  =====  ==============================
Ports                                   Edge   Order
======================================  =====  ==============================
``tx_data``, ``tx_valid``               west   lane i within lane slice i,
                                               lane 0 at the north
``dac_data``, ``dac_valid``             east   as ``tx_data``
``fb_*``, ``seq_*``, ``scan_*``,        south  ``clk`` at the centre
``clk``, ``rst_n``
``ring_*``                              north
VDD, VSS                                M9     pins across the whole die
======================================  =====  ==============================

Signals route on M1 to M7. M8 and M9 carry only power, and the top may route
over the block on M8 and above only where it keeps clear of the supply pins.

Clocks
------

The top balances its clocks to our insertion delay, and the port budgets
count from the mean clock arrival at our registers. The measured insertion
delay of ``clk`` is given in the README's table with the run that measured
it. ``ring_clk`` is asynchronous to ``clk``, and every path between them is
bounded by a maximum delay of one core period and carries no hold check.

Views
-----

``make handoff`` writes under ``build/handoff/``:

==========================  =====================================================
View                        Notes
==========================  =====================================================
GDS                         Cells merged; the SRAMs stay as abstracts, since the
                            kit has no layout for them
LEF                         Abstract with pins, obstructions and M9 supplies
Liberty, SS and FF          One session per corner, from an SDC without driving
                            cells, so the fast view keeps its own clock-to-output
Netlist                     The routed netlist with scan stitched
SPEF                        Per corner, from the routed layout
SDC                         By mode, ``func`` and ``shift``
==========================  =====================================================

Timing on paths through the SRAMs rests on their typical-only views with a
10% derate, so those figures are estimates at SS and FF.

Test
----

Scan runs at 100 MHz on both clocks, with ``scan_en`` high. Chains are stitched
by location after placement, one clock domain each, at most 400 flops, and
invert at every SDFH flop. Chains on ``ring_clk`` take the highest scan port
numbers. Clock gates open on ``scan_en``.
