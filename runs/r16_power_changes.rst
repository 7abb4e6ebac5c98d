R16 Power changes, one at a time
================================

Each change below has its cause in the baseline of run R15, and was judged
on a layout of its own, built from synthesis to GDS with the flow on 8
threads. Power, slack and clocks come from sign-off runs limited to
``power,slack,clocks,electrical``, each in a folder of its own; the clock
figures from ``make check-clock-tree``, the mean arrival from ``make
mean-arrival``, and the overflow from ``make congestion-final``.

SRAM clock gates
----------------

Cause: each SRAM's clock pin takes 2.959 mW at 1.1 GHz whether its chip
enable is high or not, 14.8 mW of the 43.0 mW (R15). Fix: a clock gate in
each SRAM wrapper, enabled by the chip enable (commit 5f81927), and a macro
clock step that hangs each gate on a branch of the register tree with a
clock buffer beside the macro (commit 94088ad). At the tree the five macro
pins arrived at 206 to 212 ps, against registers at 199 to 219 ps.

==================================  ============  ============
Figure                              R15           Gates
==================================  ============  ============
Power                               43.002 mW     31.697 mW
SRAM, Liberty                       15.467 mW     4.032 mW
Clock tree buffers, clock gates     1.750 mW      1.717 mW
Hold buffers                        4,598,        5,278,
                                    0.497 mW      0.511 mW
Setup at SS, hold at FF             +22.3 ps,     +22.3 ps,
                                    +11.5 ps      +11.1 ps
==================================  ============  ============

The macros now see 0.001 (coefficient RAM), 0.219 and 0.274 (feedback RAMs)
and 0.336 and 0.420 (transmit RAMs) clock edges a nanosecond, against 1.1
before. The enables come from registers, and the gates' enable paths had
520 ps of setup slack or more at SS. The tree placed another set of hold
buffers, 680 more than in R15.

Hold margin
-----------

Cause: ``make hold-probe`` on the R15 layout found 982 endpoints that had 5
to 10 ps of hold slack at FF without their hold buffers and were padded only
for the flow's margin of 10 ps, which comes on top of the constraints' 8 ps
of hold uncertainty. Fix: a margin of 4 ps (commit a40f626).

==================================  ============  ============
Figure                              Gates         Gates, 4 ps
==================================  ============  ============
Power                               31.697 mW     31.552 mW
Hold buffers                        5,278         3,764
Setup at SS, hold at FF             +22.3 ps,     +29.4 ps,
                                    +11.1 ps      +6.6 ps
Placed cells                        31,965        30,451
==================================  ============  ============

The clock check of this layout failed on the new buffers::

    FAIL clock_path_slew clk func SS: 87.4 ps at sram_clock2465/Y, limit 60 ps, 4 of 5536 pins over

The flow had chosen BUFx4 for both transmit RAMs, the size whose arrival came
nearest the registers', and its estimate at the tree already read 64 and 71
ps at their pins. The mean ``clk`` arrival was 190.8 ps at SS and 116.2 ps at
FF, 8.3 and 4.3 ps after the 1.1 figures.

SRAM buffer size
----------------

Fix: a trial whose macro pin reads over the tree's 50 ps at SS is refused,
and five sizes (BUFx5 to BUFx12f) are tried on every one of the 13 branches
(commit 1938573). At the tree the pins then read 25.6 to 44.1 ps, with the
feedback and coefficient RAMs at 209.6 to 210.7 ps and the transmit RAMs at
189.5 and 220.2 ps, against registers at 199.3 to 219.4 ps. The clock check
of the routed layout then read::

    PASS insertion_delay clk func SS: 223.1 ps at u_seq.void_count_q[1]$_SDFF_PP0_/CLK, limit 350 ps, over 4985 sinks
    PASS skew clk func SS: 47.2 ps (175.9 ps at u_tx_ram0.u_macro/clk to 223.1 ps), limit 80 ps
    FAIL clock_path_slew clk func SS: 66.0 ps at u_tx_ram1.u_gate.u_icg/CLK, limit 60 ps, 2 of 5536 pins over

Three gates hung on one level-3 branch, 24 to 51 um from its nearest pin. The
long wires slowed that branch, so its registers came 12 ps later than in
R15, and the gate at the far end saw 66 ps. The transmit RAM 0 pin, on a
level-2 branch, arrived 10 ps before the earliest register.

Tap buffers
-----------

Fix: each gate is fed by a tap buffer of its own (BUFx4 or BUFx8, inputs of
0.5 and 0.8 fF) placed at the branch's pin nearest the gate, so the branch
takes one light load where its wires already run. Every trial also reads the
latest register, and a choice that makes it more than 1 ps later is refused.
A first trial with BUFx12f taps (2.3 fF inputs), four of them on one branch,
made that branch's registers 10 ps later. The same layout showed that the
eight one-bit ``sat_q`` registers had no column in the slice script, so
placement left them free and the floorplan check failed on them; they now
stand with ``fin_q`` (commits a0aadee and 316efc0).

==================================  ============  ============
Figure                              Direct hang   Taps, final
==================================  ============  ============
Insertion delay at SS               223.1 ps      209.2 ps
Skew at SS                          47.2 ps       16.7 ps
Clock-path transition at SS         66.0 ps       57.2 ps
Mean ``clk`` arrival at SS, FF      192.7 ps,     191.3 ps,
                                    117.7 ps      115.3 ps
SRAM pins at the tree               189.5 to      208.8 to
                                    220.2 ps      216.8 ps
Registers at the tree               199.3 to      201.9 to
                                    219.4 ps      217.5 ps
==================================  ============  ============

The mean arrival of the direct hang, 10.2 ps after the 1.1 figure at SS,
failed ``make mean-arrival``. The taps column is the final layout, with the
``sat_q`` columns, whose sign-off is run R18.

Stage centres
-------------

One attempt was made at the overflow on the stage register walls of the
lane band, since the west third of the band was nearly empty. The stage
centres of the slice script moved from 0.38, 0.61, 0.78, 0.885 and 0.955 of
the core width to 0.24, 0.50, 0.70, 0.85 and 0.955, on the gated layout with
the 10 ps margin.

==================================  ============  ============
Figure                              Gates         Spread
==================================  ============  ============
First global route overflow         83 tracks     1,246 tracks
Overflow of the final placement     76 tracks     1,080 tracks
Setup at the flow's last stage      +12.0 ps      +23.0 ps
==================================  ============  ============

.. image:: r16_congestion_spread.png
   :width: 400
   :alt: Gcells over capacity at the first global route with the spread stage centres

The overflow gathered at the new stage-1 wall, at about half the core width,
which now stands above the channel between the transmit and feedback RAMs
where the capture and LMS logic route (the map). The spread layout was
dropped and the stage centres stay. No power was read on it.
