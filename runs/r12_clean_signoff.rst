R12 Both versions again from a clean checkout, with the overflow targets
========================================================================

``make -k signoff`` on a fresh clone of commit ec35355, with an empty build
folder, on a machine of 15 cores. Since R10 the commits had added the
overflow targets of both final layouts (``congestion-final``,
``sat-congestion-final`` and the broken case ``congestion-final-bad``) and
the kit check, and changed records and documents; no RTL, patch, constraint
or layout script of either version changed. The run rebuilt 1.0 from
synthesis to its views, ran its sign-off and own checks, then synthesized
the patched RTL, ran the ECO stage on the 1.0 database, wrote the 1.1 views
and ran the 1.1 sign-off and own checks. It exited 0 after 55 minutes 36
seconds. A trial of the equivalence check alone (run R13) ran on one core
beside it from its second minute on.

=====================================  =========  ================
Part                                   Minutes    Ended
=====================================  =========  ================
1.0 synthesis, layout, GDS, views      1.5        15:30
1.0 sign-off                           9          15:39
1.0 own checks                         11         15:50
1.1 synthesis, ECO stage, GDS, views   1          15:51
1.1 sign-off                           22         16:13
1.1 own checks                         11         16:24
=====================================  =========  ================

Sign-off verdicts:

::

    SIGNOFF PASS nukus_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    OPEN  equiv        5 of 6 items passed, 1327 s
            error registers: 102 of 5492 registers' next states are undecided: u_filter.g_lane[0].u_lane.prod_q[27], ...
    SIGNOFF OPEN nukus_dpc_sat (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults

The 102 undecided registers are the same as in R10 and R11. The last 1.1
check to end was ``equiv``, 1,327 s into the sign-off run, and most of the
1.1 sign-off's 22 minutes are its time.

Inputs against R10: the sign-off reports of both configurations list the
same SHA-256 for every input, the synthesis netlists and final DEFs among
them, but for the two GDS files. Read record by record, those GDS files are
equal but for the dates in their library and structure headers, which the
GDS writer sets at each run. So every figure of R10 stands, and R12 gives the
same ones:

* 1.0: setup +32.5 ps (func, SS), hold +10.9 ps (FF), 31,096 placed cells,
  4,764 um2, 43.6 mW, IR drop 1.51%.
* 1.1: setup +32.5 ps, hold +11.0 ps, 31,191 placed cells, 4,775 um2,
  43.6 mW, IR drop 1.51%; ``frozen``: 104 cells added, 9 removed, 0 resized,
  0 moved, 489 nets rerouted; both goals of the ECO passed.

Own checks, both layouts, the same results as R10 and R11:

::

    1.0  PASS floorplan (7 of 7), insertion delay 200.6 ps, skew 22.2 ps, clock-path transition 48.1 ps (SS)
    1.0  PASS slvt_share 17.08 %, chain_cover 5470 of 5470, scan_shift 0..15, xcheck, load check SS and FF
    1.0  MEASURED global route overflow: 122 tracks over the adjusted capacity in 99 congestion markers
    1.1  PASS floorplan (7 of 7, 1961 lane registers), insertion delay 200.6 ps, skew 22.2 ps, transition 48.1 ps
    1.1  PASS slvt_share 17.04 %, chain_cover 5483 of 5483 (longest 361), scan_shift 0..15, xcheck
    1.1  BENCH PASS filter comparison with the clip at TAPS = 2, 3, 4; every bench test from two random start states
    1.1  Verdict: EQUIVALENT (the ECO netlist against the patched RTL)
    1.1  PASS load check SS and FF (agreement within 25 ps, widest +20.0 ps SS, +16.8 ps FF)
    1.1  MEASURED global route overflow: 115 tracks over the adjusted capacity in 93 congestion markers

Every broken input failed its check for the expected cause. For 1.0: a lane
register in the next slice, an SRAM clocked from the port, a 20 ps
clock-path limit, a 29% SLVT share, a cut scan enable, a bypassed scan flop,
an open reset synchronizer (``xcheck``), a lane without its rounding constant,
a LEF with ``tx_valid`` on the east edge, and the new case of this series:
the global route of ``build/flow/cts.odb``, a layout without wires, ended
``ERROR the layout holds no routed wires``. For 1.1: a ``sat_q`` in the next
lane's slice, the same clock, SLVT and scan cases, the clip qualified one
edge late, a clear that wins over a clip on the take edge, a held saturation
flag (``NOT-EQUIVALENT``), and the moved ``tx_valid`` pin. The 1.1 x check
has no broken case of its own; its broken reset synchronizer is run on 1.0.

Not run: ``--record`` (``runs/signoff.csv`` keeps R10's figures, which R12
repeats) and ``--release`` (R10's release runs on the same inputs stand).
