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

Version 1.1 is not signed off. ``make -k signoff SIGNOFF_FLAGS=--record`` on a
clean checkout of commit 6ad51cd (run R10) gave:

::

    SIGNOFF PASS nukus_dpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN nukus_dpc_sat (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

The release bars on the same build, where nothing may be open:

::

    signoff run signoff/nukus_dpc.toml --release
    SIGNOFF PASS nukus_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/nukus_dpc_sat.toml --release
    SIGNOFF FAIL nukus_dpc_sat (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults

``make -k signoff`` on a clean checkout of commit ec35355 (run R12, without
``--record``) read the same inputs and ended with the same verdicts, at 29
passed for each configuration.

The one open item is the sign-off's equivalence of the ECO netlist with the
synthesis of the patched RTL, which leaves 102 product registers undecided
(17 bits of each of the six products fed over the history wrap from lanes 5
to 7). The check's solver stops at its ten-minute time-out with these points open
(R10 to R12). Given four hours (run R13) it ended by itself after an hour,
proved 42 of the points and left 60 open at its conflict limit, so a longer
time-out does not close the item. The item stands in ``signoff/pending`` with its reason, a limit of
the command.
Every other release bar of 1.1 passes, the mutants among them. The project's own
equivalence check proves the ECO netlist equal to the patched RTL in its
place (``make sat-equiv``), and the sign-off's ``rtl`` check passes. Every
own check passed on both layouts, and the load check passed on the 1.1 views
at SS and FF.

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
Figure                                     1.0 (R07)           1.1 (R10)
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
``scripts/def_changes.py``: 104 cells added (13 registers, 40 gates and 51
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

Misses and estimates
--------------------

* The sign-off's ``equiv`` item above, open as a limit of the command.
* Four single-bit faults of the new logic pass every test, and one request
  order cannot be reached from the ports, because of the frozen RTL's timing
  (README, open points).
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
