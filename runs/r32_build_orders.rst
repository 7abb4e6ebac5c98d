R32 Release run of version 2.1, from two build orders
=====================================================

Version 2.1 sets both corners on every layout stage's command line, where
2.0 exported the fast corner to the clock tree stage and the later ones as
a target-specific variable, and stamps every stage by the content of the kit
files and settings that it reads (release note 2.1). R32 built commit
3b38e99 twice from clean checkouts, side by side on one machine of 15 cores,
each in a build folder of its own:

* Build A ran ``make place``, then ``make place LEVEL=nukus_dpc_compact``,
  then ``make -k signoff`` in the same folder, as a developer who starts
  with CI's targets would.
* Build B ran ``make -k signoff`` from an empty folder. It is the release
  run, and the release bars ran on its build.

Both ``make -k signoff`` runs ended with exit code 0 and passed at both
levels, with the same lines in both builds (B's are shown)::

    SIGNOFF PASS nukus_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nukus_dpc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... die_area_um2=19015 core_area_um2=17815 cell_area_um2=4582.8 wire_length_um=2.4451e+05 power_mw=32.669 period_ns=0.8 setup_slack_ns=0.02828 hold_slack_ns=0.005255 ...
    figures: ... die_area_um2=16157 core_area_um2=15067 cell_area_um2=4633.8 wire_length_um=2.4288e+05 power_mw=32.87 period_ns=0.8 setup_slack_ns=0.045033 hold_slack_ns=0.008982 ...

The sign-off's ``record`` check passed at both levels (19 of 19 items, in
the sign-off runs and the release bars), so the record of runs R25 and R30 in
``runs/signoff.csv`` stands unchanged and no ``--record`` run was needed.

Layouts
-------

The placed DEF, the final DEF, the final netlist and the GDS of each level
(``detail_place.def``, ``eco.def``, ``eco.v`` and ``nukus_dpc.gds`` in
``build/flow/`` for 1.3 and in ``build/compact/flow/`` for 2.0) are equal
between the two builds and to those of runs R25 and R30. The table gives the
first 12 hex digits of each file's SHA-256:

====================  ============  ============  ============  ============
File                  R25           R30           R32, A        R32, B
====================  ============  ============  ============  ============
1.3 placed DEF        bd4614bc6bd4  bd4614bc6bd4  bd4614bc6bd4  bd4614bc6bd4
1.3 final DEF         fe7d1ba4c3f7  fe7d1ba4c3f7  fe7d1ba4c3f7  fe7d1ba4c3f7
1.3 final netlist     c5b5acf5cad3  c5b5acf5cad3  c5b5acf5cad3  c5b5acf5cad3
1.3 GDS               7f3331c1e499  7f3331c1e499  7f3331c1e499  7f3331c1e499
2.0 placed DEF        n/a           5b20124fe57a  5b20124fe57a  5b20124fe57a
2.0 final DEF         n/a           8ddc4aeffcd6  8ddc4aeffcd6  8ddc4aeffcd6
2.0 final netlist     n/a           d9ff32c3c831  d9ff32c3c831  d9ff32c3c831
2.0 GDS               n/a           df3dfcdcb08d  df3dfcdcb08d  df3dfcdcb08d
====================  ============  ============  ============  ============

The GDS of R25 and R30 carry the dates of their writing in the library and
structure headers, so their files as written differ (their digests begin
4383a6574cb2 and 350c874b156f for 1.3, and 555cd25fc201 for the
derivative). The table gives every GDS digest as ``scripts/gds_digest``
takes it, with those dates set to zero. Since 2.1 the merge writes no dates,
so A's and B's files are also equal as written, and their digests as
written are those of the table.

Until 2.0, ``make place`` built the stages up to placement with the slow
corner alone, and CI's placed DEF of 1.3 began d2bf36554d28 (CI of commit
674636d). It is now R25's.

Release bars
------------

The release bars ran on build B against the record, each level in a folder
of its own, once that level's sign-off had ended::

    signoff run signoff/nukus_dpc.toml --release
    SIGNOFF PASS nukus_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/nukus_dpc_compact.toml --release
    SIGNOFF PASS nukus_dpc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At both levels the bars counted the design's own bench alone, as in R30:
96.7% of all mutants and 95.0% of the control mutants caught, survivors 19
and 99, and mutant 12 set aside by the sign-off's rule and redrawn.

Own checks
----------

Every own check of both levels passed in both builds and failed on its
broken input for the expected cause, and the checks of the RTL and bench
ran once at the end of each build and passed. The load check agreed within
20.5 ps at SS and 15.5 ps at FF on 1.3's views, and within 23.8 ps and
14.9 ps on the derivative's, against 25 ps. The overflow of the final
placement was 93 tracks for 1.3 and 92 for the derivative, the SLVT share
5.98% and 12.92%, and the mean ``clk`` arrival of 1.3 178.8 ps at SS and
112.2 ps at FF. Every figure is that of runs R25 and R30.

Time
----

The two builds ran side by side on the 15 cores, each layout stage on 8
threads and each sign-off on 8 jobs, and 1.3's release bars ran beside them
once 1.3's sign-off had ended in build B. Build A took 37 seconds for
synthesis and both placements and 96 minutes for ``make -k signoff``, and
build B 96 minutes in all. Alone, run R30 took 84 minutes. The release bars
took 19 minutes for 1.3, beside both builds, and 18 minutes for the
derivative, once both builds had ended.
