R38 Release run of commit 7cf48f2, stopped at 1.3's drc
=======================================================

``make -k signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
7cf48f2, the grid of run record R37 with the 0.216 um M5 straps, on a
machine of 15 cores with CI running beside it. 1.3's layout was byte for
byte the development build's (final DEF 7f9bc210359c). Its sign-off had
passed 22 checks, among them slack, clocks, lvs, equiv, bench and power,
when the drc failed::

    FAIL  drc          3 of 4 items passed, 3275 s
            fail rule/M4.W.3: 648 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (83.19, 86.67) in nukus_dpc, (83.31, 86.67) in nukus_dpc, (83.38, 86.94) in nukus_dpc and 645 more; stock blocks have none

The run was stopped there, before the derivative's sign-off.

Cause
-----

Every marker lies on a row-end pair (x = 20 to 25, 40 to 45, 80 to 85 and
130 to 135 um). The pairs stayed 0.12 um wide, and the grid builder's second
pass joined them to the rails with stacks whose V4 via it found by name,
``VIA45_1_2_58_58``. With the core's straps at 0.216 um, the core's own
stacks take a via of another rule, so that name was first made by the SRAM
grid, over the macros' M4 supply stripes, with an M4 pad of 0.120 x 0.096
um. On a rail the pad stands alone, 0.096 um tall, four times M4's least
width. In 2.2 the core's stacks had made the via first, with a pad of
0.104 x 0.024 um, and the pairs took that one.

Fix
---

Commit f3c3e53 draws the pairs as wide as the core's straps
(``strap_width``), so they take the core's stack. The placements up to the
pairs stay as they were, and the layouts change from the tree stage on. On
the development build both levels then passed ``signoff run --only
drc,power,ir`` on the same windows (drc 3 of 3 items), with a drop of
1.088% and 1.161% and an own overflow of 81 and 92 tracks. Run R39 is the
release run of that commit.

Not run
-------

The checks of 1.3 that had not ended (among them ir, gatesim and mutants),
the derivative's sign-off, the own checks and the views' load check.
