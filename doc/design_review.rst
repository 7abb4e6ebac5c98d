Design review
=============

The plan of Nukus-DPC was reviewed against the requirements alone. Each
finding below was shown with a concrete failing case, and the plan or the
specification was changed to fix it. The last column names the bench run
(``+test=NAME`` of ``tb/nukus_dpc_tb.sv``) or the flow run that covers it.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Both transmit RAMs were written on alternate cycles by every capture
       while alignment read both. At back-to-back segments (interval 256,
       D = 9) all 228 reads collided on the single port and no update ever
       happened.
     - high
     - One transmit RAM per bank. Alignment reads only the bank that capture
       is not writing, two cycles per feedback sample. No segment starts on a
       bank whose alignment and update are unfinished.
     - ``min_interval``; single-port assertion in the RTL
   * - R2
     - ``seq_fb_sync`` restarted the decimator while the previous loopback
       window was still open, so about 4 of 228 samples were paired with the
       wrong transmit sample at interval 256 and D = 9.
     - high
     - The window closes at a fixed cycle, and no segment starts before the
       previous window has closed. The specification derives the minimum
       interval.
     - ``min_interval`` (D = 9, f = 255)
   * - R3
     - A set change only took effect at a segment start, so with adaptation
       off a change from set 3 to 7 never happened.
     - high
     - One fixed set-change sequence, independent of segments, adaptation and
       ``seq_hold``, active from cycle t+8.
     - ``set_change``
   * - R4
     - An update from a segment on set 5 reached the shadow after a change to
       set 6, and was later stored under index 6.
     - high
     - Each segment carries its set index. A set change voids every segment
       that has not updated and clears the accumulators and the shadow's
       ready flag before it writes back and loads.
     - ``set_change_adapt``
   * - R5
     - The window closed only when the index passed 2047. With no
       ``fb_valid`` it never closed, and one lost sample shifted later samples
       onto the wrong taps.
     - medium
     - The window closes at a fixed cycle, and a count other than N(D) voids
       the segment and sets ``VOID_CAUSE.COUNT``.
     - ``voids``
   * - R6
     - Toggle handshakes between the clocks lost or repeated a transfer when
       one domain was reset alone.
     - medium
     - Four-phase handshakes, idle at zero on both sides. The configuration
       is sent again after a core reset, and ring commands are refused while
       either domain is in reset.
     - ``core_reset``, ``ring_reset``, ``both_resets``
   * - R7
     - With T = 4, lane 0 needs lane 5 of the previous cycle, but only lanes 6
       and 7 were carried across the band.
     - medium
     - The wrap carries lanes 9-T to 7 into lanes 0 to T-2.
     - ``make filter-compare`` (TAPS = 2, 3, 4)
   * - R8
     - The 84 um macro row and a 37 um lane band fixed the core height, so
       54% utilization needed at least 6,430 um2 of cells.
     - high
     - The outline is derived from the synthesized netlist, and the lane band
       takes the height left above the macro row.
     - Floorplan check on the placed design (runs R02, R03)
   * - R9
     - A lane slice of 17 rows cannot hold the 22-bit products or the 25-bit
       sum as single columns, so every filter register could not lie in its
       slice.
     - medium
     - Registers taller than the slice fold into adjacent columns on the same
       rows, in the slice placement script and in its check.
     - Floorplan check, shown to fail on a register moved out of its slice

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After a core reset the set-change sequence wrote the zero active set
       back over stored set 0. After a ring write to the active set, a reload
       wrote the old values back over the new ones.
     - high
     - The write-back is skipped unless the store is loaded, the index
       changes and the ring has not written the active index since the load.
     - ``set_change``
   * - S2
     - The window of 258 cycles admits 2064 sample positions but the expected
       count covered 2048. At D = 15 every good segment was void, and one
       lost sample made a bad one pass.
     - high
     - The arrival cycle of sample k is specified, and the expected count is
       N(D) = floor(2063/D) + 1. Samples with n(k) > 2047 are skipped in
       alignment.
     - ``voids`` (D = 15)
   * - S3
     - An asynchronous reset assertion into synchronous-reset flops reached
       the write enable and the address of the coefficient RAM on different
       edges, so a write-back could land at a wrong index.
     - high
     - Assertion and release are both synchronized by two plain flops, so
       reset is an ordinary timed synchronous path.
     - Reset synchronizer structure, ``core_reset``
   * - S4
     - A new offset written while a captured segment was still aligning was
       used for its remaining samples, which gave a large false update.
     - medium
     - Each segment latches offset, D, ``FB_DELAY``, step, its set index and
       gain at its start.
     - ``config``
   * - S5
     - With ``seq_hold`` high a second update overwrote a shadow that had not
       yet become active, and which set it read from was open.
     - medium
     - Updates are computed from the active set and wait while the shadow is
       ready, until it is swapped or cleared.
     - ``config``

Review of the specification
---------------------------

The specification was reviewed once before the RTL by a reviewer who had only
the requirements and the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - V1
     - Budgets measured from the mean register clock arrival hide up to
       350 ps of insertion delay from the top, and some ports had no
       constraint.
     - high
     - No change to the reference: the budgets are the specification's
       limits, counted from the mean arrival, and the top balances to our
       insertion delay, which is capped at 350 ps. Minimum delays, the reset
       inputs and the scan ports are now constrained.
     - Sign-off ``sdc`` and ``constrained``; insertion-delay check
   * - V2
     - A short ring frame cannot be forwarded unchanged, since its header
       leaves before the frame ends. Back-to-back frames, unaligned addresses
       and the cycle of the refusal decision were open.
     - medium
     - A short frame has its header changed as usual and is not executed.
       Six consecutive bytes are a frame. The refusal is decided when the
       header leaves.
     - ``config``
   * - V3
     - The load after a core reset depends on the configuration transfer, so
       it cannot finish 8 cycles after reset.
     - medium
     - The latency counts from the cycle in which the core takes the
       configuration with ``CORRECT_EN`` set.
     - ``set_change``
   * - V4
     - Status and read data going from the core to the ring were not held,
       so a counter could be sampled mid-change.
     - medium
     - The core holds both from its acknowledge until the request falls.
     - ``config``; sign-off ``crossings``
   * - V5
     - A reload written after a configuration write could reach the core
       first, and a reload's index and completion were open.
     - medium
     - Commands wait for pending configuration transfers. A reload takes
       ``seq_set`` and is done when the core takes it.
     - ``set_change``
   * - V6
     - A set change and a ring write to the new index arriving in one cycle
       had two visible outcomes, and the bench cannot steer the cycle.
     - medium
     - The sequence goes first in the core, and the interface lists both
       outcomes as seen from the ring.
     - ``set_change_adapt``
   * - V7
     - The floorplan figures were missing. At about 50,000 cells the
       transmit RAMs may take most of the core height.
     - medium
     - The outline is derived from the synthesized netlist in the
       integration notes, and slice registers are fixed after the scan
       flops are swapped in.
     - Floorplan check
   * - V8
     - Clearing ``CORRECT_EN`` during a capture gave an update from samples
       that had no correction.
     - medium
     - Such a capture cycle voids the segment (``TX_GAP``).
     - ``config``
   * - V9
     - The SRAM timing views are typical only, so figures on their paths are
       not true SS or FF figures.
     - low
     - The macros carry a 10% derate, and figures that rest on them are
       marked as estimates.
     - Sign-off ``sdc``
   * - V10
     - With T = 2 the unused bits of a set word did not read back after a
       write-back.
     - low
     - A write-back writes zeros to every unused bit.
     - ``set_change``
   * - V11
     - Outputs between a reset's pin assertion and its synchronized effect
       were undefined, and a forwarded frame could be cut.
     - low
     - The specification gives the edges, and a cut frame is not executed
       downstream.
     - ``core_reset``, ``ring_reset``
   * - V12
     - ``VOID_CAUSE.INDEX`` could never be set, because a set change voids
       every segment first.
     - low
     - The index comparison and its cause bit were removed. Void counting
       is specified.
     - ``set_change_adapt``
   * - V13
     - An update can stay in the shadow while adaptation is off.
     - low
     - Intended: the shadow waits for the next segment start, and a set
       change discards it.
     - ``config``
   * - V14
     - Several latencies and orders needed by a bench were open.
     - low
     - The queued sequence, the start block during a sequence, window writes
       during a command and the decimator's programming are specified.
     - ``set_change``
   * - V15
     - The LMS engine takes one sample every two cycles, which is 1.5
       products per cycle at T = 3.
     - low
     - No change: the engine forms T products in every cycle in which it
       takes a sample. Two reads per sample keep the transmit RAM port
       simple, and the interval that results is derived in the
       specification.
     - ``min_interval``

Review of the layout
--------------------

The layout as it stood at run R05 was read (README, run records R01 to R05,
flow scripts, constraints and the layout picture). Nothing was run for this
review. The findings and their fixes:

.. list-table::
   :header-rows: 1
   :widths: 6 38 30 26

   * - Id
     - Finding
     - Fix
     - Covered by
   * - L1
     - The run table gave the detailed router's remaining violations as
       overflow, while the global route left 1,370 tracks over the adjusted
       capacity. Cells and cell area shared one column.
     - The widest filter stages moved above the logic south of the lane
       band, and the stage-1 registers of odd lanes moved east. The first
       global route now leaves 128 tracks, all at the register walls of a
       9-row slice. The table gives the global route's overflow and its
       capacity, and cells and area apart.
     - Run R06 and its maps, ``make congestion-map``
   * - L2
     - The tree was built to 50 ps at SS, but no constraint held it there,
       and the clock-path slew was never measured on the final layout.
     - ``set_max_transition -clock_path 60`` in both modes, derived in the
       specification (section Clocking). ``make signoff`` measures every
       pin of both trees at SS, TT and FF.
     - ``check-clock-tree`` and its broken copy, runs R06 and R07
   * - L3
     - Mutant 11 (the chip enable of ``u_tx_ram0`` held high) survived
       without a test.
     - The specification gives the cycles of every SRAM access (section
       SRAM enables), and the bench checks every SRAM's enable against it
       in every run. Mutant 99 stays listed, since only a core reset shorter
       than the specified 24 cycles shows it.
     - The sign-off's mutant check, ``sram-enable-bad``
   * - L4
     - The layout picture drew every routing layer and hid the floorplan.
     - ``doc/layout.png`` now shows the cells coloured by unit, the SRAMs
       outlined and named and no signal routing, at about 130 KB.
     - ``make layout-picture``

Review of the saturation status ECO
-----------------------------------

The plan of version 1.1, the saturation flag added as an ECO on the routed
1.0 database, was reviewed against the requirements, the specification and
the 1.0 RTL by reading only. Setup and hold on the new paths were not judged,
since no routed database was read. Each finding was fixed in the plan before
the RTL patch was written. The bench runs named below are those of the
patched bench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The flag was qualified by the output-stage valid one edge late. With
       ``tx_valid`` low in cycle c-1 and high in cycle c, a lane-0 sample of
       32767 with a(0,0) = 511 clips, but ``valid_q[4]`` at the edge that sets
       the flag still holds cycle c-1, so the flag stays 0 while ``dac_data``
       shows 0x7FFF with ``dac_valid`` high. With ``tx_valid`` alternating no
       clip ever sets it, and ``valid_q[4]`` exists only in lane 0.
     - medium
     - Each lane's ``sat_q`` is qualified by its own ``valid_q[3]``, the bit
       that loads ``out_q`` on the same edge.
     - ``sat_gaps``; ``make filter-compare`` at TAPS = 2, 3 and 4, and
       ``make filter-clip-bad``, its broken copy qualified by ``valid_q[4]``
   * - E2
     - Every configuration take cleared the flag. A clip followed within
       about 30 ns by a write of ``STEP`` was erased before any status
       refresh carried it, and a ring reset alone erased it too.
     - medium
     - A write-only ``CTRL.SAT_CLEAR`` rides in the bundle, and only a take
       that carries it clears the flag. The bundles sent after a reset carry
       no clear, and a clip on or after the take edge is kept.
     - ``sat_step``, ``sat_ring_reset``, ``sat_take``, ``sat_flight``;
       ``make take-bad``, where a clearing take wins over a clip
   * - E3
     - The 1.0 floorplan check on the filled ECO layout reads a utilization
       of about 0.93 and fails, and its slice test matched only indexed
       register names, so a one-bit ``sat_q`` in the wrong lane passed.
     - medium
     - The check reads the ECO layout's DEF written before the fill goes
       back. Its slice test covers every register under a lane, one-bit
       registers included, and the ECO stage fixes the lane registers once
       they are placed.
     - The floorplan check and its broken copy with lane 3's ``sat_q`` in
       lane 4's slice (``make check-floorplan-broken-sat``); runs R09 and
       R18. Since 1.2 the check reads the DEF of detailed placement, which
       holds no fill.

Review of the power recovery
----------------------------

The plan of version 1.2, a clock gate in front of each SRAM and a layout
built again from RTL, was reviewed against the requirements, the
specification, the 1.1 bench, the flow's macro clock step and the SRAMs'
Liberty, by reading only. Each finding was fixed in the plan before the RTL
changed.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The bench's SRAM watch sampled each macro's pins on the macro's own
       clock pin, and the bench fails a run in any cycle in which no watch
       reports. With the macro clocks gated, the core reset holds every chip
       enable low, all five gates stay shut, and every run with the SRAM rule
       failed at the fourth reset step with "no watch reports the pins of
       u_tx_ram0".
     - high
     - The watch samples the macro pins on the core clock. It is the one
       bench file outside the lock, and the judging is unchanged.
     - ``make bench-four-state`` and the sign-off's bench build with the
       watch, on the gated design; ``make sram-enable-bad``, with the chip
       enable of ``u_tx_ram0`` raised in idle cycles
   * - P2
     - Dropping the word w-1 read of the samples whose taps lie in word w
       breaks the bench's read-order check, which expects words w-1 and w
       for every sample, so every run that aligns fails.
     - high
     - The unused reads stay, and the enable table of the specification is
       unchanged.
     - The bench build with the SRAM watch and its unchanged judging, in the
       sign-off and in ``make bench-four-state``
   * - P3
     - ICGx2 drives the 25 fF macro clock pin with a transition of about
       148 ps at SS and 96 ps at TT, against 60 ps at every corner, and the
       flow's macro clock step stopped on a gated macro pin.
     - medium
     - A clock buffer between each gate and its macro, beside the macro. The
       gate hangs on a tree branch chosen so that the pin lands among the
       registers' arrivals, and the macro clock step takes the gated pin.
     - ``make check-clock-tree``: the clock-path transition at SS, TT and FF
       and the skew over every register and SRAM clock pin, on the 1.2
       layout (runs R16 and R18)
   * - P4
     - The integration notes tell the top to balance its port registers to
       the block's mean ``clk`` arrival, 182.5 ps at SS and 111.9 ps at FF.
       The load check's top balances to whatever the new view gives, so a
       1.2 mean of 200 ps would pass it while the 1.1 top loses 17.5 ps of
       setup on ``dac_*`` and of hold on ``tx_*``.
     - medium
     - The mean arrival at the port registers stays within 10 ps of the 1.1
       figures at SS and FF.
     - ``make mean-arrival`` and its broken case with figures 15 ps late
       (``make mean-arrival-bad``); ``make load-check`` on the 1.2 views
       with the top of 1.1 unchanged

Review of the speed grade
-------------------------

The plan of version 1.3, the 1.25 GHz grade, was reviewed against the
requirements, the specification and RTL of version 1.2, its constraints and
run records, the 1.1 bench and the sign-off's rules for bench runs, by
reading only. Each finding was fixed in the plan before the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The LMS engine takes 2M + 4T + 10 cycles a segment for M aligned
       samples. At D = 33, ``OFFSET`` 0 and T = 4 all 63 samples align, and
       the 152 cycles equal the specification's bound. A register inside
       either multiplier, or two-cycle operations that keep the registers,
       add cycles and break the bound, and the bench does not see it at
       these D, where the window sets the interval.
     - high
     - The count does not grow. Stage B keeps only the feedback word and
       stage D only its flags, so the two multiplies are two-cycle paths
       (stage A to C, stage C to the accumulators), each a multicycle
       exception with its reason in the constraints.
     - ``make engine-count`` (152 cycles at D = 33, ``OFFSET`` 0, on 1.2
       and 1.3) and ``make engine-count-bad``; the assertions of
       ``tests/dpc_lms_multicycle_check.sv`` in the sign-off's bench build
       and ``make multicycle-check``, seen to fail on an enable one edge
       early (``make multicycle-bad``)
   * - G2
     - Registering the filter products as carry-save pairs doubles
       ``prod_q`` from 88 to about 176 bits a lane, and Booth digits take
       ``coef_q`` from 40 to 60 bits. The M2 wall of the stage-1 columns,
       the cause of the overflow of run R06, would grow, and about 860
       ungated flops cost about 2.2 mW, more than the margin. The plan also
       missed the fourth stage, ``fin_q`` to ``out_q``.
     - high
     - Register bits per lane may not grow. The options were costed in
       bits and stage depth, and the clamp moved to the output stage with
       the low sum bits added in the carry-save stage (225 bits a lane in
       place of 246).
     - Run record R20; ``make check-floorplan`` and the final placement's
       global-route overflow (``make congestion-final``) on the 1.3 layout;
       the power split
   * - G3
     - The bench is written for 909 ps. At 800 ps the take-edge run fails
       its phase check, the status age of 92 core cycles stands for 20 ring
       cycles only at 909 ps, and every ring edge keeps one phase to the
       core edge. The core reset's 24 cycles last 19.2 ns, short of the five
       ring cycles that they must span.
     - medium
     - Only the workload runs at 800 ps, and every other run keeps
       ``+period_ns=0.909`` ahead of the sign-off's value (specification,
       section Verification). The core reset's minimum is 26 cycles at
       1.25 GHz, and the reset cases run at that length at 800 ps in a bench
       of their own.
     - The runs of ``design.json`` and the extra benches; ``make
       reset-check`` and the sign-off's build of ``tests/dpc_reset_check.sv``,
       with ``make reset-check-bad`` and ``make reset-check-short``
   * - G4
     - The mean ``clk`` arrival of 1.2 is 191.3 ps at SS against
       182.5 ± 10 ps, and one layout of the same flow read 192.7 ps (run
       R16). A new netlist and tree move it. IR drop grows with the power,
       which changes the top's share of the 2%.
     - medium
     - The tree aims at about 187 ps at SS, and the tree stage stops
       outside its allowance. The integration notes give the top its new
       share of the drop.
     - ``make mean-arrival`` on the first tree of the 1.3 netlist and on the
       final layout; the sign-off's IR figure
   * - G5
     - The plan barred threshold swaps on the strength of 1.0's first
       placement (27.7% SLVT before the tree). The limit is judged on the
       final layout, where 1.2 stands at 19.7%.
     - medium-low
     - Swaps come after the structure is fixed, on failing paths only:
       synthesis maps to LVT alone, and the layout's repair swaps where it
       finds a failing path (runs R21 and R22).
     - ``make check-vt`` on the final layout; the power split

Review of the compact derivative
--------------------------------

The plan of version 2.0, the compact derivative of release 1.3, was reviewed
against the requirements, the specification, the flow's floorplan, pin,
slice and grid scripts, the floorplan check, the run records of 1.3 and 1.3's
layout picture, by reading only. Each finding was fixed in the plan before
the derivative's settings were written. The plan's first goal of 80% of the
die area became 85% because of C1 and C2.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Keeping the band's columns and moving the stage span west on a
       130.8 um core puts stage 1 at 72.7 um over the feedback RAMs and
       stage 2 at 100.7 um over the coefficient RAM, the arrangement that
       overflowed by 1,370 tracks in run R06, since about 1,200 filter nets
       must leave the band there and over an SRAM only M6 is free. The
       channel left between the feedback and coefficient RAMs is 19.0 um,
       narrower than one stage-1 wall.
     - high
     - The width follows from a budget of regions with stages 1 and 2 over
       logic rows. The macro row and the stage centres are derived together
       (specification, section Floorplan of the compact derivative), and the
       first global route of a trial placement is compared with R06 and R23
       before the width is frozen.
     - ``make region-budget``; the trial's global route and congestion map
       (run R26); ``make congestion-final`` on the final layout against
       115 tracks
   * - C2
     - At 135.1 um the east side below the band must hold about 2,130 um2
       of cells in 1,303 um2 of channel and 1,412 um2 above the coefficient
       RAM, 0.70 when placed against the placer's 0.62, and the band cannot
       take more at about 0.58.
     - high
     - The goal is 85% (at most 16,163 um2, about 143.5 um wide). The budget
       with 1.3's macro row gives about 153 um, so the capture channel is
       6 um narrower and the LMS engine's surplus goes into the band's west
       part above the transmit RAMs.
     - ``make region-budget`` and its broken case without spills (``make
       region-budget-bad``); the trial's placed densities (run R26)
   * - C3
     - The block takes 1.51% of the 2% drop in 1.3. With fewer M9 straps and
       a fifth more current density outside the macros, a drop that scales
       with either reaches 1.8 to 2.0%, and leaves the top almost nothing.
     - medium
     - The grid is designed for the derivative and checked on a trial
       layout. The block's own drop stays at most 1.51%, so that the top
       keeps 0.49 points. M8 and M9 carry power alone and can tighten
       without costing signal tracks.
     - The grid trials of run record R27, on the layout as ``make
       signoff`` builds it; the sign-off's IR figure on the release layout
       (run R30); the integration notes' share of the drop
   * - C4
     - The floorplan check requires 168.885 x 112.590 um and a placed
       utilization of 0.53 to 0.64, so it fails the derivative, which places
       at about 0.67.
     - medium
     - The two departures from the specification's 54% and aspect of 1.5
       are stated as intended, with the die area as the derivative's locked
       outline target. The floorplan check takes an outline and a window for
       each level, and 1.3's stay.
     - ``make check-floorplan`` on both levels in CI, and ``make
       check-floorplan-outline-bad``, which checks each level's layout
       against the other level's outline and must fail
   * - C5
     - The pin script puts ``rst_n``, ``clk`` and ``scan_en`` at the die's
       centre and the scan pins east of them. On a narrower die the group
       falls under the feedback RAMs, apart from the feedback and sequencing
       pins, whose place follows the macro row. The floorplan check would not
       see it.
     - low
     - The south group is placed from the feedback RAMs' pin edge as in
       1.3, with the clock pin in it, and the integration notes give the
       derivative's positions. The floorplan check holds the clock pin to
       that place.
     - ``make pin-check``, which holds the west and east pins to 1.3's and
       the north and south pins to their edges and order, and its broken
       case with ``dac_data[37]`` one track north (``make pin-check-bad``)
