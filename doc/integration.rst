Nukus-DPC integration notes
===========================

``nukus_dpc`` is a hard block of 168.885 x 112.590 um on ASAP7, closed flat at
1.25 GHz. These notes give chip integration what it needs beyond the views:
where the pins are, what the top must balance and drive, the resets, scan,
the supplies and the routing keep-outs. Figures name the run that measured
them. Run R39 is the release run of version 2.3, which mends the sequencer,
the capture unit and the ring node, times ``scan_en`` in shift mode, and
lays out 1.3 and the compact derivative again; run R25, on commit e47e627, was the
release run of version 1.3, the 1.25 GHz grade of version 1.2. Version 1.3 has the function of 1.1 and the
SRAM clock gates of 1.2, and is closed at 800 ps. It is laid out again from
RTL with the outline, pins, supplies and port budgets of 1.1, and its LEF is
a drop-in for the 1.1 LEF, so a top built for 1.1 or 1.2 takes the 1.3 views
in place. Timed at 909 ps, the 2.3 layout of 1.3 has +149.6 ps of setup
slack at SS (``make period-probe`` on the layout of R39), so the same views also serve the 1.1 GHz grade. The 1.0, 1.1 and
1.2 views are rebuilt from the commit that the README's table of releases
names.

Version 2.0 is a second part, the compact derivative of 1.3: the same
netlist, function, clocks and port budgets on a die of 143.500 x
112.590 um, 85% of 1.3's area, with the west and east pins at 1.3's places.
Its macro and GDS cell are also named ``nukus_dpc``, so a top takes one part
or the other. Section Compact derivative gives what differs; everything else
in these notes holds for both parts.

Views
-----

``make handoff`` writes the views of version 1.3 from the final database under
``build/handoff/nukus_dpc/``, and those of version 2.0 under
``build/handoff/nukus_dpc_compact/``, with the same file names. Each is written in a session of its own, so each Liberty
file holds one corner, and ``views.done`` records the layout that they came
from.

============================  =====================================================
View                          Content
============================  =====================================================
``gds/nukus_dpc.gds``         The merged layout, one top cell ``nukus_dpc``. The
                              SRAMs stay as abstracts, since the kit has no layout
                              for them
``lef/nukus_dpc.lef``         Size, pins with their layers, obstructions, and the
                              M9 supply pins
``netlist/nukus_dpc.v``       The routed netlist with scan stitched, without fill,
                              decap and taps
``sdc/nukus_dpc_func.sdc``    Functional and scan shift constraints, each standing
``sdc/nukus_dpc_shift.sdc``   alone
``lib/nukus_dpc_SS.lib``      Timing models at SS and FF, from extracted wires and
``lib/nukus_dpc_FF.lib``      an SDC without input drivers
``spef/nukus_dpc_SS.spef``    Parasitics for each corner
``spef/nukus_dpc_FF.spef``
============================  =====================================================

``make load-check`` reads the views as the top will, and ``make signoff``
runs it (section Load check). ``make lef-drop-in`` compares the LEF with the
1.1 LEF, kept in ``tools/reference/``: the outline, and every pin's name,
order, direction, use, layer and rectangles must be the same. In runs R25,
R35 and R39 they were.

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the south and
north edges, at 0.096 um (M4) and 0.192 um (M5) pitch.

======================================  =====  ==============================
Ports                                   Edge   Order
======================================  =====  ==============================
``tx_data``, ``tx_valid``               west   ``tx_valid`` at the north,
                                               then lane i within lane slice
                                               i, lane 0 at the north
``dac_data``, ``dac_valid``             east   as ``tx_data``
``fb_*``, ``seq_*``, ``scan_*``,        south  ``clk`` at the centre of the
``clk``, ``rst_n``                             group, x = 82.9 to 91.9 um
``ring_*``                              north  x = 82.5 to 86.2 um
VDD, VSS                                M9     straps across the whole die
======================================  =====  ==============================

The load check reads this table and fails if a pin of the LEF is on another
edge.

Floorplan
---------

The outline was fixed at RTL freeze for 54% start utilization: core
164.538 x 108.270 um inside a margin of 2.16 um. The macro row stands on the
south edge of the core and is 86.7 um tall, set by the 84 um transmit RAMs.
From the west: ``u_tx_ram0`` (MY), a 24 um channel, ``u_tx_ram1`` (R0),
``u_fb_ram0`` above ``u_fb_ram1`` (MY), the logic area, and ``u_coef_ram``
(R0) at the east end. Each macro's M4 pins face a logic channel, and a halo of
2.16 um keeps cells off its edges.

The lane band above the macro row has 9 rows a lane slice, lane 0 at the
north. The slice placement script ``flow/slices.tcl`` places and fixes every
filter register in bit-ordered columns inside its slice. The layout flow runs
it as the stage ``slices``, after scan flops replace the plain ones and before
global placement. It fixes two things: no register leaves its lane's slice,
and the widest stages of the filter stand above the logic south of the band,
with the stage-1 registers of odd lanes 10.8 um east of the even lanes'.
Without the second, global routing overflowed by 1,370 tracks over the SRAMs
(run R06). A derivative with another outline reruns it unchanged: it takes
the rows of each slice from the core height and the macro row, and the
columns from ``stage_centres`` (shares of the core width) and
``lane_stagger`` in ``flow/settings.tcl``, which must be set again wherever
the macros below the band move.

Clocks
------

The top balances ``clk`` at its port registers to our mean arrival at the
block's registers: 182.5 ps at SS and 111.9 ps at FF, from the clock pin, as
measured on 1.0 (run R07) and kept by 1.1. Version 1.3 arrives at 178.9 ps
at SS (insertion delay up to 196.3 ps) and 110.4 ps at FF (run R39), within
the 10 ps that a top balanced for 1.1 absorbs, so the top keeps its 1.1
balance. Skew at SS is 20.5 ps, and the clock-path transition is at most
44.9 ps at SS, against a limit of 60 ps. A top that
runs at 1.25 GHz times the block's ports against an 800 ps ``clk``. The SRAM clocks are gated
inside the block and need nothing from the top. The timing
models hold these latencies in their arcs, so a top that times with them
needs no latency of its own on the block's clock pin. ``ring_clk`` is
asynchronous to ``clk``, and its ports have budgets of 2.0 ns.

Port budgets count from the mean arrival: 360 ps on ``tx_*``, 455 ps on
``fb_*``, ``seq_set`` and ``seq_hold``, 410 ps on ``dac_*`` and the
sequencing outputs, and 2.0 ns on ``ring_in_*`` and ``ring_out_*``. The
block expects each input driven like ``BUFx4f_ASAP7_75t_L`` and each output
loaded by 4 fF.

Resets
------

Both resets are asynchronous at the pins and synchronized inside, for
assertion and release alike.

================  =================  ==============================================
Reset             Minimum length     Alone, it
================  =================  ==============================================
``rst_n``         26 ``clk`` cycles  Clears the filter, the LMS engine, the active
                  (20.8 ns) at       set and the core's copy of the configuration,
                  1.25 GHz, and 24   holds ``dac_*`` and the sequencing outputs at
                  (21.8 ns) at       zero and ignores ``tx_*``, ``fb_*`` and
                  1.1 GHz            ``seq_*``. The ring node then sends the
                                     configuration again. SRAM contents are kept.
``ring_rst_n``    8 ``ring_clk``     Clears the ring registers and holds
                  cycles (32 ns)     ``ring_out_valid`` at 0. The core then gets the
                                     reset configuration, with correction and
                                     adaptation off.
================  =================  ==============================================

A domain is in reset from the third edge of its clock after the pin falls to
the second edge after it rises. The timing models carry setup arcs on
``rst_n`` and ``ring_rst_n`` but no hold arcs, because the constraints cut
hold into the synchronizers.

Scan
----

Scan shifts at 100 MHz on both clocks with ``scan_en`` high, which also opens
every clock gate. The top holds ``scan_en`` low in functional mode, and the
functional model has no arc on it.

In shift mode ``scan_en`` has the budget of ``scan_in`` against both clocks,
455 ps at most and 0 at least from the mean clock arrival, and the shift
constraints time its net to the SE pins of the scan flops and clock gates.
Hold is checked against the clock of each flop or gate. In place of setup,
every path from the pin must arrive within one shift period of the edge that
launched it, because the flops of the other clock see the same input as a
crossing. ``sdc/nukus_dpc_shift.sdc`` carries both, so the top can time the
path from its own driver to the pin.

========  ==========================  ============  ======  =========
Chains    Ports                       Clock         Flops   Output
========  ==========================  ============  ======  =========
0 to 12   ``scan_in[i]`` to           ``clk``       331     inverted
          ``scan_out[i]``
13        ``scan_in[13]`` to          ``clk``       323     inverted
          ``scan_out[13]``
14        ``scan_in[14]`` to          ``ring_clk``  254     true
          ``scan_out[14]``
15        ``scan_in[15]`` to          ``ring_clk``  253     inverted
          ``scan_out[15]``
========  ==========================  ============  ======  =========

The nine first stages of the synchronizers are not scanned.
The LMS engine's gain and tap products are two-cycle paths in functional
mode (specification, section Alignment and accumulation), so an at-speed
capture at 800 ps would have to mask their endpoints, ``u_lms.c_error_q`` and
the accumulators.

Power
-----

VDD and VSS are M9 straps of 1.6 um, 5.4 um apart on each net, across the
whole die from y = 2.15 to 110.44 um (VSS at x = 3.229 + 5.4k um, VDD at
x = 5.829 + 5.4k um). The top's straps must join every one of them where they
leave the core at the north and south edges, since the sign-off's drop
analysis feeds each net there.

At the sustained workload the block draws 32.7 mW at 1.25 GHz and the
typical corner, of which the five SRAMs take 19.3 mW, 15 mW of it the fixed
figure of 3 mW a macro (run R39, release 2.3; 31.8 mW for 1.2 at 1.1 GHz).
Its static drop is 1.09% of the supply (7.6 mV, on VDD; 1.08% on VSS)
against the limit of 2%, so the top's own drop to these feed points must
stay within the other 0.91 points. Every row end beside an SRAM halo has a
strap pair of its own, and the worst point lies among the lane band's clock
leaf buffers between two M5 straps of the regular pitch.

Routing over the block
----------------------

Signals use M2 to M7, and M8 and M9 carry the supply mesh. The LEF obstructs
the whole footprint on every layer up to M9, so the top routes no signal over
the block and joins only the M9 supply straps.

Estimates
---------

The SRAMs have typical-only timing views, which the constraints derate by
10%. Every path into or out of an SRAM, and the SRAMs' share of the power,
is therefore an estimate at SS and FF. DRC and LVS treat the SRAMs as black
boxes.

Load check
----------

``make load-check`` reads the kit's technology and cell LEFs, the block's
LEF, the kit's Liberty and the block's Liberty, at SS and then at FF, with a
small top (``tests/cases/load_top.v``) that holds one ``nukus_dpc`` and a
register on every port. It fails on any message that names the block's
views, on a pin off the edge that the Pins table gives, on a GDS whose top
cell differs from the LEF in name or size, on an unconstrained block port, on
a port without its arcs, and on negative slack. It then checks that each
port's model figure and budget fit the period less the uncertainty, and that
the model's port slacks agree with the block's own sign-off within 25 ps.

The model leaves the 5% derate out of the block's own clock paths, which
reach 196 ps at SS in 1.3, and takes its wires from the layout's extraction rather
than the sign-off's. Together these moved a port's slack by up to 20.1 ps at
SS on the 1.0 layout, 24.4 ps on the 1.2 layout (``tx_data[58]``, run
R18), 20.5 ps on the 1.3 layout of R25, 21.6 ps on that of R35 and 22.7 ps
on that of R39 (``scan_in[3]``), against the
tolerance of 25 ps. The check's top is timed at 800 ps. The check's top balances its registers
to the clock tree delay of the view it reads, so it cannot see a shift of
the block's mean arrival; ``make mean-arrival`` checks that against the 1.1
figures. ``scan_en``, ``rst_n`` and ``ring_rst_n``
lack the arcs named in the Resets and Scan sections, and the check lists
them with the constraint that removes them. ``make load-check-bad`` moves
``tx_valid`` to the east edge of a copy of the LEF, and the check must fail
on it.

Compact derivative
------------------

Version 2.0 (level ``nukus_dpc_compact``) is built from the same synthesis
as 1.3 and signed off from the same commit. Figures are those of the release
run of 2.3, R39.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 143.500 x 112.590 um (16,156.7 um2, 85.0% of 1.3's), the core
139.158 x 108.270 um inside the same margin of 2.16 um. The macro row keeps
1.3's order and turns: ``u_tx_ram0`` (MY) at x = 2.16 um, an 18 um capture
channel, ``u_tx_ram1`` (R0) at 36.88 um, the feedback RAMs (MY) at 57.94 um,
the coefficient channel, and ``u_coef_ram`` (R0) at 108.05 um, against the
core's east edge. The lane band keeps 9 rows a slice.

The west pins are 1.3's: the same places, layers and shapes. The east pins
are 1.3's at the same distance (0.042 um to the pin's centre) from the
narrower die's east edge, at the same heights. The north and south pins keep
their edges, layers, shapes and order:

======================================  =====  ==============================
Ports                                   Edge   Place on the derivative
======================================  =====  ==============================
``fb_*``, ``seq_*``, ``scan_*``,        south  x = 76.8 to 85.9 um, ``clk`` at
``clk``, ``rst_n``                             78.396 um, 1.584 um east of
                                               ``fb_data[0]`` as in 1.3
``ring_*``                              north  x = 69.9 to 73.5 um, at the
                                               centre of the edge
======================================  =====  ==============================

``make pin-check`` holds the derivative's pins to 1.3's layout from the same
commit, and the load check reads the Pins table above for both parts.

Clocks
~~~~~~

The top balances ``clk`` at its port registers to the derivative's own mean
arrival: 186.7 ps at SS and 114.3 ps at FF from the clock pin (run R39; 190.8 and 117.0 ps in 2.2, run
R35, so a top balanced for 2.2 balances again). The window around the 1.1
figures binds 1.3 alone, and the derivative's tree has no aim. Insertion
delay is at most 208.0 ps at SS, skew 20.8 ps, and the clock-path
transition at most 46.0 ps at SS, against 60 ps. The timing
models hold these latencies in their arcs.

Power
~~~~~

The M9 straps are 1.6 um wide and 5.4 um apart on each net, as on 1.3: 26
VSS straps at x = 4.039 + 5.4k um and 25 VDD straps at x = 6.639 + 5.4k um
(left edges), from y = 2.15 to 110.44 um. The top must join every one of
them at the north and south edges. Inside, the derivative's M8 straps stand
at 5.4 um, half 1.3's pitch (specification, section Floorplan of the compact
derivative). At the sustained workload the derivative draws 33.0 mW at
1.25 GHz and the typical corner (run R39). Its static drop is 1.161% of the
supply (8.1 mV, on VDD) against the limit of 2%, so the top's own
drop to the feed points must stay within the other 0.84 points, where
2.0 left it 0.55 (1.448% at a clock leaf buffer at the end of a rail fed
from one side, run record R31).

Views and load check
~~~~~~~~~~~~~~~~~~~~

The views are those of 1.3 in kind (section Views), under
``build/handoff/nukus_dpc_compact/``. ``make LEVEL=nukus_dpc_compact
load-check`` reads them with the same top at 800 ps, at SS and FF. In run
R39 the model's port slacks agreed with the block's own sign-off within
22.3 ps at SS (``seq_active_set[5]``) and 14.7 ps at FF (``scan_out[4]``), against 25 ps;
in run R35, within 22.8 ps and 14.2 ps.
