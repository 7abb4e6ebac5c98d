Nukus-DPC 1.0
=============

Version 1.0 of ``nukus_dpc`` is the block closed at 1.1 GHz on ASAP7 under the
outline frozen with the RTL (commit 395475d). Its figures come from run R07,
``make -k signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
db06fa3, which gave ``SIGNOFF PASS`` with every own check passing, and
``signoff run signoff/nukus_dpc.toml --release`` passed on the same build. The
release commit is 25b9900, on which both passed again (run R08).

Views
-----

``make handoff-1.0`` writes them under ``build/handoff/`` from the routed
database (``make handoff`` wrote them until version 1.1, which took that
target over). The integration notes describe each one and how the top uses
it.

* GDS, top cell ``nukus_dpc``, with the SRAMs as abstracts
* LEF abstract with the M9 supply pins
* the routed netlist with scan stitched, without fill, decap and taps
* constraints for the functional and the scan shift mode, each standing alone
* timing models at SS and FF
* parasitics for SS and FF

The load check (``make load-check``) read these views into a small top and
passed at SS and FF: every pin on its edge, every port with its arcs, no
negative slack, and the model's port slacks within 20.1 ps at SS and 16.9 ps
at FF of the block's own sign-off, against a tolerance of 25 ps (run R07).

Figures
-------

All from run R07.

=========================================  ===================================
Figure                                     Value
=========================================  ===================================
Setup slack, worst mode and corner         +32.5 ps
Hold slack, worst mode and corner          +10.9 ps
``clk`` mean arrival at SS / FF            182.5 ps / 111.9 ps
``clk`` insertion delay and skew at SS     200.6 ps and 22.2 ps
Clock-path transition at SS                48.1 ps (limit 60 ps)
Static IR drop                             1.51% (limit 2%)
Power at the sustained workload            43.6 mW, 30.5 mW of it in the SRAMs
Placed cells, cell area                    31,096, 4,764 um2
SLVT share                                 17.1%
Die                                        168.885 x 112.590 um
Global route overflow                      128 tracks first, 71 before
                                           detailed routing
Throughput, latency                        8 samples a cycle, 5 cycles
Line and branch coverage                   99.2% and 98.6%
=========================================  ===================================

Misses and estimates
--------------------

* Global routing overflows by 128 tracks at its first pass, on the register
  walls of the 9-row lane slices (run record R06). The detailed router
  finished with no violation.
* Mutant 99 survives: only a core reset shorter than the specified 24 cycles
  shows it. Mutant 11 is caught by the bench's build with the SRAM watch,
  which a release does not count, so at a release it survives too.
* Paths into and out of the SRAMs, and their power, rest on typical-only
  views with a 10% derate, so they are estimates at SS and FF. DRC and LVS
  treat the SRAMs as black boxes.
* No tap count reaches the planned 50,000 cells (runs R01 and R02), so the
  block is built with TAPS = 4, the largest accepted, and the planned size
  was corrected to the measured one.
* The design is one flat level, so its own timing, as the sign-off reads it,
  is the flat timing.

Rebuilding
----------

From a clean checkout, with the tools that ``tools/README.rst`` lists and the
``signoff`` command installed, and ``build/`` a link to a scratch folder:

::

    make -k signoff                      # GDS, every view, sign-off and own checks
    signoff run signoff/nukus_dpc.toml --release
    make handoff-1.0                     # the views alone, under build/handoff/

Since version 1.1, ``make signoff`` goes on to the 1.1 ECO after the 1.0
checks. The 1.0 part, from synthesis to the last own check, took 22 minutes
on a machine of 15 cores in run R10: under one for the flow, 10 for the
sign-off and 11 for the own checks. An earlier edition of this note gave
about 10 minutes for the flow and 10 for the sign-off, and left the own
checks out.
