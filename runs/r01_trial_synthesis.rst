R01 Trial synthesis and the choice of TAPS
==========================================

Synthesis of the whole block at SS with the locked 909 ps clock, the
registers kept under their RTL names and no flop without a scan twin. The
counts below were taken while the control units were still changing, so they
are counts of the trial netlists, not of the frozen design.

=====  ========  ==========  ===========================================
TAPS   Cells     Registers   Netlist
=====  ========  ==========  ===========================================
2      16,149    3,938       trial RTL, first complete version
3      20,349    4,634       trial RTL, first complete version
4      24,244    5,479       trial RTL, second version
=====  ========  ==========  ===========================================

Synthesis met 909 ps at every count by its own layout estimate (3 ps to
spare at TAPS = 4). The worst path ran from the LMS gain register into the
gain product.

Decision. The plan asked for the TAPS that comes nearest 50,000 placed cells.
No value reaches it: TAPS = 4 gives about 26,000 cells at placement and
33,000 after the clock tree, hold repair and fill (R02, R03). The filter alone
is about 12,300 cells at TAPS = 4, against the plan's 13,000 to 20,000 for
TAPS = 3. We build with TAPS = 4 and correct the planned size to the measured
one. Nothing was added to reach the planned size, and nothing was cut.
