Nukus-DPC 2.1
=============

Version 2.1 changes no design, limit, bench, constraint, floorplan, grid,
clock tree setting or sign-off configuration. Release 1.3 (``nukus_dpc``)
and the compact derivative of 2.0 (``nukus_dpc_compact``) keep their
layouts, byte for byte those of runs R25 and R30. The release makes the
build independent of the target that starts it, shortens the README, traces
the rise of 1.3's static drop and shortens CI.

Changes
-------

* Build: every layout stage reads both corners, the slow one for setup and
  the fast one for hold, whatever target starts make. The corners are set on
  each stage's command line and are no longer exported, so no target passes
  other values on to its prerequisites. Until 2.0 the fast corner was
  exported to the clock tree stage and the later ones, and make passed it on
  to the earlier stages only when a later target built them (release note
  2.0, section Still open). ``make place``, as CI runs it, now builds the
  placement that ``make signoff`` builds.
* Stamps: each stage's stamp covers the content of the kit files that it
  reads (both corners' libraries, the LEFs, the RC settings and extraction
  rules), the level's settings, ``TAPS``, the thread count and the layout
  command, and synthesis's stamp its libraries, LEFs and thread count. The
  GDS merge is stamped by content too, and writes its headers without
  dates, so that a rebuild gives the same GDS.
* CI: the bench under the sign-off command, most of CI's time, runs on 15
  jobs beside the other steps, and each step's log and time are printed at
  the end.
* README: the design, one picture, one table of targets against the figures
  of 1.3 and 2.0, the releases, what stays open and how to build. The
  sections by version, their tables and the open points in full moved to
  the release notes.
* Static drop: run record R31 traces the rise from 1.2 to 1.3 to the clock
  root buffer, SLVT since 1.3, at the end of a rail stub fed from one side.
  The grid's M5 straps leave such stubs at every channel row end beside an
  SRAM halo. The fix, a strap pair at those ends, was not run and stays
  open.

Status
------

Version 2.1 is signed off at both levels. ``make -k signoff`` on a clean
checkout of commit 3b38e99 (run R32) built both levels from one synthesis
and gave::

    SIGNOFF PASS nukus_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nukus_dpc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal the record of runs R25 and R30, which stands unchanged.
The release bars of both levels then passed on the same build, with 96.7%
of all mutants and 95.0% of the control mutants caught by the design's own
bench, survivors 19 and 99, and mutant 12 set aside and redrawn. Every own
check passed at both levels and failed on its broken input, and the load
check passed at SS and FF on the views of both levels (run record R32).
The commits after 3b38e99 change documents, add ``scripts/gds_digest`` and
mend the total on CI's summary line, and build nothing differently.

Build orders
------------

Run R32 built the release commit twice. Build A ran ``make place`` for
both levels and then ``make -k signoff`` in the same folder. Build B ran
``make -k signoff`` from an empty folder. The placed DEF, final DEF, final
netlist and GDS of both levels are equal between the two builds and to
those of runs R25 and R30, byte for byte, where the GDS of R25 and R30 are
compared without the dates in their headers (``scripts/gds_digest``). The
run record gives the digests. CI's placement is now the sign-off's.

Time
----

The machine has 15 cores. Run R32 ran both builds side by side, each
layout stage on 8 threads and each sign-off on 8 jobs: 96 minutes for each
``make -k signoff`` (run R30 took 84 minutes alone). The release bars took
19 minutes for 1.3, beside both builds, and 18 minutes for 2.0.

CI on a clean clone took 12 minutes 34 seconds from the start to the end of
``.ci/run``, against 23 minutes 29 seconds at 2.0 (run R33), and all 19
steps passed. The bench under the sign-off command took 751 seconds of it.
On 8 jobs it had taken 1,306 seconds, since its 13 model builds compiled in
two waves. On 15 jobs they compile in one, and its verdicts, coverage and
mutant score are the same (run record R33). Every other step took 120 seconds together,
beside the bench, 100 of them for the flow of both levels to placement.

Still open
----------

The open points of 1.3 and 2.0 stand as the README lists them, with the
drop's cause now traced (run record R31). The build entry point is no longer
among them.
