R17 and R18 Release runs of version 1.2
========================================

Both runs built 1.2 from a clean checkout, with ``build/`` a link to a
scratch folder, on a machine of 15 cores: synthesis, every layout stage, the
GDS, the hand-off views and their read-back, the whole sign-off, and then
every own check with its broken input (``make -k signoff``). The sign-off
record had been written before, by a ``--record`` run on a trial build of
the same commit's flow, so that ``record`` compares.

R17
---

Commit fb76ee3. The sign-off passed, with the power goal met::

    SIGNOFF PASS nukus_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=4670.6 wire_length_um=2.4538e+05 power_mw=31.828 period_ns=0.909 setup_slack_ns=0.030895 hold_slack_ns=0.006223

Every own check passed and failed on its broken input, except the broken
case of the equivalence proof, whose recipe ran the proof's several lines
inside one shell line and stopped before the proof::

    /bin/bash: -c: line 2: syntax error: unexpected end of file
    make: *** [Makefile:433: equiv-bad] Error 2

Commit 11d4f54 runs the proof through make, where it reads ``Verdict:
NOT-EQUIVALENT`` on the held flag. The run took 41 minutes, with CI on a
second clone for its first 18. ``signoff run
signoff/nukus_dpc.toml --release`` on the same build, with its own output
folder, passed in 17 minutes::

    SIGNOFF PASS nukus_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At the release the mutants count the design's own bench alone: 29 of 30
caught (96.7%) and 19 of 20 in control logic (95.0%). The sign-off set
mutant 12 aside by its rule for idle RAM pins and redrew it; mutants 20 and
99 survived.

R18
---

Commit 11d4f54, the release run. Synthesis and layout gave the same netlist
and layout as in R17, and the sign-off the same figures::

    SIGNOFF PASS nukus_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_samples_per_cycle=8 bench_latency_cycles=5 bench_cycles=8734 synth_cells=24757 die_area_um2=19015
             core_area_um2=17815 cell_area_um2=4670.6 wire_length_um=2.4538e+05 power_mw=31.828 period_ns=0.909
             setup_slack_ns=0.030895 hold_slack_ns=0.006223 timed_endpoints=23612 exceptions=8 excepted_endpoints=2420

``signoff run signoff/nukus_dpc.toml --release`` on the same build, in a
folder of its own, passed in 19 minutes::

    SIGNOFF PASS nukus_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the same mutant counts as in R17: 96.7% of all (mutant 12 set aside
and redrawn), 95.0% in control logic, survivors 20 and 99.

Every own check passed, and each broken input failed for its own cause:

::

    PASS lane_slices (and the six other floorplan checks)
    FAIL lane_slices: 1 {u_filter.g_lane\[3\].u_lane.in_q\[0\]$_SDFF_PP0_ outside lane 3}
    FAIL lane_slices: 1 {u_filter.g_lane\[3\].u_lane.sat_q$_DFF_P_ outside lane 3}
    PASS insertion_delay clk func SS: 209.2 ps at u_ring.cmd_word_q[244]$_DFF_P_/CLK, limit 350 ps, over 4985 sinks
    PASS skew clk func SS: 16.7 ps (192.5 ps at u_lms.s_acc_q[1]$_DFF_P_/CLK to 209.2 ps), limit 80 ps
    PASS clock_path_slew clk func SS: 57.2 ps at sram_clock2666/Y, limit 60 ps, 0 of 5652 pins over
    (the same in shift mode, and every corner and the ring clock within 60 ps)
    PASS slvt_share: 19.72 % (5887 of 29853 cells), limit 28 %
    PASS chain_cover: 5483 of 5483 scan flops in 16 chains, 9 plain flops outside
    PASS xcheck: 1831 core and 414 ring cycles checked, no control output unknown
    TAPS=2, 3 and 4: BENCH PASS (filter comparison); the late clip failed with 349, 356 and 363 clip mismatches
    Verdict: NOT-EQUIVALENT (the held saturation flag under the equivalence proof)
    PASS agreement SS: view and sign-off port slacks within 25 ps, widest +24.4 ps at tx_data[58]
    PASS agreement FF: view and sign-off port slacks within 25 ps, widest +16.9 ps at scan_out[15]
    MEASURED global route overflow: 82 tracks over the adjusted capacity in 73 congestion markers
    PASS pin shapes: every layer and rectangle where 1.1 has it (258 on M4, 87 on M5, 61 on M9)
    FAIL pin tx_valid: shapes differ, hand-off has M4 RECT 0 109.776 0.084 109.8, 1.1 has M4 RECT 0 109.968 0.084 109.992
    PASS mean arrival clk SS: 191.3 ps, release 1.1 182.5 ps, +8.8 ps apart, within the limit of 10 ps
    PASS mean arrival clk FF: 115.3 ps, release 1.1 111.9 ps, +3.4 ps apart, within the limit of 10 ps
    FAIL mean arrival clk SS: 191.3 ps, release 1.1 207.5 ps, -16.2 ps apart, over the limit of 10 ps

The power split (``make power-split``):

================================  ======  ==========  ======
Category                          Cells   Power (mW)  Share
================================  ======  ==========  ======
SRAM, Liberty                     5       4.032       12.7%
SRAM, added by the analysis       5       15.000      47.1%
Clock tree buffers                341     1.955       6.1%
Clock gates                       78      0.051       0.2%
Registers                         5,492   5.157       16.2%
Combinational logic               20,839  5.316       16.7%
Hold buffers                      3,103   0.317       1.0%
Total                             29,863  31.828      100%
================================  ======  ==========  ======

The first global route read 117 tracks over the adjusted capacity and 57 when
detailed routing started; the final placement, routed again, reads 82. The
release's limit compares the final placement, as 1.1's 115 tracks did.

The run took 42 minutes: about one for synthesis, layout, GDS and views, 26
for the sign-off and 15 for the own checks. Not checked here: the SRAMs' power and
timing beyond their typical-only views, and the SRAMs' layout in DRC and
LVS.
