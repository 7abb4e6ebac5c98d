R07 Release sign-off under the frozen outline
=============================================

``make -k signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit
db06fa3, with an empty build folder, after the limits fixed the outline as a
goal on the die area. The run rebuilt synthesis, every layout stage, the GDS,
the hand-off views and their read-back, ran the whole sign-off, and then every
own check with its broken input, the load check of the views among them. The
flow took about 10 minutes on 8 threads and the sign-off about 10.

::

    SIGNOFF PASS nukus_dpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: die_area_um2=19015 core_area_um2=17815 cell_area_um2=4763.7 wire_length_um=2.4458e+05
             power_mw=43.59 period_ns=0.909 setup_slack_ns=0.032495 hold_slack_ns=0.010854

Own checks on the same layout:

::

    PASS outline, lane_slices (and the five other floorplan checks)
    PASS insertion_delay clk func SS: 200.6 ps ..., limit 350 ps, over 4975 sinks
    PASS skew clk func SS: 22.2 ps (178.4 ps ... to 200.6 ps), limit 80 ps
    PASS clock_path_slew clk func SS: 48.1 ps at u_capture.dsum_q[7]$_DFF_P_/CLK, limit 60 ps, 0 of 5672 pins over
    PASS clock_path_slew ring_clk func SS: 40.1 ps ..., limit 60 ps, 0 of 722 pins over
    (the same at TT and FF, and in shift mode)
    PASS slvt_share: 17.08 % (5311 of 31096 cells), limit 28 %
    PASS chain_cover: 5470 of 5470 scan flops in 16 chains, 9 plain flops outside
    PASS scan_shift 0..15: 128 bits out intact
    PASS xcheck: no control output unknown after reset
    PASS pin edges: 345 of 345 on the notes' edge (west 129, east 129, south 67, north 20)
    PASS gds: top cell nukus_dpc, 168.885 x 112.590 um from (0, 0), LEF nukus_dpc 168.885 x 112.590 um
    PASS budgets SS: ... least room +181.2 ps at tx_valid (sign-off +164.2 ps)
    PASS agreement SS: view and sign-off port slacks within 25 ps, widest +20.1 ps at scan_out[13]
    PASS agreement FF: view and sign-off port slacks within 25 ps, widest +16.9 ps at scan_out[13]

Each broken input failed its check for the expected cause: a lane register
outside its slice, an SRAM clocked from the port, a 20 ps clock-path limit,
a 29% SLVT share, a cut scan enable, a bypassed scan flop, an open reset
synchronizer, a filter without rounding, and a LEF with ``tx_valid`` on the
east edge.

The layout is the one of run R06: the first global route left 128 tracks over
the adjusted capacity on 127 gcell edges, and 71 tracks stood when detailed
routing started. ``signoff run signoff/nukus_dpc.toml --release`` on the same
build passed; at a release the mutants count the design's own bench alone,
which caught 96.7% of all mutants and 95.0% of the control ones, with
survivors 11 and 99.

Not checked by this run: paths into and out of the SRAMs and their power are
estimates from typical-only views, and DRC and LVS see the SRAMs as black
boxes.
