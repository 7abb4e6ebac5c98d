Nukus-DPC 1.1
=============

Version 1.1 of ``nukus_dpc`` is version 1.0 with a sticky saturation flag.
``STATUS.SATURATED`` is set when a clamped sample leaves on ``dac_data`` with
``dac_valid`` high, and firmware clears it with ``CTRL.SAT_CLEAR``, which
rides in the next configuration bundle. The specification and the interface
document describe the flag, its clear and every case where they meet other
requests. Ports, the other registers, latency, throughput and the datapath
values are those of 1.0.

The change is a functional ECO on the routed, filled and repaired 1.0
database. The 1.0 RTL, constraints and flow scripts are unchanged, and
``make`` still rebuilds 1.0 exactly. The RTL and bench changes are the patches
``eco/saturation_rtl.patch`` and ``eco/saturation_bench.patch``.

Status
------

Version 1.1 is signed off. ``make -k signoff`` on a clean checkout of commit
76abe62 (run R14) gave:

::

    SIGNOFF PASS nukus_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nukus_dpc_sat: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars on the same build, where nothing may be open:

::

    signoff run signoff/nukus_dpc.toml --release
    SIGNOFF PASS nukus_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/nukus_dpc_sat.toml --release
    SIGNOFF PASS nukus_dpc_sat: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed on both layouts, and the load check passed on the 1.1
views at SS and FF.

The sign-off's reference for the equivalence of the ECO netlist is the
incremental synthesis of the patched RTL: the released synthesis netlist
with the same functional patch applied as the layout gets, so that every cell
outside the change keeps its released form (``make sat-synth-incremental``).
The patch script reads that netlist back and checks every register input
against the full synthesis of the patched RTL, which gives the change's
cones. Runs R10 to R13 took the full synthesis as the reference. It gives six
multipliers that the change does not touch (the products fed over the
history wrap from lanes 5 to 7) another form than the released ones, which
the ECO keeps, and the check left 102 of their product registers undecided
at its time-out, and 60 at its conflict limit given four hours (R13). Those
runs ended ``SIGNOFF OPEN`` with the item in the pending list. The
sign-off's ``rtl`` check compares the ECO netlist with the patched RTL in
every run, and ``make sat-equiv`` proves them equal with the equivalence
checker.

Views
-----

``make handoff`` writes the 1.1 views under ``build/sat/handoff/`` from the ECO
database: GDS, LEF, netlist, constraints by mode, Liberty at SS and FF and
SPEF, as the integration notes list them. The pins, the outline and the
supplies are those of 1.0, so a top built for 1.0 takes the 1.1 views in
place. ``make handoff-1.0`` writes the 1.0 views under ``build/handoff/``.

Figures
-------

=========================================  ==================  ==================
Figure                                     1.0 (R07)           1.1 (R10, R14)
=========================================  ==================  ==================
Setup slack, worst mode and corner         +32.5 ps            +32.5 ps
Hold slack, worst mode and corner          +10.9 ps            +11.0 ps
``clk`` insertion delay and skew at SS     200.6 and 22.2 ps   200.6 and 22.2 ps
Clock-path transition at SS                48.1 ps             48.1 ps
Static IR drop                             1.51%               1.51%
Power at the sustained workload            43.6 mW             43.6 mW
Placed cells, cell area                    31,096, 4,764 um2   31,191, 4,775 um2
SLVT share                                 17.1%               17.0%
Longest scan chain                         355 flops           361 flops
=========================================  ==================  ==================

What the ECO changed, from the sign-off's ``frozen`` check and
``scripts/def_changes.py`` (runs R10 and R14, the same figures): 104 cells added (13 registers, 40 gates and 51
hold buffers), 9 dead gates removed, no 1.0 cell moved or resized, 489 nets
rerouted, wiring changed on M1 to M7. The ECO's own goals are at most 150
cells added and no 1.0 cell moved.

Time
----

On a machine of 15 cores, run R10 took 53 minutes in all. Version 1.0 took
22 of them: under a minute for synthesis, layout, GDS and views, 10 for its
sign-off and 11 for its own checks. Version 1.1 took 31: under a minute for
its two syntheses, the ECO stage, GDS and views, 20 for its sign-off and 10
for its own checks. CI ran on a second clone during the first 19 minutes.

Run R12, on the same machine of 15 cores, took 56 minutes in all. Version
1.0 took 21.5 of them: 1.5 for synthesis, layout, GDS and views, 9 for its
sign-off and 11 for its own checks. Version 1.1 took 34: 1 for its two
syntheses, the ECO stage, GDS and views, 22 for its sign-off and 11 for its
own checks. Most of the 1.1 sign-off's time is the ``equiv`` check, which
ends only when its solver reaches its time-out; a trial of that check alone
ran on one core beside it.

Run R14, on the same machine of 15 cores, with the incremental synthesis as
the 1.1 reference, took 52 minutes in all, while CI ran on a second clone
for the first 18. Version 1.0 took 21 of them: 1 for synthesis, layout, GDS
and views, 10 for its sign-off and 10 for its own checks. Version 1.1 took
30.5: half a minute for its two syntheses, the incremental synthesis, the
ECO stage, GDS and views, 19 for its sign-off and 11 for its own checks. The
``equiv`` check of 1.1 now ends 472 s into the sign-off, and the last check
to end is ``ir``, at 1,117 s.

Misses and estimates
--------------------

* No sign-off check compares the full synthesis of the patched RTL with the
  ECO netlist; it appears in no layout. In the ``rtl`` check, 699 of 17,315
  compare points, bits of the products, rest on random cycles rather than a
  proof (run R14), as 699 of 17,276 do for 1.0; ``make sat-equiv`` proves
  them.
* Four single-bit faults of the new logic pass every test, and one request
  order cannot be reached from the ports, because of the frozen RTL's timing
  (release note 1.3, section Misses and estimates).
* Of the hold buffers, most pad 1.0 registers whose clock leaf was routed
  again to reach a new register.
* A fresh global route of the final 1.1 placement overflows by 115 tracks
  over the adjusted capacity, against 122 for 1.0 (run R11); the limit is
  none, and the detailed router left both without a violation.
* The open points of 1.0 stand: the global route overflow on the lane band,
  mutant 99, SRAM figures from typical-only views, the SRAMs as black boxes
  in DRC and LVS, and the planned 50,000 cells not reached at TAPS = 4.

Rebuilding
----------

From a clean checkout, with the tools that ``tools/README.rst`` lists and the
``signoff`` command installed, and ``build/`` a link to a scratch folder:

::

    make -k signoff                                  # 1.0, then the 1.1 ECO, both sign-offs and own checks
    signoff run signoff/nukus_dpc_sat.toml --release
    make handoff                                     # the 1.1 views alone
