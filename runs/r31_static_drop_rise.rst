R31 Static drop of 1.2 and 1.3
==============================

Release 1.2 was signed off with a static drop of 1.176% on VSS and 1.3 with
1.506% on VDD. The release notes compare these two figures, although they
come from different rails. On the same rail, the drop of the full-outline
level rose from 1.126% to 1.506% on VDD and from 1.176% to 1.477% on VSS.
R31 traced the rise by reading the final layouts and sign-off outputs of the
two releases. No layout, grid change or sign-off was run.

Builds read
-----------

* 1.2 is a clean build of commit 11d4f54 with its whole sign-off. The
  repository keeps no digest of 1.2's final DEF. Every figure on the build's
  figures line equals run R18's (cell area 4,670.6 um2, power 31.828 mW,
  setup +30.9 ps and hold +6.2 ps at 909 ps), and so do its 29,853 placed
  cells and its SLVT share of 19.72%. It is therefore taken as the 1.2
  release layout. The digest of its final DEF begins ``d8741e0d0733``.
* 1.3 is a clean build of commit e47e627. The digest of its final DEF begins
  ``fe7d1ba4c3f7``, which is run R25's, and its figures are R25's. The 1.3
  layout of run R30 is the same file, and its drop and power outputs are
  byte-identical.
* The derivative's release layout of run R30 (commit edbf640) was read for
  its worst drop only.

In each sign-off output folder (``build/signoff/nukus_dpc/``), the worst drop
and the instance it occurs at come from ``report.json``, ``ir/VDD.log`` and
``ir/VSS.log``. Each instance's drop and supply-pin position come from
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, and the rail currents from
``ir/VDD.current.csv``. Power per instance comes from
``power/instances.tsv``. Straps and rows were read from each build's
``build/flow/eco.def``, and units were assigned as in ``scripts/unit_map.py``.
The scripts that read these files were kept outside the repository.

Cause
-----

The grid is the same in both releases. ``flow/pdn.tcl`` and the power grid
settings are identical at the two commits. Every special wire of VDD and VSS,
from M1 to M9, is the same in the two final DEFs. The sign-off feeds both
supplies at the same points, with the same resistances.

In both layouts, the worst instance on both nets is the clock root buffer
``clkbuf_0_clk`` (BUFx16f) at x = 83.59 um. It sits at the west end of a
coefficient-channel row (y = 54.3 um in 1.2 and 54.8 um in 1.3), in the
column of the ``clk`` pin, which is at x = 84.444 um on the south edge. The
rows there begin at x = 82.89 um, beside ``u_fb_ram0``'s halo. The channel's
first M5 straps are at x = 89.865 um (VDD) and 89.673 um (VSS). The SRAM
grid's straps over ``u_fb_ram0`` stop at the halo. The buffer's current
therefore flows 6.27 um along the M1 and M2 rails to a strap that feeds them
from one side only. The sign-off's own items name it::

    report.json, 1.2   drop/VDD  1.126 % (at most 2), 7.88 mV at clkbuf_0_clk (83.592, 54.27)
                       drop/VSS  1.1763 % (at most 2), 8.23 mV at clkbuf_0_clk (83.592, 54)
    report.json, 1.3   drop/VDD  1.5063 % (at most 2), 10.5 mV at clkbuf_0_clk (83.592, 54.81)
                       drop/VSS  1.4773 % (at most 2), 10.3 mV at clkbuf_0_clk (83.592, 55.08)

In 1.3, the tree's mean-arrival step moved the root to its SLVT twin (the
first of the three levels that it moved), and the clock period went from 909
to 800 ps (``build/flow/reports/cts/mean_arrival.rpt`` of 1.3)::

    tree as built            slow 195.8 ps, fast 115.4 ps
    level 1 in SLVT (1)      slow 189.9 ps, fast 113.6 ps
    level 2 in SLVT (2)      slow 184.2 ps, fast 111.7 ps
    level 3 in SLVT (11)     slow 179.6 ps, fast 110.1 ps

The buffer draws 21.82 uW in 1.3 against 15.07 uW in 1.2 (``power/instances.tsv``,
columns internal, switching, leakage and total in W)::

    clkbuf_0_clk  BUFx16f_ASAP7_75t_L   8.4641833382193e-6    6.604534974030685e-6  5.03132202567258e-9    1.5073749636940192e-5
    clkbuf_0_clk  BUFx16f_ASAP7_75t_SL  1.2545561730803456e-5  9.227566806657705e-6  5.1058222538813425e-8  2.1824187570018694e-5

At the same energy per cycle, the shorter period alone would give 17.12 uW.
The rest comes from a higher energy per cycle: 10.0 fJ against 7.7 fJ
internal, and 7.4 fJ against 6.0 fJ switching. The solver's segment currents
carry 31.2 uA away from the buffer along its VDD rail, against 21.5 uA. At
the strap the stub delivers 35.4 uA against 21.8 uA, because the alignment
unit's clock gate and registers now sit on the same stub. The rail's own drop
grew from 3.41 mV to 5.4 mV. The drop where the rail meets its strap grew
from 4.48 mV to about 5.1 mV (5.21 and 5.01 mV at the pins on either side,
``ir/VDD.voltage.csv`` of 1.3)::

    clkbuf_0_clk,VDD,M1,83.5920,54.8100,0.689456
    _47802_,VDD,M1,89.6940,54.8100,0.694794

Three quarters of the rise at the worst instance (2.0 of 2.66 mV) therefore
lies in 6.3 um of rail. A model of the two 0.018 um followpin rails alone,
in parallel at the sheet resistances that the sign-off uses (27.9 ohm/um),
gives 3.8 and 5.9 mV for the stub, about a tenth more than the solver.

Elsewhere, the drop rose with the power. The total power rose by 2.6% and
that of the standard cells by 4.4%, and the mean drop on VDD rose by 2.7%
(2.95 to 3.03 mV, ``ir/VDD.log``). The next VDD peak is a clock leaf buffer
between two VDD straps in the band: ``clkbuf_leaf_47_clk_trunk2563`` at
(106.54, 95.85) um, 5.9 and 4.9 um from the straps at x = 100.665 and
111.465 um.
It reads 8.71 mV (1.24%), where 1.2's corresponding peak read 7.87 mV at
``clkbuf_leaf_58_clk_trunk2645``, a buffer of the same 23.0 uW. Neither hot
spot contains the filter's new ``low_q`` stage, and the hold buffers in a
5 um square around either spot draw less than 0.5 uW together.

Where the worst instances sit
-----------------------------

The 20 worst instances on each net fall on a few rail segments. The table
gives the count of them on each segment and the peak drop in mV:

====================================  ========  ========  =========  =========
Segment                               1.2 VDD   1.2 VSS   1.3 VDD    1.3 VSS
====================================  ========  ========  =========  =========
Root stub, coefficient channel west   7, 7.88   10, 8.23  15, 10.54  11, 10.34
Other stubs at the same end           0         0         0          9, 8.87
Band, x = 100.5 to 111.5 um           5, 7.87   9, 8.09   5, 8.71    0
Band, x = 57.5 to 68.3 um             8, 7.82   0         0          0
Band, x = 111.3 to 122.1 um           0         1, 7.74   0          0
====================================  ========  ========  =========  =========

The root stub holds the root buffer, fill, taps and cells of the capture and
alignment units (in 1.3, the clock gate ``u_align.u_index_gate.u_icg`` and
``hold4111`` among them). The other stubs of 1.3 are the rails at y = 86.4 um
(the leaf buffer ``clkbuf_leaf_37_clk_trunk2563`` of 21.8 uW at x = 86.35 um
and the SRAM clock buffer ``sram_clock2582`` at the row end) and at
y = 84.2 um (``rebuffer489`` and ``rebuffer1552`` of the filter lanes). The
band segments are lane product registers around leaf buffers of 11.5 to
23 uW. Powered instances on VDD, by region of the floorplan:

=====================  ==============  ==============  ==============
Region                 Power, mW       Worst, mV       99th pct., mV
=====================  ==============  ==============  ==============
Band east              7.37 / 7.54     7.87 / 8.71     6.68 / 7.19
Band west              1.04 / 1.47     6.59 / 6.99     5.26 / 5.45
Capture channel        1.25 / 1.13     7.47 / 6.84     4.77 / 4.91
Coefficient channel    3.03 / 3.13     7.88 / 10.54    6.09 / 6.33
SRAMs (Liberty power)  4.03 / 4.31     7.16 / 7.28     n/a
=====================  ==============  ==============  ==============

Each cell gives 1.2 / 1.3. Pins over 7 mV on VDD, fill included, numbered 118
in 1.2 and 298 in 1.3, and pins over 8 mV numbered 0 and 56.

The derivative
--------------

Run record R27 placed the derivative's worst drop at a clock leaf buffer on
the capture channel's east edge, beside ``u_tx_ram1``'s halo, 5.7 um of rail
from the channel's one VDD strap. Its release layout of run R30 has the same
kind of spot. ``clkbuf_leaf_0_clk_trunk2726`` at (34.13, 72.63) um reads
10.14 mV. Its row ends at x = 34.72 um at the halo, and the row's only VDD M5
strap is at x = 28.575 um, 5.55 um away. The derivative's root
buffer stands at the south edge (80.19, 2.43 um) and reads 3.06 mV.

1.3 and the derivative therefore share the cause: a heavy clock buffer at
the end of a channel row beside an SRAM halo, fed over 5.5 to 6.3 um of rail
from one side. They differ in the buffer (the root in 1.3, a leaf buffer in
the derivative) and in the channel. In both releases of the full-outline
level, the leaf buffers between two straps in the band only come next.

The grid
--------

The core's M5 straps are set on a single 10.8 um pitch centred on the core,
without regard to where a channel's rows end at a macro halo. Every such end
is therefore a stub fed from one side:

====================================  =========  =========  ============  ============
Row end                               VDD stub   VSS stub   Power, uW     Worst VDD, mV
====================================  =========  =========  ============  ============
Coefficient channel, west (82.89 um)  6.97 um    6.78 um    763 / 784     7.88 / 10.54
Capture channel, east (40.77 um)      4.91 um    5.10 um    435 / 337     7.47 / 6.31
Capture channel, west (21.06 um)      4.01 um    3.81 um    97 / 131      4.31 / 4.95
Coefficient channel, east (131.27)    9.01 um    9.20 um    14 / 14       2.65 / 3.07
Rails between two straps              10.8 um    10.8 um    11,361 /      7.87 / 8.71
                                                            11,958
====================================  =========  =========  ============  ============

Power is that of the cells on the VDD stubs, 1.2 / 1.3. The band's row ends
lie within 1.5 um of a strap. The end of a 6.27 um stub sees 175 ohm of rail.
A point midway between two straps 10.8 um apart sees 75 ohm, since it is fed
through two 5.4 um rails in parallel. A heavy buffer at a channel's edge
beside a macro thus sees 2.3 times the rail drop that it would see in the
middle of a span. The flaw is in the grid, and in both releases the root's
place at that edge brought it out.

Open points. Neither fix was run.

* Add an M5 strap pair within about 1 um of every channel row end at a macro
  halo, starting with the coefficient channel's west end (x = 83 to 84 um,
  leaving the ``clk`` pin's M5 access at x = 84.444 um clear), or set each
  channel's straps from its own edge. With a strap 1 um from the root, the
  rail model puts the root's rail drop under 0.9 mV. The root would then read
  about 6 mV, and 1.3's worst VDD drop would fall to the band's 8.71 mV
  (1.24%). This is an estimate from the data above. Each M5 strap takes a
  via stack at every rail and blocks M4 there (run record R27), so the
  overflow of the final placement must be measured again against its limit
  of 115 tracks.
* Without a grid change, placing the root buffer at a strap (x = 89 to 90 um)
  would remove most of its rail drop. Its effect on the tree was not studied.

Before and after
----------------

=========================================  ====================  ====================
Figure                                     1.2 (11d4f54)         1.3 (e47e627)
=========================================  ====================  ====================
Static drop, VDD                           7.88 mV, 1.126%       10.54 mV, 1.506%
Static drop, VSS                           8.23 mV, 1.176%       10.34 mV, 1.477%
Worst instance, both nets                  ``clkbuf_0_clk``      ``clkbuf_0_clk``
Its cell                                   BUFx16f_ASAP7_75t_L   BUFx16f_ASAP7_75t_SL
Its power                                  15.07 uW              21.82 uW
VDD rail current beside it                 21.5 uA               31.2 uA
VDD drop where its rail meets the strap    4.48 mV               5.1 mV
VDD drop along its 6.27 um of rail         3.41 mV               5.4 mV
Next VDD peak, leaf buffer in the band     7.87 mV               8.71 mV
Mean drop, VDD                             2.95 mV               3.03 mV
Power at the workload                      31.83 mW              32.67 mW
M5, M6, M7 and M8, M9 pitch                10.8, 5.4, 10.8,      the same
                                           5.4 um
=========================================  ====================  ====================

Not checked
-----------

No layout, grid change or drop analysis was run, so the effects of the fixes
above are estimates. R29's derivative layout, which has 1.3's grid, was not
read. The derivative's figures here are R30's, with M8 at half the pitch. The
1.2 build was compared with run R18 by its figures, not by a digest, which
the repository does not keep. Why the placement and the clock tree put the
root at the row end was not traced. The 0.84 mV rise of the band's peak was
not split between its rail and the mesh above it. Dynamic drop and current
density lie outside the sign-off's static analysis and were not examined.
