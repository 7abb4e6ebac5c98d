R27 Grid trial of the compact derivative
========================================

The hazard of the derivative's grid is its drop: the standard cells' current
density outside the macros rises by a fifth, and each net has 25 or 26 M9
straps where 1.3 has 30 or 31. On the trial of run R26, with 1.3's grid
pitches, the drop was 1.238% on VDD and 1.435% on VSS, both at cells in the
lane band or at clock leaf buffers, the worst 7.8 um below the north edge,
where the M9 straps are fed. A drop that the M9 straps set would peak
between the two feed rows, so the worst of it lies in the rails and the
straps below M8. M8 carries power alone, so its pitch can halve without
costing a signal track, and doubles the M7 to M8 joints across the band.

We built the same commit as R26 with ``m8_pitch`` 5.4 um in place of 10.8 um,
in a folder of its own, through the whole flow to the GDS, and ran
``signoff run signoff/nukus_dpc_compact.toml --only ir``:

=========================  ==============================  ==============================
Item                       R26, M8 at 10.8 um              R27, M8 at 5.4 um
=========================  ==============================  ==============================
Drop on VDD                1.238%                          1.448%
Drop on VSS                1.435%                          1.344%
Worst place                a clock leaf buffer in the      a clock leaf buffer in the
                           band (86.9, 102.6 um)           capture channel (34.1, 72.6 um)
Setup / hold (flow)        +31.1 / +6.4 ps                 +38.0 / +4.6 ps
SLVT (flow)                5.4%                            13.2%
=========================  ==============================  ==============================

The tighter M8 moved the placement and repair, and the worst drop stayed at
1.45% at a clock buffer, now in the capture channel. It gained nothing on
the worse rail, so the derivative keeps 1.3's grid: M5 at 10.8 um, M6 at
5.4 um, M7 and M8 at 10.8 um and M9 at 5.4 um, straps of 1.6 um on M8 and
M9. The block's own drop on the final layout is R26's 1.435%, under 1.3's
1.51%, so the top keeps 0.57 points of the 2%.
