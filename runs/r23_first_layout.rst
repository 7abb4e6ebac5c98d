R23 First layout of the 1.3 RTL
===============================

The first run of the 1.3 RTL through the whole flow: the filter lane of
commit e1f23a6 (run R20), the LMS engine's two-cycle paths of commit
caa6a29 and their constraints, and synthesis with LVT alone (run R22). We
ran the flow at eight threads to the GDS, the whole sign-off in its own
folder, and every own check against that sign-off (commit b94a1b5 and the
check fixes that followed it).

Timing and size
---------------

====================  ==========  ===========  ==========  ==========
Stage                 Setup (ps)  Hold (ps)    Cells       SLVT
====================  ==========  ===========  ==========  ==========
Synthesis estimate    +10                      25,246
Placement             +36.6                    26,658      9.1%
Clock tree            +16.3       +5.9         28,760      8.4%
ECO stage (flow)      +27.7       +5.2         29,636      5.6%
Sign-off              +31.4       +1.4
====================  ==========  ===========  ==========  ==========

The layout timed at 800 ps with ``make period-probe`` on the sign-off's
parasitics has no failing endpoint. Of the 423 endpoints that failed in the
baseline (run R19), the worst are now the products (``prod_q``, +31.1 ps)
and the accumulators (``phase_acc_q``, +34.4 ps), whose read of an
accumulator through ``read_select_q`` stays a one-cycle path::

    mode func, slow corner, core period 800 ps, wires extracted, clocks propagated
    endpoints below 100 ps: 744; failing: 0; worst slack 31.1 ps; total negative slack 0.0 ps

The same layout timed at 909 ps has +140.1 ps, so it also serves the 1.1 GHz
grade.

The first tree of the new netlist read 177.6 ps by the tree's estimate, in
its allowance, and ``make mean-arrival`` read 179.2 ps at SS (-3.3 ps) and
109.9 ps at FF (-2.0 ps) against release 1.1.

Sign-off
--------

The sign-off failed on two checks::

    SIGNOFF FAIL nukus_dpc (not signed off): 27 passed; failed: mutants, record
    figures: ... cell_area_um2=4560.1 ... power_mw=32.564 period_ns=0.8 setup_slack_ns=0.031359 hold_slack_ns=0.001353

* ``mutants``: the bench build with the two-cycle checks did not build,
  because the checks named the engine through the design's hierarchy, and
  the mutant builds replace the design with a flat netlist. The checks now
  bind into ``dpc_lms`` on its own ports and gates, and a run of
  ``--only design,bench,mutants,coverage`` then passed, with survivor 99
  as in 1.2.
* ``record``: every figure that the speed grade moves, as expected before a
  ``--record`` run.

Overflow
--------

Every own check passed and failed on its broken input, but the final
placement's global route overflowed by 120 tracks against the limit of 115,
which ``make congestion-final`` measured and did not yet judge. All 101
markers were horizontal, in the lane band at x = 105 to 115 um, and the
nets through them were the products and the sample history leaving the
stage-1 columns for the carry-save logic, which now also adds the low sum
bits. The same measure on the layout of run R22 (the 1.2 RTL) read 130.

The placement is now routability driven as well, which spreads the logic
beside the product columns. On the same netlist the overflow fell to 93
tracks, with setup at the ECO stage +18.3 ps and hold +5.0 ps.
``make congestion-final`` now fails above 115 tracks.

Power split
-----------

================================  ======  ==========
Category                          Cells   Power (mW)
================================  ======  ==========
SRAM, Liberty                     5       4.308
SRAM, added by the analysis       5       15.000
Clock tree buffers                283     1.790
Clock gates                       77      0.056
Registers                         5,138   5.301
Combinational logic               21,457  5.807
Hold buffers                      2,681   0.303
Total                             29,646  32.564
================================  ======  ==========
