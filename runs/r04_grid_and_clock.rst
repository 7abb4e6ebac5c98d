R04 Power grid and clock tree
=============================

The changes after R03, each judged at the clock tree stage before routing,
then carried through routing and a whole sign-off.

IR drop. R03 read ``drop/VSS: 4.877 % (at most 2)`` at lane 0 on the north
edge. The M6 and M7 straps were offset from the bottom of the core and ended
about 10 um short of its top, and the top M8 strap stood at y = 93 um, so the
rows of the lane band were fed through 0.12 um M5 straps for about 10 um. The
straps are now centred in the core, M6 at a 5.4 um pitch, M7 and M8 at
10.8 um, and the M9 supply pins at 5.4 um. Sign-off is fed at the ends of
every M9 supply pin on the north and south core edges, where the top's straps
join, which is the most conservative feed.

Clock tree. The project's check read 70.2 ps of skew at SS in R03, with all
five SRAM clock pins at 232 to 247 ps against registers at 177 to 194 ps,
each SRAM buffer one stage behind a leaf buffer. The non-default rule had
never taken effect, because ``-width M5-M7`` named no layer (ODB-1000). Each
SRAM clock pin now gets its own buffer beside the macro, fed from a net that
drives leaf buffers, choosing among the four nearest such nets and three
buffer sizes the one whose arrival lands nearest the middle of the register
range. The rule now uses 0.12 um on M5 and 0.16 um on M6 and M7 with twice
the spacing, widths that the LEF's tables know.

=====================================  ================  ================
Figure                                 R03               R04
=====================================  ================  ================
Sign-off setup / hold slack            +21.9 / +12.6 ps  +33.5 / +10.0 ps
Cells / cell area / utilization        32,910 / 4,948    31,687 / 4,832
                                       um2 / 60.5%       um2 / 59.8%
Hold buffers at the clock tree         4,645             2,939
SLVT share                             20.4%             22.6%
Insertion delay / skew at SS           246.9 / 70.2 ps   214.3 / 36.0 ps
Static drop, worst rail                4.88%             1.54%
DRC markers beyond a stock block       0                 0
=====================================  ================  ================

The global router reported 1,370 tracks over the adjusted capacity on 1,232
gcell edges (GRT-9010), all with free tracks, and the detailed router left no
violation. DRC was also run on three other draws of windows (``--seed`` 2, 3
and 4), all clean.
