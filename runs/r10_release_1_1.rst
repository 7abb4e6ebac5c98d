R10 Both versions from a clean checkout
=======================================

``make -k signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 6ad51cd,
with an empty build folder, on a machine of 15 cores. The run rebuilt 1.0
from synthesis to its views and ran its sign-off and own checks, then
synthesized the patched RTL, ran the ECO stage on the 1.0 database, wrote the
1.1 views and ran the 1.1 sign-off and own checks. It exited 0 after 53
minutes. CI ran on a second clone for the first 19 minutes of it, so the 1.0
part shared the machine.

=====================================  =========  ================
Part                                   Minutes    Ended
=====================================  =========  ================
1.0 synthesis, layout, GDS, views      1          06:28
1.0 sign-off                           10         06:39
1.0 own checks                         11         06:49
1.1 synthesis, ECO stage, GDS, views   1          06:50
1.1 sign-off                           20         07:10
1.1 own checks                         10         07:20
=====================================  =========  ================

Sign-off verdicts, with the figures of the 1.1 run:

::

    SIGNOFF PASS nukus_dpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  equiv        5 of 6 items passed, 706 s
            error registers: 102 of 5492 registers' next states are undecided: u_filter.g_lane[0].u_lane.prod_q[27], ...
    SIGNOFF OPEN nukus_dpc_sat (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
    figures: synth_cells=24488 die_area_um2=19015 cell_area_um2=4775 wire_length_um=2.4638e+05
             power_mw=43.614 period_ns=0.909 setup_slack_ns=0.032476 hold_slack_ns=0.011

The 1.0 figures equal those of runs R07 and R08. The ECO's ``frozen``
figures: 104 cells added, 9 removed, 0 resized, 0 moved, 489 nets rerouted.
Its goals (at most 150 cells added, none moved) passed.

Own checks on the 1.1 layout:

::

    PASS outline (utilization 0.595 before fill), lane_slices (1961 lane registers), and the five others
    FAIL lane_slices: 1 {u_filter.g_lane\[3\].u_lane.sat_q$_DFF_P_ outside lane 3}     (broken copy)
    PASS insertion_delay clk func SS: 200.6 ps ..., limit 350 ps, over 4985 sinks
    PASS skew clk func SS: 22.2 ps, limit 80 ps (and in shift mode)
    PASS clock_path_slew clk func SS: 48.1 ps, limit 60 ps, 0 of 5682 pins over (and at TT, FF and in shift mode)
    PASS slvt_share: 17.04 % (5315 of 31191 cells), limit 28 %
    PASS chain_cover: 5483 of 5483 scan flops in 16 chains; longest chain 361 flops
    PASS scan_shift 0..15: 128 bits out intact
    PASS xcheck: no control output unknown after reset (patched RTL)
    TAPS=2, 3, 4: BENCH PASS (filter comparison with the clip checked in every cycle)
    Verdict: EQUIVALENT (ECO netlist against the patched RTL; NOT-EQUIVALENT on the held flag)
    PASS pin edges: 345 of 345 on the notes' edge
    PASS agreement SS: view and sign-off port slacks within 25 ps, widest +20.0 ps at scan_out[13]
    PASS agreement FF: view and sign-off port slacks within 25 ps, widest +16.8 ps at scan_out[13]

Every broken input failed its check for the expected cause: for 1.1 a
``sat_q`` in the next lane's slice, an SRAM clocked from the port, a 20 ps
clock-path limit, a 29% SLVT share, a cut scan enable, a bypassed scan flop,
the clip qualified one edge late, a clear that wins over a clip on the take
edge, a held saturation flag, and a LEF with ``tx_valid`` on the east edge.
The 1.0 own checks and their broken inputs passed and failed as in run R07.

``runs/signoff.csv`` holds the figures that this run recorded for both
configurations. The ``--release`` runs on the same build are in the release
note of 1.1.

Not checked by this run: the paths into and out of the SRAMs and their power
are estimates from typical-only views, and DRC and LVS see the SRAMs as black
boxes. The ECO's incremental global route reports no overflow figure.
