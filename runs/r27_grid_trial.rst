R27 Grid trials of the compact derivative
=========================================

The hazard of the derivative's grid is its drop: the standard cells' current
density outside the macros rises by a fifth, and each net has 25 or 26 M9
straps where 1.3 has 30 or 31. The block's own drop must stay at most 1.3's
1.51%, so that the top keeps 0.49 points of the 2%.

How the layouts were built
--------------------------

A stage reads the fast corner beside the slow one from the clock tree on.
The Makefile exports that list to the tree stage and the later ones as a
target-specific variable, and make passes such a variable on to the
prerequisites that it builds for that target. So when a build starts from
the GDS, as ``make signoff`` and ``make gds`` do, the stages before the tree
read the fast corner too, and their repair differs from that of a build that
starts with ``make place`` and stops there. Release 1.3's layouts of runs R25
and R29 were built the first way. The trial of run R26 was built the second
way (``place``, then ``route`` on top of it), and so were its record R28 and
the first figures below; every build in the table was made the first way, as
``make signoff`` makes it. The same commit and the same way give the same
layout, byte for byte.

Trials
------

Each trial is commit 381aa84 or 6d671d4 with the one change named, built
with ``make LEVEL=nukus_dpc_compact gds`` in a folder of its own, its final
placement's overflow measured by ``make congestion-final``, and its drop by
``signoff run signoff/nukus_dpc_compact.toml --only ir`` (the R29 row is that
run's whole sign-off):

=======================  ==========  ==========  ===========  ==================  ==========
Grid                     VDD drop    VSS drop    Overflow     Setup / hold, flow  SLVT, flow
=======================  ==========  ==========  ===========  ==================  ==========
1.3's (run R29)          1.517%      1.508%      103 tracks   +30.7 / +4.4 ps     12.0%
M8 at 5.4 um             1.448%      1.344%      92 tracks    +38.0 / +8.6 ps     12.9%
M5 at 5.4 um             1.169%      1.101%      126 tracks   +20.2 / +6.4 ps     4.4%
M5 at 7.2 um             1.485%      1.164%      138 tracks   +28.1 / +5.2 ps     10.4%
M5 at 8.1 um             1.938%      1.759%      102 tracks   +45.0 / +5.1 ps     18.2%
=======================  ==========  ==========  ===========  ==================  ==========

With 1.3's grid the worst drop lay at a clock leaf buffer with its hold
buffers and an SRAM clock tap on the capture channel's east edge (34.1,
70.5 um), beside ``u_tx_ram1``'s halo, and at a clock leaf buffer among the
lane registers at the foot of the band (98.7, 94.0 um), each a sharp peak
about 1.5 mV above its neighbours. The narrowed capture channel has one VDD
M5 strap, so its east edge lies 5.7 um of rail from it. Halving the M5 pitch
cut the drop to 1.17%, which shows that the rails between M5 straps set it,
but each M5 strap takes a via stack at every rail, which blocks M4, and the
band's horizontal overflow rose over the limit of 115 tracks at 5.4 and
7.2 um. Halving the M8 pitch costs no signal track, since M8 carries power
alone, and doubles the joints between the M7 mesh and the M9 straps. At
8.1 um the M5 straps fell so that the capture channel's one strap pair
stood 7.7 um from its east edge, and the drop there rose to 1.94%: the M5
pitch moves the drop with the straps' places in the narrow channel. The M8
pitch does not move the M5 straps. It
brought the worse rail to 1.448%, under 1.51%, with the overflow at
92 tracks, and the derivative takes it (commit edbf640).

On the place-first build of run R26, 1.3's grid read 1.435% and M8 at
5.4 um 1.448%; the two builds differ in placement, so that pair did not
compare the grids.
