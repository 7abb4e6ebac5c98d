R24 and R25 Record and release runs of version 1.3
===================================================

R24
---

Commit 85e078e, with the routability-driven placement and the judged
overflow, on the development build: the flow at eight threads to
the GDS, then the whole sign-off with ``--record``, which wrote
``runs/signoff.csv`` (commit e47e627)::

    SIGNOFF PASS nukus_dpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=4582.8 ... power_mw=32.669 period_ns=0.8 setup_slack_ns=0.02828 hold_slack_ns=0.005255

``make period-probe`` on this layout, with the sign-off's SS parasitics, in
functional mode::

    core period 800 ps: endpoints below 200 ps: 1437; failing: 0; worst slack 23.6 ps
    core period 909 ps: endpoints below 200 ps: 738; failing: 0; worst slack 132.6 ps

The probe's timer reads 4.7 ps under the sign-off at 800 ps. Shift mode has
more than 500 ps at both periods.

R25
---

Commit e47e627 from a clean checkout, with ``build/`` a link to a scratch
folder, on a machine of 15 cores (``make -k signoff``, 47 minutes, exit 0).
Synthesis and layout gave the same final DEF as R24 (its digest begins
``fe7d1ba4c3f7``), and the sign-off the same figures::

    SIGNOFF PASS nukus_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_samples_per_cycle=8 bench_latency_cycles=5 bench_cycles=9179 synth_cells=25241 die_area_um2=19015
             core_area_um2=17815 cell_area_um2=4582.8 wire_length_um=2.4451e+05 power_mw=32.669 period_ns=0.8
             setup_slack_ns=0.02828 hold_slack_ns=0.005255 timed_endpoints=22194 exceptions=12 excepted_endpoints=3736
             max_delays_ns=0.8 multicycles=3

The sign-off's ``exceptions`` check listed the four multicycle lines as
needing the project's proof, which the assertions of
``tests/dpc_lms_multicycle_check.sv`` give in the sign-off's bench build and
in ``make multicycle-check``. Mutants: survivor 99 alone, as in 1.2.

``signoff run signoff/nukus_dpc.toml --release`` on the same build, in a
folder of its own, beside the own checks, in 20 minutes::

    SIGNOFF PASS nukus_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At the release the mutants count the design's own bench alone: 29 of 30
caught (96.7%) and 19 of 20 in control logic (95.0%). Mutant 12 was set
aside by the sign-off's rule for idle RAM pins and redrawn, and mutants 19
(the coefficient RAM's gate on the inverted clock) and 99 survived.

Every own check passed, and each broken input failed for its own cause:

::

    PASS insertion_delay clk func SS: 196.4 ps at u_seq.last_cause_q[2]$_SDFF_PP0_/CLK, limit 350 ps, over 4631 sinks
    PASS skew clk func SS: 25.3 ps (171.1 ps at u_tx_ram0.u_macro/clk to 196.4 ps), limit 80 ps
    PASS clock_path_slew clk func SS: 56.8 ps at sram_clock2582/Y, limit 60 ps, 0 of 5188 pins over
    PASS slvt_share: 5.98 % (1782 of 29811 cells), limit 28 %
    PASS chain_trace 0: 331 flops on clk, output inverted, limit 400
    PASS agreement SS: view and sign-off port slacks within 25 ps, widest +20.5 ps at scan_in[12]
    PASS agreement FF: view and sign-off port slacks within 25 ps, widest +15.5 ps at scan_out[14]
    PASS overflow: 93 tracks, limit 115
    PASS pin order: 347 pins in 1.1's order
    PASS mean arrival clk SS: 178.8 ps, release 1.1 182.5 ps, -3.7 ps apart, within the limit of 10 ps
    PASS mean arrival clk FF: 112.2 ps, release 1.1 111.9 ps, +0.3 ps apart, within the limit of 10 ps
    reset all from random start 6: BENCH PASS
    random seed 2 with the two-cycle checks: BENCH PASS
    ENGINE COUNT D=33 OFFSET=0 T=4 cycles 152 (bound 152, update waited 0)

CI (``.ci/run`` as root with an empty HOME) ran on a second clean clone of
e47e627 during the first 26 minutes: 24 passed, 0 failed.

Before and after
----------------

=========================  ================  ================
Figure                     R19 (1.2 layout)  R25 (1.3 layout)
=========================  ================  ================
Failing endpoints, 800 ps  423               0
Worst setup slack, 800 ps  -78.1 ps          +28.3 ps
Total negative slack       -14.5 ns          0
Power                      31.8 mW (909 ps)  32.7 mW (800 ps)
SLVT share                 19.7%             6.0%
=========================  ================  ================

The tree's first estimate of the mean arrival on this netlist read 195.8 ps,
and three tree levels (14 buffers) moved to SLVT took it to 179.6 ps. The
sign-off read 178.8 ps, 0.8 ps under the estimate, where R21 had read 7.0 ps
over it.
