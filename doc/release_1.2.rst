Nukus-DPC 1.2
=============

Version 1.2 of ``nukus_dpc`` is a power respin of version 1.1. Its function,
ports, register map, reset behaviour, latency, throughput, outline, pins and
clocks are those of 1.1, and its LEF is a drop-in for the 1.1 LEF. Each SRAM
wrapper gates its macro's clock with the macro's chip enable of the same
cycle, since the macros' Liberty charges the clock pin on every edge and the
macros are idle in most cycles. A clock buffer beside each macro drives its
clock pin. The block is laid out again from RTL through the whole flow, with
the saturation change of 1.1 now part of the RTL and the bench, so the ECO's
patches, stage and configuration are no longer on the main line. The RTL is
frozen at commit 5f81927.

Status
------

Version 1.2 is signed off. ``make -k signoff`` on a clean checkout of
commit 11d4f54 (run R18) gave:

::

    SIGNOFF PASS nukus_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=4670.6 power_mw=31.828 period_ns=0.909 setup_slack_ns=0.030895 hold_slack_ns=0.006223

The release bars on the same build, where nothing may be open:

::

    signoff run signoff/nukus_dpc.toml --release
    SIGNOFF PASS nukus_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed and failed on its broken input: the floorplan and
slice check, the clock tree, the SLVT share, the scan shift, unknown
outputs, the filter comparison with its late clip, the take edge, the bench
from random starts, the equivalence of a held flag, the load check at SS and
FF, the LEF drop-in against 1.1, the mean ``clk`` arrival against 1.1 and
the overflow of the final placement (run record R17, which covers R18). Run
R17, on commit fb76ee3, had passed the sign-off and the release bars on the
same layout, but the broken case of the equivalence proof failed there by an
error in its own recipe, which commit 11d4f54 mends.

Power
-----

The sign-off reads power at the typical corner with the activity of the
bench's workload on the final netlist, gated clocks included. The split is
made from its instance list (``make power-split``).

================================  ================  ================
Category                          R15, before       R18, 1.2
================================  ================  ================
SRAM, Liberty                     15.467 mW         4.032 mW
SRAM, added by the analysis       15.000 mW         15.000 mW
Clock tree buffers                1.703 mW (292)    1.955 mW (341)
Clock gates                       0.047 mW (73)     0.051 mW (78)
Registers                         5.136 mW (5,492)  5.157 mW (5,492)
Combinational logic               5.152 mW          5.316 mW
Hold buffers                      0.497 mW (4,598)  0.317 mW (3,103)
Total                             43.002 mW         31.828 mW
================================  ================  ================

The SRAMs' Liberty power fell from 15.5 to 4.0 mW. Their clock pins
now see 0.001 (coefficient RAM), 0.219 and 0.274 (feedback RAMs) and 0.336 and
0.420 (transmit RAMs) edges a nanosecond, against 1.1 before. The 15 mW that the
analysis adds for the five macros is fixed. Of the standard cells, the hold
margin of 4 ps in place of 10 removed about 1,500 hold buffers (run R16).
The SRAM figures rest on the macros' typical-only Liberty and are estimates.

Views
-----

``make handoff`` writes the 1.2 views under ``build/handoff/``: GDS, LEF,
netlist, constraints by mode, Liberty at SS and FF and SPEF, as the
integration notes list them. ``make lef-drop-in`` found the outline and every
pin's name, order, direction, use, layer and rectangles equal to those of
the 1.1 LEF. The mean ``clk`` arrival at the registers, to which the top
balances its port registers, is 191.3 ps at SS and 115.3 ps at FF, 8.8 and 3.4 ps after the 1.1 figures,
within the limit of 10 ps (``make mean-arrival``).

Targets
-------

=====================================  ===============  ==================  ==================  =====
Target                                 Limit            1.1 (R14)           1.2 (R18)           Met
=====================================  ===============  ==================  ==================  =====
Power at the sustained workload, TT    35.0 mW          43.6 mW             31.8 mW             yes
Core clock at SS, 5% OCV, 27 ps        909 ps           setup +32.5 ps      setup +30.9 ps      yes
Hold at FF, 8 ps uncertainty           0 ps             +11.0 ps            +6.2 ps             yes
Ring clock                             4.0 ns           met in both modes   met in both modes   yes
Insertion delay of ``clk``, SS         350 ps           200.6 ps            209.2 ps            yes
Skew of ``clk`` over every register    80 ps            22.2 ps             16.7 ps             yes
and SRAM clock pin, SS, both modes
Clock-path transition, every corner    60 ps            48.1 ps (SS)        57.2 ps (SS)        yes
Mean ``clk`` arrival at the            within 10 ps of  182.5 ps, 111.9 ps  191.3 ps, 115.3 ps  yes
registers, SS and FF                   1.1's
LEF outline and pins                   those of 1.1                         the same            yes
SLVT share of cells                    28%              17.0%               19.7%               yes
Throughput                             8 samples/cycle  8                   8                   yes
Latency, sample in to DAC out          7 cycles         5                   5                   yes
Static IR drop per rail, 3 mW/SRAM     2%               1.51%               1.18%               yes
Die area, frozen outline               19,014.0 to      19,014.8 um2        19,014.8 um2        yes
                                       19,015.5 um2
Placed cells                           at most 64,000   31,191              29,853              yes
Global route overflow of the final     at most 115      115 tracks          82 tracks           yes
placement                              tracks
=====================================  ===============  ==================  ==================  =====

Global route overflow counts tracks over the adjusted capacity, which holds
back 25% of each layer from M2 to M7. ``make congestion-final`` routes the
final placement globally again, in a session that writes nothing, since the
late repairs route incrementally and report no overflow. One attempt at
spreading the stage register walls of the lane band made it far worse
(1,080 tracks) and was dropped (run R16).

Figures
-------

=========================================  ==================  ==================
Figure                                     1.1 (R14)           1.2 (R18)
=========================================  ==================  ==================
Power at the sustained workload            43.6 mW             31.8 mW
Setup slack, worst mode and corner         +32.5 ps            +30.9 ps
Hold slack, worst mode and corner          +11.0 ps            +6.2 ps
``clk`` insertion delay and skew at SS     200.6 and 22.2 ps   209.2 and 16.7 ps
Mean ``clk`` arrival at SS and FF          182.5 and 111.9 ps  191.3 and 115.3 ps
Clock-path transition at SS                48.1 ps             57.2 ps
Static IR drop                             1.51%               1.18%
Placed cells, cell area                    31,191, 4,775 um2   29,853, 4,671 um2
Hold buffers                               4,584               3,103
SLVT share                                 17.0%               19.7%
Longest scan chain                         361 flops           356 flops
Global route overflow, final placement     115 tracks          82 tracks
=========================================  ==================  ==================

Time
----

On a machine of 15 cores, run R18 took 42 minutes: about one for
synthesis, layout, GDS and views, 26 for the sign-off and 15 for the own
checks. The release bars ran on the same build once its sign-off had ended,
in a folder of their own and beside the own checks.

Misses and estimates
--------------------

* The mean ``clk`` arrival at SS stands 8.8 ps after the 1.1 figure, with
  1.2 ps left to the limit, and the load check's model and sign-off agree
  within 24.4 ps at SS against its tolerance of 25 ps.
* The clock-path transition reaches 57.2 ps at SS at an SRAM clock buffer,
  against the limit of 60 ps.
* The clock tree has 49 more buffers than the folded baseline of run R15,
  most of them leaves, and draws 0.25 mW more. The tree was built afresh on
  the new placement, and the cause was not traced further.
* At a release the design's own bench caught 96.7% of the mutants (95.0% in
  control logic). Mutant 20 is caught only by the SRAM edge check and mutant
  12 only by the SRAM watch, which count outside a release; the release set
  mutant 12 aside by its rule and redrew it. Mutant 99 survives.
* The SRAM figures, the paths through the SRAMs and their share of the power,
  rest on typical-only views, and DRC and LVS see the SRAMs as black boxes.
* The open points of 1.1 on the saturation logic stand (release note 1.3,
  section Misses and estimates).

Rebuilding
----------

From a clean checkout, with the tools that ``tools/README.rst`` lists and the
``signoff`` command installed, and ``build/`` a link to a scratch folder:

::

    make -k signoff                                  # layout, sign-off and own checks
    signoff run signoff/nukus_dpc.toml --release
    make handoff                                     # the views alone
