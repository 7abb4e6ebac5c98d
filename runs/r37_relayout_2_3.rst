R37 Relayout of the 2.3 RTL: overflow and drop at the derivative's lane band
============================================================================

Version 2.3 lays both levels out again from synthesis for the RTL of commit
3c85d4c, with the targets of 2.2: an overflow of at most 115 tracks at the
final placement, and a static drop of at most 1.30% on each rail with none
of the 20 worst instances on rail fed from one side. Every trial below was
built with ``make gds`` for each level in a folder of its own at 8 threads,
from an empty build or from the synthesis of the same commit. The overflow
is ``make congestion-final``, the drop is ``signoff run signoff/LEVEL.toml
--only power,ir`` with an ``--out`` of its own, and the place of the worst
instances is ``make drop-sites`` on that run. To tell a grid's effect from
the placement's, most grids were also built on the RTL of 2.2 (commit
bbd0f1a), whose layouts with 2.2's grid are those of run R35.

First layout
------------

With 2.2's flow and grid, the RTL of 2.3 gave::

    1.3   PASS overflow: 72 tracks, limit 115     drop 1.257%
    2.0   FAIL overflow: 133 tracks, limit 115    drop 1.448% (VSS), 1.413% (VDD)

The RTL adds four registers and a few gates, but every placement moves, and
both figures of the derivative moved past their targets. Both misses lie in
the derivative's lane band, over stage 1's register walls (x = 78 to 112 um,
y = 88 to 110 um).

Why the band overflows
----------------------

All 107 markers of the derivative were horizontal, 62 tracks on M2 and 58
on M4, and they stood in columns: 41 tracks at the gcell edges beside
x = 92.34 um, 26 beside 103.74 um and 24 beside 60.42 um. These are the
columns of the band's M5 straps (VDD and VSS at 93.18 and 93.38 um, 103.98
and 104.18 um, 60.78 and 60.98 um). Each rail that a strap crosses joins it
through a stack of V2, V3 and V4, whose M4 pad is 0.104 x 0.024 um, so every
gcell edge of such a column lost tracks: capacities of 13 to 15 tracks
there against 16 to 18 beside them.

On the derivative's final placement, measured again with the band's stacks
moved in the measure's own session (``scan_en`` repair not yet in the
flow)::

    stacks in place                      133 tracks
    band's stacks removed                 79 tracks
    band's stacks moved 2.7 um east       73 tracks
    band's stacks moved 2.7 um west       93 tracks
    band's stacks moved 5.4 um west       94 tracks

On the final placements of the RTL of 2.2 (115 in place) and of a second
trial of that RTL (136), a quarter pitch either way gave 85 to 116 tracks,
and half a pitch 130 and 158. At 1.3 no shift helped (72 in place, 80 and
82 moved). Centred on the derivative's narrower core, the strap set falls on
stage 1's walls, where the most wires cross the band; 1.3's does not.

Why the band drops
------------------

Along the worst VSS row of the derivative (y = 93.96 um), the drop at the
band's strap columns was already 4.6 to 8.7 mV, and the rails between two
straps added about 2.5 mV on top, up to 10.1 mV at x = 97.5 um. The sign-off
counts 17.2 ohms a cut on V2 and V3 and 11.8 ohms on V4. A rail meets a
0.12 um strap through three, two and two cuts, about 20 ohms. A 0.216 um
strap, the next width that the kit allows, takes twice the cuts in the same
row, with the same M4 pad height.

Trials
------

Each cell gives the own overflow and the sign-off drop (the worse rail).
All but the last two rows were built before the scan enable's repair joined
the clock tree stage.

=====================================  ================  ================  ================  ================
Grid                                   1.3, RTL 2.3      2.0, RTL 2.3      1.3, RTL 2.2      2.0, RTL 2.2
=====================================  ================  ================  ================  ================
2.2's grid                             72, 1.257%        133, 1.448%       102, 1.229%       115, 1.125%
VDD and VSS strap 0.6 um apart         not built         109               117               136
2.0's M5 set 2.7 um east               as 2.2's          108, 1.402%       as 2.2's          102
2.0's M5 set 2.7 um west               as 2.2's          78, 1.481%        as 2.2's          107
M7 mesh at 5.4 um                      60, 1.287%        102, 1.190%       87, 1.320%        95, 1.229%
M5 straps 0.216 um                     60, 1.102%        107, 0.981%       99, 1.264%        132, 0.994%
M5 0.216 um, 2.0's set 2.7 um east     58, 1.083%        110, 1.240%       not built         not built
M5 0.216 um, 2.0's set 2.7 um west     58, 1.083%        101, 1.160%       not built         not built
=====================================  ================  ================  ================  ================

Each figure moves by 20 tracks and 0.2 points from one placement to the
next, so no single trial decides. The strap shift gave 78 to 110 tracks in
all six derivatives, against 95 to 136 centred, four of eight over the
limit, and the wider straps gave the lowest drops at the derivative. Separating the straps of a pair, and
the M7 mesh at half its pitch, moved the figures as a new placement does.
Reading the layer adjustment into the placer's own routing estimate gave
162 tracks, and was dropped.

Commit 1688f5d takes the wider straps at both levels and the shift west at
the derivative, the last row, whose drop and overflow both have more margin
than the shift east. Its release run failed the sign-off's drc at the
row-end pairs (run record R38). With the pairs as wide as the core's straps
(commit f3c3e53) the layouts of both levels change from the tree stage on,
and gave 81 and 92 tracks and a drop of 1.088% and 1.161%, with the drc
passing on the same windows. The release run R39 rebuilt both layouts from
that commit.

Unchecked
---------

* The drop was not read for the trials that met the overflow only on the
  RTL of 2.2, nor for the separated straps.
* The derivative's worst drop still lies in the band between two straps;
  no strap was added there.
* With the wider straps, ``u_fb_ram0``'s VSS pin came among 1.3's 20 worst
  instances (1.038%), which stopped ``make drop-sites`` as not measured.
  The check now lists an SRAM as fed by its own grid and judges only the
  cells on rails (commit de48feb).
