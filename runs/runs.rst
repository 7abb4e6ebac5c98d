Runs
====

One row for each run that decided something. Slack is at SS in ``func``
(worst of every mode and corner for the sign-off runs), hold at FF.

=====  ===========  ===============  =======  ======  ======  ===============  =====  ======  =========
Run    Commit       Stage reached    WNS      TNS     Hold    GR overflow      DRC    Cells   Cell area
=====  ===========  ===============  =======  ======  ======  ===============  =====  ======  =========
R01    (trial RTL)  synthesis        +3 ps    0       n/a     n/a              n/a    24,244  3,726 um2
R02    7c6d73a      placement        -28 ps   -28 ps  n/a     n/a              n/a    26,191  not kept
R03    7c6d73a      sign-off         +21.9    0       +12.6   not kept         0      32,910  4,948 um2
R04    581a4a1      sign-off         +33.5    0       +10.0   1,370 / n.k.     0      31,687  4,832 um2
R05    395475d      sign-off (PASS)  +33.5    0       +10.0   1,370 / 1,438    0      31,687  4,832 um2
R06    d9204ab      sign-off         +32.5    0       +10.9   128 / 71         0      31,096  4,764 um2
R07    db06fa3      sign-off (PASS)  +32.5    0       +10.9   128 / 71         0      31,096  4,764 um2
R08    25b9900      sign-off (PASS)  +32.5    0       +10.9   128 / 71         0      31,096  4,764 um2
R09    b877efb      1.1 ECO,         +32.5    0       +11.0   not reported     0      31,191  4,775 um2
                    sign-off (equiv
                    undecided)
R10    6ad51cd      1.0 sign-off     +32.5    0       +10.9   128 / 71         0      31,096  4,764 um2
                    (PASS)
R10    6ad51cd      1.1 sign-off     +32.5    0       +11.0   not reported     0      31,191  4,775 um2
                    (OPEN: equiv)
R11    6ad51cd      1.1 equiv only   n/a      n/a     n/a     122 / 115        n/a    31,191  4,775 um2
                    (OPEN, same                               (fresh route of
                    102 points);                              the final
                    overflow of                               placements,
                    final layouts                             1.0 / 1.1)
R12    ec35355      1.0 sign-off     +32.5    0       +10.9   122 (final       0      31,096  4,764 um2
                    (PASS)                                    placement)
R12    ec35355      1.1 sign-off     +32.5    0       +11.0   115 (final       0      31,191  4,775 um2
                    (OPEN: equiv)                             placement)
R13    6ad51cd      1.1 equiv only,  n/a      n/a     n/a     n/a              n/a    31,191  4,775 um2
                    patience = 6
                    (OPEN at its
                    time-out)
R13    6ad51cd      1.1 equiv only,  n/a      n/a     n/a     n/a              n/a    31,191  4,775 um2
                    patience = 24
                    (OPEN: 60 left
                    at the
                    conflict limit)
R14    76abe62      1.0 sign-off     +32.5    0       +10.9   122 (final       0      31,096  4,764 um2
                    (PASS)                                    placement)
R14    76abe62      1.1 sign-off     +32.5    0       +11.0   115 (final       0      31,191  4,775 um2
                    (PASS), against                           placement)
                    the incremental
                    synthesis
R15    a009fb3      folded 1.1,      +22.3    0       +11.5   56 / 68 (final   0      31,370  4,783 um2
                    sign-off (FAIL:                           placement)
                    record only),
                    43.0 mW
R16    94088ad      SRAM gates,      +22.3    0       +11.1   83 first         n/a    31,965  not kept
                    power 31.7 mW
R16    a40f626      hold margin 4    +29.4    0       +6.6    85 / 76 (final   n/a    30,451  not kept
                    ps, power                                 placement)
                    31.6 mW
R16    (trial)      stage centres    n/a      n/a     n/a     1,246 / 1,080    n/a    n/a     n/a
                    spread, global                            (final
                    route; dropped                            placement)
R16    1938573      SRAM buffers     +25.7    0       +5.8    79 (final        0      30,542  4,748 um2
                    in slew;                                  placement)
                    sign-off (FAIL:
                    record), own
                    checks: clock
                    slew 66 ps,
                    mean arrival
                    +10.2 ps
R17    fb76ee3      1.2 sign-off     +30.9    0       +6.2    117 first, 57    0      29,853  4,671 um2
                    (PASS), 31.8                              before detailed
                    mW; own check                             routing, 82
                    equiv-bad                                 (final
                    failed by its                             placement)
                    recipe
R18    11d4f54      1.2 release      +30.9    0       +6.2    117 first, 57    0      29,853  4,671 um2
                    run, sign-off                             before detailed
                    (PASS), 31.8                              routing, 82
                    mW                                        (final
                                                              placement)
R19    11d4f54      1.2 layout       -78.1    -14.5   n/a     n/a              n/a    29,853  4,671 um2
                    timed at 800              ns
                    ps, 423 failing
R20    e1f23a6      filter options,  n/a      n/a     n/a     n/a              n/a    n/a     n/a
                    lane synthesis
R21    (trial)      1.2 RTL at 800   +27.0    0       +1.5    n/a              n/a    30,324  not kept
                    ps, both Vt,
                    sign-off timing
                    (SLVT 29.8%)
R22    (trial)      1.2 RTL at 800   +24.7    0       +4.6    130 (final       n/a    30,814  not kept
                    ps, LVT                                   placement)
                    synthesis,
                    33.9 mW
R23    b94a1b5      1.3 RTL,         +31.4    0       +1.4    120 (final       0      29,636  4,560 um2
                    sign-off (FAIL:                           placement)
                    mutants build,
                    record), 32.6
                    mW
R24    85e078e      1.3 record run,  +28.3    0       +5.3    93 (final        0      29,811  4,583 um2
                    sign-off                                  placement)
                    (PASS), 32.7
                    mW
R25    e47e627      1.3 release      +28.3    0       +5.3    93 (final        0      29,811  4,583 um2
                    run, sign-off                             placement)
                    (PASS), 32.7
                    mW
R26    381aa84      2.0 first        +40.5    0       +4.4    130 / 90; 90     0      30,118  4,632 um2
                    trial, sign-off                           (final
                    (FAIL: record),                           placement)
                    32.8 mW, IR
                    1.435%
R27    381aa84,     2.0 grid         n/a      n/a     n/a     92 to 138        n/a    n/a     not kept
       6d671d4      trials (M8, M5                            (final
                    pitch), IR                                placement)
                    1.169% to
                    1.938%
R28    5539127      2.0 record run,  +40.5    0       +4.4    90 (final        0      30,118  4,632 um2
                    sign-off                                  placement)
                    (PASS), 32.8
                    mW
R29    6d671d4      both levels,     +33.5    0       +4.7    130 / 78; 103    0      30,112  4,608 um2
                    sign-off                                  (final
                    (PASS), 2.0                               placement)
                    IR 1.517%,
                    32.9 mW
R30    edbf640      release run of   +45.0    0       +9.0    157 / 105; 92    0      30,636  4,634 um2
                    2.0 and 1.3,                              (final
                    sign-off                                  placement)
                    (PASS), 32.9
                    mW, IR 1.448%
R31    11d4f54,     analysis only:   +30.9,   0       +6.2,   n/a              n/a    29,853  4,671 um2
       e47e627      static drop of   +28.3            +5.3                            29,811  4,583 um2
                    1.2 and 1.3, IR
                    1.176% and
                    1.506%
R32    3b38e99      2.1 release      +28.3,   0       +5.3,   93 and 92        0      29,811  4,583 um2
                    run, two build   +45.0            +9.0    (final                  30,636  4,634 um2
                    orders, both                              placement)
                    levels,
                    sign-off
                    (PASS), layouts
                    of R25 and R30
R33    672621b      CI on a clean    n/a      n/a     n/a     n/a              n/a    n/a     n/a
                    clone, 19
                    steps passed,
                    12 min 34 s
R34    961f013 +    trials of the    +44.2,   0       +4.9,   106 / 102 and    n/a    29,777  4,581 um2
       changes      row-end straps   +35.6            +4.5    169 / 115                       29,906  4,564 um2
                    and SRAM clock                            (final
                    screen, trial                             placement)
                    4: IR 1.229%
                    and 1.125%
R35    72bcf90      2.2 release      +44.2,   0       +4.9,   106 / 102 and    0      29,777  4,581 um2
                    run, both        +35.6            +4.5    169 / 115                       29,906  4,564 um2
                    levels,                                   (final
                    sign-off                                  placement)
                    (PASS), IR
                    1.229% and
                    1.125%
R36    598b657      CI on a clean    n/a      n/a     n/a     n/a              n/a    n/a     n/a
                    clone, 20
                    steps passed,
                    14 min 19 s
R37    3c85d4c to   relayout         n/a      n/a     n/a     72 and 133 to    n/a    n/a     n/a
       1688f5d      trials of the                             58 and 101
                    2.3 RTL, IR                               (final
                    1.257% and                                placement)
                    1.448% to
                    1.083% and
                    1.160%
R38    7cf48f2      release run,     n/a      n/a     n/a     n/a              648    n/a     n/a
                    stopped at
                    1.3's drc
                    (M4.W.3)
R39    f3c3e53      2.3 release      +41.1,   0       +4.0,   81 and 92        0      29,385  4,537 um2
                    run, both        +29.3            +7.2    (final                  30,289  4,637 um2
                    levels,                                   placement)
                    sign-off
                    (PASS), IR
                    1.088% and
                    1.161%
R40    ad9a7a6      CI on a clean    n/a      n/a     n/a     n/a              n/a    n/a     n/a
                    clone, 20
                    steps passed,
                    32 min
R41    0a050f2      own checks of    +41.1,   0       +4.0,   81 and 92        0      29,385  4,537 um2
                    the derivative   +29.3            +7.2    (final                  30,289  4,637 um2
                    and of the RTL                            placement)
                    and bench, and
                    release bars of
                    both levels on
                    R39's build
                    (PASS)
R42    e3768cb      CI on a clean    n/a      n/a     n/a     n/a              n/a    n/a     n/a
                    clone, 20
                    steps passed,
                    32 min
R43    252fbc2      CI on a clean    n/a      n/a     n/a     n/a              n/a    n/a     n/a
                    clone, 20
                    steps passed,
                    33 min
=====  ===========  ===============  =======  ======  ======  ===============  =====  ======  =========

The synthesis slack of R01 is the synthesis tool's estimate with its own
wire and clock model. Placement slack uses ideal clocks. Sign-off slack is
with propagated clocks, extracted parasitics and 5% OCV. GR overflow is the
global router's tracks over the adjusted capacity (the layers' tracks less
blockages and less the 25% that the layer adjustment holds back on M2 to M7),
at the first global route and at the one that detailed routing starts from.
R02 and R03 kept no global route log, and R04 only its first figure (n.k.,
not kept). DRC counts markers beyond those of a stock block. Cells are placed cells without taps and fill, and cell area is
theirs. R06 reached every sign-off check but ``record``, whose figures it
moved (record R06).
The ECO of runs R09 and R10 starts from the routed 1.0 database and routes
only the nets that it changes, with an incremental global route that reports
no overflow figure. In R10 both versions were rebuilt by one ``make -k
signoff`` from a clean checkout, 1.0 first. R11 ran only the equivalence
check of 1.1 again, on R10's build, and measured the overflow of both final
placements by a fresh global route (``make congestion-final``, ``make
sat-congestion-final``), which its GR column gives as 1.0 / 1.1.
R12 rebuilt both versions from a clean checkout again, with those overflow
targets in ``make signoff``; its GR column is theirs. R13 ran the
equivalence check of 1.1 alone on R10's build with six and with 24 times
the time-outs.
R14 rebuilt both versions from a clean checkout with the incremental
synthesis of the patched RTL as the reference of the 1.1 sign-off, and ran
the release bars of both configurations on that build.
R15 is the folded design of release 1.2 through the unchanged flow, the
baseline of the power split. The R16 rows are the power changes, each on a
layout of its own: power, slack and clocks were read by sign-off runs limited
to those checks, except the last row, which ran the whole sign-off and the
own checks. R17 built 1.2 from a clean checkout and passed the sign-off, but
one own check failed by an error in its own recipe; R18, from a clean
checkout of the commit that mends it, is the release run of 1.2.
R19 timed the routed 1.2 layout of R18 at 800 ps, with that run's
parasitics, before anything changed for the speed grade; its TNS is in ns.
R20 costed the filter options by synthesizing the lane alone. R21 and R22
ran the 1.2 RTL through the flow at 800 ps on trial builds of commit 31eda42
with the tree's new mean arrival report, R21 with both thresholds and R22
with LVT synthesis, and sign-off ran only its timing checks (and power in
R22). R22's overflow was measured later by ``make congestion-final`` on its
kept layout. R23 is the first layout of the 1.3 RTL. R24 wrote the sign-off record of 1.3 on the development
build, and R25, from a clean checkout of the commit that holds that record,
is the release run of 1.3.
R26 is the first trial of the compact derivative, version 2.0, whose GR
column gives the first global route and the one before detailed routing,
then the final placement's; R26 was built from ``make place`` up, unlike
every later build (run record R27). R27 holds the grid trials, whose
sign-off ran only the drop; R28 wrote the derivative's sign-off record on
R26's layout. R29 built both levels from a clean checkout and passed, but
the derivative's drop was over 1.3's; R30, from a clean checkout of the
commit with the derivative's closer M8 straps, wrote the record again and
is the release run of 2.0, with 1.3's rows those of R29 and R25. Rows R29
and R30 give the derivative; 1.3's figures in both are those of R25.
R31 ran nothing. It read the final layouts and sign-off outputs of clean
builds of 11d4f54 and e47e627, the layouts of R18 and R25, to trace the rise
of the static drop (run record R31). Its row gives those layouts' own
figures, 1.2 above 1.3, and each release's drop on its worse rail (VSS in
1.2, VDD in 1.3).
R32 built commit 3b38e99 twice side by side, once from ``make place`` of
both levels up and once from an empty folder, and both gave the placed and
final layouts, netlists and GDS of R25 and R30 (run record R32). Its row
gives 1.3 above the derivative. R33 is CI alone on a clean clone, with the
bench under the sign-off command on 15 jobs beside the other steps, timed
from the start to the end of ``.ci/run`` (the total on CI's own summary
line, 733 s, counted from its last step's start, which commit c92af4b
mends; run record R33).

R34 holds four trials of version 2.2 on the development build of 961f013,
each level built to its final layout; its row gives trial 4, 1.3 above the
derivative, whose layouts R35 rebuilt byte for byte from commit 72bcf90
(run records R34 and R35). The GR column gives the first global route and
the final placement's own measure (``make congestion-final``). R35's drop
is each level's worse rail (VDD in 1.3, VSS in the derivative).
R36 is CI alone on a clean clone of 598b657 (``.ci/run`` with an empty
environment and no HOME), with the drop-site check's broken case as its
twentieth step: ``make ci`` took 857 s and ``.ci/run`` 14 minutes 19
seconds, the bench under the sign-off command 856 s of them.
R37 holds the trials of the relayout of the 2.3 RTL on the development
builds, each level built to its final layout; its row gives the first
layout of the RTL and the one of commit 1688f5d, 1.3 before the derivative
(run record R37). R38 is the release run of commit 7cf48f2, stopped when
1.3's drc failed on the row-end pairs' vias (run record R38). R39 is the
release run of 2.3, 1.3 above the derivative, whose drop is each level's
worse rail, VDD at both (run record R39). R40 is CI alone on a clean clone
of ad9a7a6 (``.ci/run`` with an empty environment and no HOME), run at the
lowest priority beside R39.
R41 finished the release on R39's build: the derivative's own checks and
those of the RTL and bench, which R39 had not reached when it was stopped,
and the release bars of both levels, whose figures are R39's (run record
R39, section Completion on the same build). R42 is CI on a clean clone of
e3768cb, run at the lowest priority beside R41, and R43 CI alone on a clean
clone of 252fbc2: the bench's runs under the sign-off command ended after
1,270 s and its mutants after 1,969 s, of 1,974 s in all.
