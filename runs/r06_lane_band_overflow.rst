R06 Global route overflow in the lane band
==========================================

The run table gave the detailed router's remaining violations as overflow,
so "0" hid the global router's figure. In run R04 and R05 the first global
route left 1,370 tracks over the adjusted capacity on 1,232 gcell edges, all
horizontal, and 1,438 tracks still stood when detailed routing started. The
adjusted capacity is the layers' tracks less their blockages, less the 25% of
each layer from M2 to M7 that the flow's layer adjustment holds back. This
run found where the overflow lay and why, and moved the filter's stage
columns. It ran at commit d9204ab with ``make -k signoff``, in a folder of its
own, after the floorplan had been fixed to the frozen outline (commit
4ddbf67) and the clock-path transition limit had been set (commit d9204ab).

Where it lay
------------

``make congestion-map`` draws the gcells that the router reports over
capacity (orange to dark red) on the placement that it routed, with the
SRAMs in blue. Before the change (the same commit with the old stage centres
at 0.1, 0.3, 0.5, 0.7 and 0.9 of the core width):

.. image:: r06_congestion_before.png
   :width: 600

The overflow was horizontal and on M2, M4 and M6 alike. Most of it (938 of
1,076 tracks in a global route of the same placement) lay in the lane band
between x = 50 and 90 um, over the products (stage 1,
x = 41 to 62 um) and the carry-save sums (stage 2, x = 80 to 88 um), and the
rest below the band in front of the feedback RAMs' pins. The channel in front
of the transmit RAMs' pins held none. A vertical cut through the band at
x = 57 um crossed 1,209 nets with a pin in the band, 1,192 of them the
filter's. The band is 72 rows (19.4 um) tall at this outline, and at the
products the stage-1 registers block four of the five M2 tracks of each row,
so the band could carry about 550 of those nets on M4 and M6. The rest had to
leave the band, and under stages 1 and 2 stood ``u_tx_ram1`` and the feedback
RAMs, over which only M6 is free. A lower layer adjustment was tried on the
same placement and did not cure it: 144 tracks were still over at 0.1, and
the router's own estimate put the tightest area at 122% of what detailed
routing can fill with no adjustment at all.

Two other changes were tried at placement and global route and dropped.
Spreading each stage's columns over 80% of its share of the width raised the
overflow to 1,358 tracks, since a route across a register column is blocked
on M2 with or without gaps between columns. Barring the full-adder cell
(whose M2 blocks four tracks of its row) gave 1,174 tracks at the frozen
outline, against 1,076 on the same probe without it.

The fix
-------

The stage centres now stand at 0.38, 0.61, 0.78, 0.885 and 0.955 of the core
width (``stage_centres`` in ``flow/settings.tcl``). The narrow input stage
(16 sample and 40 coefficient bits a lane) stands above ``u_tx_ram1`` and
the feedback RAMs, and the multipliers and the adder tree, whose cuts are the
widest, stand above the logic south of the band, where their wires can leave
it. The stage-1 registers of odd lanes move 10.8 um east, so that their M2
wall covers only half of the band at any place. Figures of the route stage:

===============================================  ==============  ==============
Item                                             Before (R05)    After (R06)
===============================================  ==============  ==============
First global route, tracks over / gcell edges    1,370 / 1,232   128 / 127
Global route before detailed routing             1,438 / 1,315   71 / 71
Global route after repair on routed wires        1,993 / 1,714   88 / 87
Signal wire length (sign-off)                    316,277 um      244,575 um
Setup / hold slack (sign-off, worst)             +33.5 / +10.0   +32.5 / +10.9
SLVT share                                       22.6%           17.1%
Power (sign-off workload)                        44.7 mW         43.6 mW
Placed cells                                     31,687          31,096
===============================================  ==============  ==============

The R05 column is that run's route log. With the old centres at commit
d9204ab, whose constraints hold the clock-path transition, the first global
route read 1,053 tracks, as in the map above.

After the change:

.. image:: r06_congestion_after.png
   :width: 600

What stays
----------

The 128 tracks left at the first global route lie on the stage-1 register
walls (x = 108 to 113 um and x = 121 um), on the stage-2 columns (x = 132 um)
and on the input stage above the feedback RAMs (x = 70 um). A 9-row slice
folds the 104 stage-1 bits of a lane into 14 columns, and every net that
crosses them must do so on M4 or M6. The plan's 16-row slices would need 9.
Moving the coefficient registers next to the stage-1 wall was tried and gave
173 tracks. We take the remaining overflow as the price of this outline. The
detailed router finished it with no violation, and the sign-off found no
routing fault.

Sign-off of the run: every check passed but ``record``, since wire length
and power moved beyond 2% of R05's figures. Every own check passed and each
broken input failed as it should. The run is not the release run, which
records the figures again (run R07).
