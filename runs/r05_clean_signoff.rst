R05 Clean checkout to sign-off
==============================

``make -k signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit
395475d, with an empty build folder: synthesis, every layout stage, the ECO
stage (nothing failed, so it passed the layout on), the GDS merge, the
hand-off views and their read-back, the whole sign-off, and every own check
with its broken input. The flow took about 10 minutes on 8 threads and the
sign-off about 9.

::

    SIGNOFF PASS nukus_dpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_samples_per_cycle=8 bench_latency_cycles=5 synth_cells=24239
             core_area_um2=17815 cell_area_um2=4832.3 power_mw=44.745
             setup_slack_ns=0.033549 hold_slack_ns=0.010043

Own checks on the same layout:

::

    PASS insertion_delay clk func SS: 214.3 ps ..., limit 350 ps, over 4975 sinks
    PASS skew clk func SS: 36.0 ps (178.3 ps ... to 214.3 ps), limit 80 ps
    PASS insertion_delay clk shift SS: 214.3 ps ..., limit 350 ps, over 4975 sinks
    PASS skew clk shift SS: 36.0 ps ..., limit 80 ps
    PASS slvt_share: 22.61 % (7166 of 31687 cells), limit 28 %
    PASS chain_cover: 5470 of 5470 scan flops in 16 chains, 9 plain flops outside
    PASS scan_shift 0..15: 128 bits out intact
    PASS lane_slices (and the six other floorplan checks)
    PASS xcheck: no control output unknown after reset
    PASS lib SS, PASS lib FF: the hand-off Liberty and LEF load with 345 pins

Each broken input failed its check as it should (a lane register outside its
slice, an SRAM clocked from the port, a 20 ps clock-path slew limit, a 29%
SLVT share, a cut scan enable, a bypassed scan flop, an open reset
synchronizer, a filter without rounding).

Not checked by this run: the clock-path slew at the final layout against an
SDC limit, because the SDC sets none; the figures of paths through the SRAMs
are estimates, because their views are typical only. The mutant survivors
11, 28 and 99 of this run were answered afterwards: a bench test now catches
28 (commit fe9a73d, and a sign-off run of the function checks with
``--record`` on the same layout shows it caught), while 11 and 99 cannot be
seen at the ports within the specification and are listed in the README.
