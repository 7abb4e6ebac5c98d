R20 Filter options for the 800 ps clock
=======================================

The routed 1.2 layout, timed at 800 ps at SS by the period probe, fails in two of the lane's
four register stages: the products (``coef_q`` and the taps to ``prod_q``,
183 endpoints, worst -76 ps) and the final add (``sum_q`` and ``carry_q`` to
``fin_q``, 87 endpoints, worst -65 ps, with ``sat_q`` at -54 ps). The
latency of 5 cycles fixes the stage boundaries, and the register bits of a
lane must not grow, so each option for moving logic between the stages was
costed in register bits and in stage depth before one was chosen.

Method
------

Each option was written as a copy of ``dpc_lane`` and synthesized alone at
TAPS = 4 with the settings of the synthesis script (the libraries of the SS
corner in both thresholds, registers kept under their names, the same
barred cells) and a small SDC of the lane: ``clk`` at 800 ps, 27 ps of
setup uncertainty, the 5% late derate, and 120 ps of input delay on
``tap_in`` and ``coef`` for the clock to output and the wire from the
neighbouring lanes and the coefficient store. Two figures were read for each
stage:

* the worst arrival at the stage's registers in the build at 800 ps, with
  the cells on that path, from synthesis's path report, and
* the least depth of the stage, from four further builds in which only that
  stage's registers are timed, at 300 ps, so that synthesis builds the stage
  for speed and everything else for area.

At 800 ps synthesis trades any spare time for area, so the first figure
mostly shows how close to the period each stage was built, and the second
shows how deep its logic has to be. Every copy was compared with the
reference model by the filter comparison bench at TAPS = 2, 3 and 4 before
it was synthesized. The scripts and copies stay in the build folder.

Register bits
-------------

At TAPS = 4 a lane holds 246 register bits today: ``in_q`` 16, ``coef_q``
40, ``prod_q`` 88, ``hist_q`` 16, ``sum_q`` 24, ``carry_q`` 24, ``fin_q``
16, ``sat_q`` 1, ``out_q`` 16 and ``valid_q`` 5. The lane synthesis reports
the same 246 registers.

=============================================  ===========  ==========================================
Option                                         Bits a lane  Change
=============================================  ===========  ==========================================
1.2 lane                                       246
(a) Clamp in the output stage                  246          ``fin_q`` holds the unclamped sum
(b) Sum bits 1 to 15 added in the carry-save   225          ``sum_q``, ``carry_q`` 9 bits each, ``low_q``
stage                                                       9 bits (bits 8 to 15 and one carry)
(b) with only the carry into bit 8 registered  233          ``sum_q``, ``carry_q`` 17 bits each, one carry
(c) Booth digits in ``coef_q``                 266          ``coef_q`` 60 bits
(d) Products as carry-save pairs               334          ``prod_q`` 176 bits
(d) One merged tree, with (b) in stage 2       185          ``prod_q`` gone, a 24-bit pair in stage 1
(a) and (b)                                    225
(a), (b) and block carries in the products     234          9 carry bits out of the product adds
(a), (b) and (c)                               245
=============================================  ===========  ==========================================

The register count of the lane alone gave 225 for (a) and (b) at TAPS = 4,
193 at TAPS = 3 and 161 at TAPS = 2, against 246, 214 and 182. The whole
design synthesized at 800 ps holds 5,324 registers, 168 fewer than the 1.2
RTL (8 lanes of 21).

Stage depth
-----------

Figures are arrival in ps and cells on the worst path into each stage,
clock to output included, at TAPS = 4.

==================================  ==========  =========  ==========  =========  ===========
Build                               Products    Carry-     Final add   Output     Cells, area
                                                save                              (um2)
==================================  ==========  =========  ==========  =========  ===========
1.2 lane at 909 ps                  883 / 29    391 / 7    830 / 23    187 / 1    1,521, 220.9
1.2 lane at 800 ps                  777 / 21    391 / 7    716 / 20    187 / 1    1,592, 227.1
(a) at 800 ps                       767 / 21    391 / 7    712 / 22    245 / 2    1,579, 226.1
(a) and (b) at 800 ps               770 / 23    680 / 15   565 / 17    245 / 2    1,576, 221.6
(a), (b), block carries, 800 ps     796 / 18    747 / 21   566 / 17    246 / 2    1,711, 255.5
(a), (b), (c) at 800 ps             807 / 18    725 / 18   566 / 17    230 / 2    1,904, 273.3
1.2 lane, least depth               474 / 14    251 / 8    254 / 9     187 / 1
(a), least depth                    474 / 14    274 / 9    250 / 8     243 / 2
(a) and (b), least depth            471 / 15    309 / 11   238 / 6     243 / 2
(a), (b), block carries, least      466 / 11    330 / 11   247 / 6     244 / 2
(a), (b), (c), least depth          483 / 14    315 / 11   248 / 5     244 / 2
==================================  ==========  =========  ==========  =========  ===========

The 1.2 netlist was built for 909 ps. Built for 800 ps, the same RTL comes
out about 100 ps shorter in both failing stages (883 to 777 ps and 830 to
716 ps), so part of the measured shortfall belongs to the old clock and not
to the structure.

Reasoning
---------

The final add is the stage that the structure can help. With (a) the
16-bit clamp multiplexer and the fan-out of the overflow leave the stage,
and ``out_q`` takes the clamped value from ``sat_q`` and bit 15 of
``fin_q``, whose inverse is the sign of a sum that overflowed. The decision
itself still comes from the top of the sum, which the adder resolves last,
so (a) alone gave only 4 ps at 800 ps. With (b) the carry-save stage adds
bits 1 to 15 behind its tree and registers bits 8 to 15 with the carry into
bit 16, and the final add becomes a 9-bit add with that carry. Together
they bring the final add from 716 to 565 ps at 800 ps, and save 21 bits.
The carry-save stage grows from 8 to 11 cells at least depth (251 to
309 ps), and from 391 to 680 ps in the build at 800 ps, which is built for
area. A split
at bit 8 would save 8 bits fewer for a 17-bit final add, so the split is at
bit 16.

The product stage did not get shorter by any option within the rule. Its
least depth is about 470 ps in every build, with the Booth selection, three
levels of full adders and the final add of the product. Two ways of moving
work out of it were written with the multiplier made explicit, a radix-4
Booth tree of six rows:

* Block carries. Each product's final add is cut into blocks of 8 bits or
  less, and the carries out of the blocks are registered and added in the
  carry-save stage as one extra row. The block edges are staggered (8 and
  16, 7 and 15, 6 and 14, 4, 12 and 18) so that the carries of all four
  taps fit in one row, and the top edge stays at or below bit 19, so that
  the upper block read as signed plus the carries gives the product
  exactly. It costs 9 bits, and its least depth was 466 ps, 5 ps better
  than (a) and (b), for 15% more area.
* Booth digits registered in ``coef_q`` (c). The coefficient side loses the
  digit decoding, but the worst paths come from the taps, and the least
  depth rose to 483 ps, for 23% more area and 20 bits.

Both explicit multipliers came out no faster than the multiplier that
synthesis builds from ``coef * tap``, so neither was taken. Unresolved
products (d) break the bit rule as pairs. The merged tree would cut the
register bits to 185, but it puts about seven levels of full adders and the
Booth selection of 20 rows in stage 1, which is as deep as the multiplier
it replaces, and it was not written or synthesized.

The worst path of the whole design at 800 ps now runs from ``in_q[13]`` of
lane 1 into ``prod_q`` of lane 2. That ``in_q`` bit drives 29 pins in the
netlist (its own multiplier, ``hist_q`` and the multipliers of up to three
later lanes) at a slew of 143 ps. The path enters the Booth selection from
the tap, so each tap bit fans out to the rows of up to four products
across the lane band. Encoding the taps instead of the coefficients would
keep that fan-out inside each lane, but synthesis chooses the encoded
operand itself, and this was not tried.

Decision
--------

We take (a) and (b) with the split at bit 16 (commit 51a851a). A lane holds
225 register bits at TAPS = 4. The products are left to the synthesis at
800 ps and to threshold swaps on their measured failing cones.

Results
-------

The filter comparison bench passed at TAPS = 2, 3 and 4, and both of its
broken cases still failed for their own cause (the dropped rounding constant
with 5,295 mismatches at TAPS = 3, the late clip with 349 to 363 clip
mismatches and no data mismatch). A copy with the clamp sign inverted
failed with 2,328 mismatches, and one without the carry into bit 16 failed
with 5,313. The bench runs of ``design.json`` passed (16 of 16, 8 samples a
cycle, latency 5), and so did the 22 four-state runs with the SRAM watch.

Synthesis of the whole design at 800 ps:

==========================  ==============  ==============
Figure                      1.2 RTL         This RTL
==========================  ==============  ==============
Cells                       25,210          24,936
Registers                   5,492           5,324
Area                        9,470.5 um2     9,408.3 um2
Estimate at 800 ps          met, 4 ps       met, 11 ps
Latest path                 ``u_lms`` gain  lane 1 ``in_q``
                            product         to lane 2
                                            ``prod_q``
==========================  ==============  ==============

Placement of both netlists on 4 threads, with ideal clocks, timed at SS:

==========================  ==============  ==============
Figure                      1.2 RTL         This RTL
==========================  ==============  ==============
Worst slack before repair   +8.0 ps         -16.2 ps
                            (lane 5         (lane 7
                            ``prod_q``)     ``prod_q``)
Gates resized by repair     7,329           10,882
Worst slack, placed         +31.5 ps        +31.5 ps
SLVT share                  31.3%           33.7%
Placed cells                27,081          26,708
Slice registers placed      1,961           1,793
==========================  ==============  ==============

Both placements meet 800 ps, at the same worst slack, but the new netlist
starts further behind on the products and its repair took SLVT for 2.4
points more of the cells. The product RTL did not change, so this comes
from the way synthesis built the multipliers this time, and it is the figure
to watch on the way to the 28% of the final layout. The slice counts are 8
lanes of 225 and 246 bits, less the seven ``valid_q[4]`` registers that
only lane 0 reads.

Not run here: the layout beyond placement, equivalence, the mutants and
coverage of the sign-off, the floorplan check and global-route overflow on
a new layout, and the power split. The lane figures are synthesis estimates
of the lane alone, whose wires are shorter than in the lane band.
