R14 Version 1.1 signed off against the incremental synthesis of the patched RTL
===============================================================================

What the question was
---------------------

From R09 to R13 the sign-off's ``equiv`` check of 1.1 left the same product
registers of lanes 0 to 2 undecided (102 at its default time-outs, 60 given
four hours in R13). Those registers hold the six products whose sample comes
over the history wrap from lanes 5 to 7. The ECO netlist keeps the released
1.0 multipliers, but the check's reference, the full synthesis of the
patched RTL, gives these six multipliers another form even when it is built
like the released netlist (``tools/README.rst``). So the check had to prove
two differently built 12 x 10 multipliers equal, and its solver did not.
The difference lay in the reference, not in the layout.

What changed (commits 4a6f238 to 76abe62)
-----------------------------------------

* ``scripts/eco_patch.py`` takes ``--verilog``: the patch that it computes
  for the ECO stage is also applied, as text, to the released synthesis
  netlist. Every cell outside the change keeps its released form, and the
  13 new registers, the one changed register input and their cones come from
  the full synthesis of the patched RTL. The dead 1.0 cone of
  ``u_ring.read_q[3]`` goes, as it does in the layout. The script reads the
  file back and checks, by simulation from a third set of random values,
  that every register, clock gate and macro input has the function that it
  has in the full synthesis. That is the incremental synthesis of the
  patched RTL. The edits for the ECO stage are byte for byte those of R12,
  so the 1.1 layout is unchanged.
* ``files.synth`` of ``signoff/nukus_dpc_sat.toml`` is that netlist
  (``build/sat/flow/synth_incremental/nukus_dpc.v``, rule in
  ``eco/saturation.mk``). The sign-off's ``rtl`` check still compares the
  ECO netlist with the patched RTL, ``gatesim`` runs the bench on both
  netlists, and ``make sat-equiv`` still proves the ECO netlist equal to the
  patched RTL with the equivalence checker.
* ``make sat-synth-incremental-bad`` holds the saturation flag in a copy of
  the incremental netlist (``tests/cases/flag_held.py``, which now also
  finds the plain flop of a synthesis netlist). The read-back check must fail
  there, naming ``u_ring.saturated_q``. It runs in ``make signoff`` and in CI.
* The pending row ``nukus_dpc_sat:equiv:registers`` is removed, since
  nothing fails under it.

Trial on R12's build
--------------------

Before the change was committed, the incremental netlist was made from R12's
build, and the sign-off ran on a copy of the configuration outside the
repository with only ``files.synth`` and the build paths changed:

::

    signoff run <trial copy> -j 4 --only equiv,size
    PASS  size         2 of 2 items passed, 12 s
    PASS  equiv        6 of 6 items passed, 16 s
    signoff run <trial copy> -j 4 --only gatesim
    PASS  gatesim      24 of 24 items passed, 463 s

What was run
------------

``make -k signoff`` on a fresh clone of commit 76abe62, with an empty build
folder, on a machine of 15 cores. CI (``.ci/run`` with an empty HOME) ran on
a second clone of the same commit beside it for its first 18 minutes. It
exited 0 after 51 minutes 40 seconds.

=====================================  =========  ================
Part                                   Minutes    Ended
=====================================  =========  ================
1.0 synthesis, layout, GDS, views      1          19:17
1.0 sign-off                           10         19:27
1.0 own checks                         10         19:37
1.1 syntheses, ECO stage, GDS, views   0.5        19:38
1.1 sign-off                           19         19:57
1.1 own checks                         11         20:08
=====================================  =========  ================

Sign-off verdicts:

::

    SIGNOFF PASS nukus_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  equiv        6 of 6 items passed, 472 s
    SIGNOFF PASS nukus_dpc_sat: 30 passed; not applicable: antenna, rebuilt, levels, faults

In the 1.1 run ``equiv`` ended 472 s in; the last check to end was ``ir``,
at 1,117 s. The ``rtl`` check notes, as in R12, that 699 of 17,315 compare
points (bits of the products) rest on random cycles rather than a proof (699
of 17,276 in the 1.0 run); ``make sat-equiv`` gave ``Verdict: EQUIVALENT`` for the ECO
netlist against the patched RTL.

Inputs and figures against R12: the 1.0 sign-off read the same SHA-256 for
every input but its GDS (header dates), and gave the same figures. The 1.1
sign-off read the same inputs but the GDS and its new reference, and its
figures differ only in the reference's size: ``synth_cells`` 24,279 and
``logic_cells`` 24,262, against 24,488 and 24,471 for the full synthesis.

* 1.0: setup +32.5 ps (func, SS), hold +10.9 ps (FF), 31,096 placed cells,
  4,764 um2, 43.6 mW, IR drop 1.51%.
* 1.1: setup +32.5 ps, hold +11.0 ps, 31,191 placed cells, 4,775 um2,
  43.6 mW, IR drop 1.51%; ``frozen``: 104 cells added, 9 removed, 0 resized,
  0 moved, 489 nets rerouted; both goals of the ECO passed.
* What the ECO changed, from ``scripts/def_changes.py`` on the two final
  DEFs: 104 cells added, 9 removed, none changed, 115 fill cells taken out
  and 89 put back, other wires on 489 nets, on M1 to M7 (867, 4,418, 3,412,
  1,651, 966, 393 and 89 segments).

Own checks, both layouts, the same results as R12:

::

    1.0  PASS floorplan (7 of 7), insertion delay 200.6 ps, skew 22.2 ps, clock-path transition 48.1 ps (SS)
    1.0  PASS slvt_share 17.08 %, chain_cover 5470 of 5470, scan_shift 0..15, xcheck, load check SS and FF
    1.0  MEASURED global route overflow: 122 tracks over the adjusted capacity in 99 congestion markers
    1.1  PASS read-back of the incremental synthesis: 24284 cells, 0 mismatches
    1.1  PASS floorplan (7 of 7), insertion delay 200.6 ps, skew 22.2 ps, transition 48.1 ps
    1.1  PASS slvt_share 17.04 %, chain_cover 5483 of 5483, scan_shift 0..15, xcheck
    1.1  Verdict: EQUIVALENT (the ECO netlist against the patched RTL)
    1.1  PASS load check SS and FF (agreement within 25 ps, widest +20.0 ps SS, +16.8 ps FF)
    1.1  MEASURED global route overflow: 115 tracks over the adjusted capacity in 93 congestion markers

Every broken input failed its check for the expected cause, the same cases
as R12, and the new one: the incremental netlist with the saturation flag
held failed its read-back check with ``mismatch:
u_ring.saturated_q$_SDFFE_PP0P_/D``.

CI on the second clone: 22 passed, 0 failed, in 17 min 45 s.

Release bars
------------

On the same build, each configuration with ``--release`` and its own
output folder, the two side by side with seven cores each:

::

    signoff run signoff/nukus_dpc.toml --release
    SIGNOFF PASS nukus_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/nukus_dpc_sat.toml --release
    SIGNOFF PASS nukus_dpc_sat: 30 passed; not applicable: antenna, rebuilt, levels, faults

The 1.0 release run took 9 min 21 s and the 1.1 one 17 min 34 s. In both,
mutant 99 survives as in every release since 1.0, and mutant 12 of 1.1 (11
of 1.0), which only the bench build with the SRAM watch catches, survives
the design's own bench, which is what binds at a release.

A third run, ``signoff run signoff/nukus_dpc_sat.toml --record`` on the same
build (23 min 25 s, beside the release runs), wrote the 1.1 figures to
``runs/signoff.csv``. Of its 16 figures only ``synth_cells`` changed, from
24,488 to 24,279, the size of the new reference; it ended ``SIGNOFF PASS
nukus_dpc_sat: 29 passed; not applicable: ..., record``, since a recording run
compares nothing. The 1.0 rows stand from R10, whose figures R14 repeats.

What it decided
---------------

* Version 1.1 is signed off: ``SIGNOFF PASS nukus_dpc_sat`` from a clean
  checkout, with every own check passing on both layouts and the load check
  passing on the 1.1 views at SS and FF.
* The item that stood in the pending list since R09 as a limit of the
  command is closed. The command was right to fail it: its reference held
  multipliers that the layout does not have.
* The full synthesis of the patched RTL stays in the build. It gives the
  cones of the change, and its stages guide ``make sat-equiv``. No check now
  compares it with the ECO netlist; its six rebuilt multipliers appear in no
  layout.
