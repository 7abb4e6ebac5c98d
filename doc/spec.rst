Nukus-DPC specification
=======================

Nukus-DPC sits in one transmit channel between the upconversion datapath and
the DAC interface. The DAC runs at 10 GS/s as four time-interleaved sub-DACs,
and the block runs at the sample rate over eight, 1.25 GHz. Every core cycle it
takes eight 16-bit samples, adds a short correction to each one for the
mismatch of the sub-DACs, and passes the eight results on with a fixed latency.
In the background it captures a segment of the transmit stream and of the
feedback ADC stream, lines the two up, and adapts the correction coefficients
by LMS. Configuration arrives over a daisy-chained register ring on its own
250 MHz clock.

The block is one flat level, ``nukus_dpc``, implemented on ASAP7 and closed at
SS, 0.63 V, 100 C. Ports, registers and the order of events that meet on one
resource are listed in the Nukus-DPC interface document. This specification
describes version 1.3, the 1.25 GHz speed grade of version 1.2. It has the
function of version 1.1, which added a sticky saturation flag to version 1.0,
and the SRAM clock gates of version 1.2. Version 1.2 runs its DAC at
8.8 GS/s and the block at 1.1 GHz (909 ps). Version 2.0 is 1.3 on a smaller
outline, as a second level ``nukus_dpc_compact``; only its floorplan differs
(section Floorplan of the compact derivative).

Parameters and names
--------------------

==================  ==========================================================
Name                Meaning
==================  ==========================================================
``TAPS`` (T)        Correction taps per phase, 2 to 4. The design is built
                    with the value in the Makefile (``TAPS``), see *Size*.
``clk``             Core clock, 800 ps
``ring_clk``        Ring clock, 4.0 ns, asynchronous to ``clk``
``func``            Functional mode
``shift``           Scan shift mode, both clocks at 10 ns
==================  ==========================================================

We count time in core cycles. Cycle c ends with rising edge c of ``clk``. An
input "presented in cycle c" is stable before edge c and sampled by it. A
registered output "high in cycle c" was set by edge c-1.

Correction filter
-----------------

Normal operation
~~~~~~~~~~~~~~~~

Lane i of ``tx_data`` (bits 16i+15 to 16i) carries sample n = 8c+i of cycle c.
Its phase is p = i mod 4, which is the sub-DAC that it feeds. Every cycle the
filter takes all eight lanes, whatever the state of the rest of the block.

* h(n) is the upper 12 bits of x(n), ``x(n)[15:4]``, signed.
* a(p,k) is the filter coefficient of phase p and tap k, the upper ten bits of
  the 20-bit coefficient c(p,k) of the active set, signed.
* corr(n) = sum over k = 0 to T-1 of a(p,k) * h(n-k). Products are exact
  (22 bits), and so is the sum.
* y(n) = sat16((256 * x(n) + corr(n) + 128) >>> 8), where >>> is the
  arithmetic shift and sat16 clamps to -32768 and 32767.

A coefficient of 511 therefore corrects by about 12.5% of the sample.

The taps that reach back past lane 0 come from the previous cycle: h(8c+i-k)
for i-k < 0 is lane 8+i-k of cycle c-1. With T = 3 lanes 6 and 7 feed lanes 0
and 1, and with T = 4 lanes 5 to 7 feed lanes 0 to 2.

A cycle with ``tx_valid`` low enters the filter as eight zero samples, in the
history too, because the DAC outputs zero then. ``dac_data`` is zero whenever
``dac_valid`` is low.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The sample presented in cycle c appears on ``dac_data`` in cycle c+5, with
``dac_valid`` equal to the ``tx_valid`` of cycle c. The latency is exactly 5
cycles against the limit of 7. The pipeline registers are the input register,
the products, the carry-save sum with the low sum bits added, the final add
with rounding, and the output register, which applies the clamp. Throughput is eight samples in every cycle, with no
stall and no back-pressure.

The sample presented in cycle c is corrected with the coefficients that are
active in cycle c (*Coefficient sets*). Until the first set is loaded after a
core reset, and whenever ``CTRL.CORRECT_EN`` is 0, the filter coefficients are
zero and y(n) = x(n). The core applies the ``CORRECT_EN`` of a configuration
that it takes on the edge that ends cycle t to the samples presented from
cycle t+3 on, so a configuration that changes ``CORRECT_EN`` shows its take
edge on ``dac_data`` in cycle t+8.

After a core reset the history holds zeros.

Saturation flag
~~~~~~~~~~~~~~~

A sample is clamped when its rounded sum, (256*x(n) + corr(n) + 128) >>> 8,
lies outside -32768 to 32767. Each lane registers this clamp decision in
``sat_q`` on the edge that loads the rounded sum into ``fin_q``, one bit per
lane, and ``out_q`` loads the clamped value on the next edge.

A lane clips when ``sat_q`` and ``valid_q[3]`` are both high. ``valid_q[3]``
is the bit that loads ``fin_q`` into the output register ``out_q``, so the clip
counts on the edge at which the clamped sample enters ``out_q``. ``dac_valid``
is ``valid_q[4]``, which belongs to the sample already in ``out_q`` and would
qualify the clip one edge late. The filter ORs the clips of its eight lanes.

The flag ``saturated_q`` is placed in the core side of the ring node and loads
on the same edge as ``out_q``. A core reset clears it. Otherwise a clip sets
it, and a configuration bundle with ``SAT_CLEAR`` clears it on the edge on
which the core takes the bundle (*Register ring*). The set wins over the
clear. A clamped sample that ``out_q`` loads on the take edge, or on any later
edge, therefore keeps the flag set, and only the clips loaded before that edge
are cleared. When the sample presented in cycle c is clamped, the flag is 1
from cycle c+5, the cycle in which that sample is on ``dac_data``. A result of
exactly 32767 or -32768 that was not clamped does not set the flag.

Version 1.0 has neither the clamp register nor the flag.

Coefficient sets
----------------

Set word
~~~~~~~~

``u_coef_ram`` holds 64 sets of 256 bits, one per gain and frequency-plan
state, at address equal to the set index. Coefficient j = p*T + k is stored as
below, and bits 255 to 240 hold the gain g of the set (unsigned, 1.0 at
0x8000). Unused bits are ignored, and a write-back writes them as zero.

======  =====================================  ==================================
T       Coefficient j                          Loaded as
======  =====================================  ==================================
2, 3    bits 20j+19 to 20j, all 20 bits        c(p,k) = stored value
4       bits 15j+14 to 15j, upper 15 bits      c(p,k) = stored value * 32
======  =====================================  ==================================

With T = 4 a write-back stores c(p,k)[19:5], so the five lower bits of an
adapted coefficient are lost when the set is written back and loaded again.

Active and shadow sets
~~~~~~~~~~~~~~~~~~~~~~

The active set sits in flops in the coefficient store, with its index and its
gain. A shadow set of the same form receives each LMS update. The shadow
becomes active at the start of the next segment (*Segment operation*), for the
samples presented in that first cycle, and ``seq_swap`` is high in that cycle.

After a core reset the active set is all zeros with index 0, and the store is
marked not loaded. ``seq_active_set`` always shows the active index.

Set-change sequence
~~~~~~~~~~~~~~~~~~~

A set change does not wait for a segment. The sequencer runs one fixed
sequence when ``CTRL.CORRECT_EN`` is 1 and any of these holds:

* the store is not loaded (after a core reset, or before the first load),
* ``seq_set`` differs from the active index,
* a reload command has arrived over the ring (``COEF_CMD`` = 3).

The sequence takes the index from ``seq_set`` when it starts, and then:

1. voids every segment that has not yet updated, clears the accumulators and
   the shadow's ready flag, and blocks segment starts until it ends;
2. writes the active set back to its index, only if the store is loaded, the
   new index differs from the active index, and the ring has not written the
   active index since that set was loaded;
3. reads the new set and loads it into the active set at once.

The write-back in step 2 keeps adapted coefficients under their own index. It
is skipped after a reset (the active set is only zeros then) and after a ring
write to that index (the new values written by the ring must survive), so a
reload of the same index loads the stored set unchanged.

The sequence has a fixed length. When ``seq_set`` is first presented with a
new index in cycle t, the new set is active from cycle t+8: the samples
presented in cycle t+8 are the first to use it, ``seq_swap`` is high in cycle
t+8, and ``seq_active_set`` shows the new index from cycle t+8. If a ring
access to ``u_coef_ram`` is in progress when the sequence starts, the sequence
waits for it, and the new set is active from cycle t+8+W with W at most 3.

A change of ``seq_set`` while a sequence runs is taken by a second sequence
that starts when the first ends, so its set is active exactly 8 cycles after
the first one. A reload, and the load after a core reset or while the store
is not loaded, have the same length, counted from the cycle in which the core
takes the reload command or the configuration with ``CORRECT_EN`` set: if the
core takes it in cycle t, the set is active from cycle t+8. While
``CORRECT_EN`` is 0 no sequence runs and ``seq_set`` is not looked at; the
sequence runs once the core takes a configuration with ``CORRECT_EN`` set.
A segment start that is due in cycle t+1 still happens, because it is
decided in the cycle before: a ready shadow is swapped in, the sequence voids
the segment, and a write-back stores the active set with that update. No
other segment starts while a sequence runs, including the cycle in which its
set becomes active.

A write-back writes the coefficients as the set word table gives them, the
active gain in bits 255 to 240, and zeros in every other bit.

Segment operation
-----------------

The sequencer runs segments while ``CTRL.CORRECT_EN`` and ``CTRL.ADAPT_EN``
are 1, ``seq_hold`` is low, a set is loaded and no set-change sequence runs.
Segments alternate between bank 0 and bank 1. Each bank has one transmit RAM
(``u_tx_ram0``, ``u_tx_ram1``) and one feedback RAM (``u_fb_ram0``,
``u_fb_ram1``).

Start of a segment
~~~~~~~~~~~~~~~~~~

A segment on bank b starts in cycle s when all of these hold:

* the conditions above,
* at least ``INTERVAL`` cycles have passed since the previous segment start,
* the previous segment's loopback window has closed,
* bank b has finished the alignment and update of its previous segment,
* ``DECIM`` is odd and at least 9.

In cycle s ``seq_fb_sync`` is high, and the feedback path restarts its
decimator on it. The segment latches ``OFFSET``, ``DECIM``, ``FB_DELAY``,
``STEP``, the active index and the active gain, and uses these values until
its update has finished, whatever the ring writes meanwhile. If the shadow was
ready two cycles before s, it becomes active for the samples of cycle s and
``seq_swap`` is high in cycle s.

Capture
~~~~~~~

The transmit samples presented in cycles s to s+255 are written to
``u_tx_ram[b]``, cycle s+w as word w (lane i in bits 16i+15 to 16i). A cycle
in that range with ``tx_valid`` low, or with ``CTRL.CORRECT_EN`` 0 in the
core, voids the segment (``VOID_CAUSE.TX_GAP``), because its samples did not
all pass through the active set. For the same reason a segment is void when
``CORRECT_EN`` is 0 in the core in cycle s-2: the filter applies
``CORRECT_EN`` from the third cycle after the core takes it (*Latency and
throughput*), so the first sample of a segment that starts two cycles after
the core takes ``CORRECT_EN`` set passes uncorrected.

Loopback window
~~~~~~~~~~~~~~~

In this section k numbers the feedback samples of a segment, and taps are
numbered j. Let D be the decimation factor (odd, 9 to 255), offset the sample
offset (0 to 2047) and f the programmed ``FB_DELAY`` (0 to 255). The system
programs the outside decimator with the same D, and sets f to the loop delay
in cycles. The feedback path
delivers its sample k with ``fb_valid`` high in cycle s + f + floor(D*k/8),
and that sample measures transmit index n(k) = offset + D*k of the segment.

The window is open in cycles s+f to s+f+257 (258 cycles). Every cycle of the
window with ``fb_valid`` high writes ``fb_data`` to ``u_fb_ram[b]`` at the
next address k, counting from 0. Addresses stop at 255, and the count goes on.
The window admits every k with D*k < 8*258, so the expected count is

    N(D) = floor(2063 / D) + 1

which is 230 for D = 9, 138 for D = 15 and 63 for D = 33. It does not depend
on the offset. When the window closes with a count other than N(D), the
segment is void and ``VOID_CAUSE.COUNT`` is set. A lost or extra sample
therefore voids the segment instead of shifting later samples onto the wrong
taps.

Alignment and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~~

When the window has closed and the LMS engine is free, alignment takes the
feedback samples k = 0 to N(D)-1 in order, one every two cycles. For each
one it computes n = offset + D*k. A sample with n > 2047 is skipped, and a
sample with n < T-1 is read and then skipped. For each sample with n up to
2047 alignment reads transmit words w-1 and w (w = n >> 3) in two cycles,
holds the first, and rotates the pair by n mod 8 to give x(n) and
the taps h(n) to h(n-T+1). Alignment of one segment takes at most 2*N(D)
cycles, 460 for D = 9.

For each aligned sample, with p = n mod 4:

* r(n) = (g * x(n) + 16384) >>> 15, with g the segment's gain,
* e = r(n) - fb(k), 18 bits, never saturated,
* acc(p,j) += e * h(n-j) for j = 0 to T-1 (30-bit products, 40-bit
  accumulators).

A segment holds at most 230 aligned samples, about 58 per phase, so an
accumulator cannot overflow.

The engine takes one aligned sample every two cycles, and its count a
segment, 2M + 4T + 10 cycles for M samples read, reaches the bound of
*Minimum interval* when every sample of the window aligns (152 cycles at
D = 33, ``OFFSET`` 0 and T = 4). Its two multiplies therefore have no
register of their own. Stage A loads at most on every second edge, and the
gain only at a segment's start, so the gain product, its rounding and the
error run over two cycles from stage A into ``c_error_q``. Stage B keeps only
the feedback word, because the feedback RAM's output changes with the next
sample's read. In the same way the tap products and their accumulation run
over two cycles from stage C into the accumulators, and stage D keeps only
its flags. The constraints name both as two-cycle paths, and the read of an
accumulator through ``read_select_q`` stays a one-cycle path.

The engine takes a closed segment in the fourth cycle after the last cycle of
its window, or once it is free, and its count runs from that cycle to the edge
that marks the shadow ready. M counts every sample with n up to 2047, the
skipped ones with n < T-1 included.

Update
~~~~~~

After the last sample, a segment that is not void updates the shadow:

    c'(p,j) = sat20(c(p,j) + (acc(p,j) >>> step))

where c(p,j) is the active coefficient at the time of the update, step is the
segment's ``STEP`` (values above 39 act as 39), and sat20 clamps to -524288
and 524287. The shadow takes the new coefficients with the active index and
gain, and is marked ready. If the shadow is already ready, the update waits
until it has been swapped or cleared. The accumulators are then cleared, and
the bank is free. Each segment carries the index of the set that was active at its start.
Because a set change voids every segment that has not updated, an update
always applies to the set that was active while its segment was captured,
and no separate index comparison is needed.

A void segment is not aligned. Its bank is free once its window has closed,
because the window always runs to its end. ``seq_hold`` and the ``CTRL`` bits
only stop new starts: segments already started run on.

``STATUS.UPDATES`` counts updates, and ``STATUS.VOIDS`` counts void segments,
both modulo 256. A segment that is void when it closes, three cycles after
the last cycle of its window, is counted then, with every cause that applied
to it until then. A set change counts at once every closed segment that has
not updated. Each segment is counted once, two counted in one cycle count
two, and ``VOID_CAUSE`` then holds the causes of both.

A ready shadow waits for the next segment start. With ``ADAPT_EN`` cleared
or ``seq_hold`` high it stays pending, and the next set change discards it.

Minimum interval
~~~~~~~~~~~~~~~~

The sequencer holds a start until the conditions above hold, so a small
``INTERVAL`` runs segments at the smallest interval that they allow. Two
rules bound it. The window of one segment closes f+258 cycles after its start,
so starts are at least f+258 apart. The LMS engine aligns and updates one
segment at a time, in at most 2*N(D) + 4T + 10 cycles, and no segment starts on a
bank whose previous segment the engine has not finished. Back-to-back
segments therefore settle at an interval of at least f+258 and at most
max(f+258, 2*N(D) + 4T + 10) cycles, which is max(f+258, 486) for D = 9 and
T = 4.

SRAM enables
~~~~~~~~~~~~

An SRAM draws its access current in every cycle in which its chip enable is
high, whether or not anything uses the word that it reads. We therefore raise
an enable only for a write, or for a read whose word is used. The macro's
clock pin draws power on every edge it sees, enabled or not, so each SRAM
wrapper gates the macro's clock with the chip enable of the same cycle
(*Scan and clock gating*). The macro sees an edge only in a cycle in which it
makes an access. A RAM enabled in
cycle c makes its access on edge c, and the word that it reads stays on its
output until its next access. The table lists every access of the five RAMs.
Each chip enable is low in every cycle that the table does not name, and each
write enable is high exactly in the write rows. Here s is the cycle in which a
segment on bank b starts, c a cycle of its loopback window, a the cycle in
which a newly loaded set becomes active, and t the cycle in which the core
takes a ring read or write command.

================  ==========  ==============================  ========================
Instance          Access      Enabled in                      Read word used
================  ==========  ==============================  ========================
``u_tx_ram[b]``   Capture     Cycles s+1 to s+256, word w in  Not read
                  write       cycle s+1+w
``u_tx_ram[b]``   Alignment   Two consecutive cycles for      Word w-1 by the held
                  read        each sample with n <= 2047:     lanes and word w by
                              word w-1 (255 for w = 0), then  stage A, each on the
                              word w                          edge after its read
``u_fb_ram[b]``   Window      Cycle c+2 for each window       Not read
                  write       cycle c with ``fb_valid``
                              high, at address k while k is
                              below 256
``u_fb_ram[b]``   Alignment   With word w of sample k, at     fb(k) by the LMS engine,
                  read        address k                       two edges after its read
``u_coef_ram``    Write-back  Cycle a-3, at the old index     Not read
``u_coef_ram``    Set read    Cycle a-2, at the new index     The active set and gain,
                                                              on edge a-1
``u_coef_ram``    Ring write  Cycle t+1, at ``COEF_INDEX``    Not read
``u_coef_ram``    Ring read   Cycle t+1, at ``COEF_INDEX``    The core's word register
                                                              on edge t+2, and then
                                                              the ring
================  ==========  ==============================  ========================

Alignment reads the two transmit words of a sample and its feedback word in
two consecutive cycles, and the next sample follows at once, so the RAMs of
the bank being aligned are enabled in every cycle of the pass. A few of these
reads are not used, and the frozen RTL keeps them:

* Word w-1 is loaded into the held lanes for every sample, but the held lanes
  reach taps only for samples with n mod 8 below T-1. With T = 4, five of
  every sixteen transmit reads of a pass are therefore not used.
* A sample with n < T-1 is read like the others and then skipped. Only the
  first sample of a segment can be one, when ``OFFSET`` is below T-1.
* A set change stops alignment at once, and the words of the reads still in
  flight are dropped, as are those of a pass whose segment the change voids.
* A ring read whose request a ring reset withdraws still reads the RAM, and
  its word is dropped.

Resets
------

Both resets are asserted asynchronously at the pins. Each one is passed
through its own reset synchronizer of two flops, for assertion and for
release alike, so every flop of a domain sees the reset change on the same
edge. The domain is in reset from the third edge after the pin falls to the
second edge after it rises, and acts normally from the third edge after it
rises. Before the third edge after the pin falls, outputs go on as before. The
first stage of each synchronizer is not scanned. Reset is then an ordinary synchronous path. No
flop has an asynchronous reset, because the ASAP7 scan flop has none.

Core reset
~~~~~~~~~~

``rst_n`` must stay low for at least 26 ``clk`` cycles (20.8 ns) at 1.25 GHz,
and for at least 24 cycles (21.8 ns) at 1.1 GHz.

The minimum comes from the crossings. The core's ready flag
(``u_ring.core_ready_q``) is low while the core is in reset, and before the
core leaves reset the ring node must see the flag low and drop its requests,
and the core's synchronizers must see those requests low. The handshakes are
then idle on both sides when the core starts again. This takes up to five
``ring_clk`` cycles (20 ns) after the flag falls:

* up to one cycle until the first ring edge, and one more when that edge
  samples the flag as it changes;
* one cycle through the second stage of the ring node's synchronizer, and
  one for the requests to fall;
* three ``clk`` edges through the core's synchronizers, 2.4 ns at 1.25 GHz
  and 2.7 ns at 1.1 GHz, which fit in a fifth ring cycle.

The flag falls on the third ``clk`` edge after the pin falls and rises on the
third edge after it rises, so it is low for as many cycles as the pin, less
one where the core's reset synchronizer samples the pin as it changes. A
reset of L cycles therefore needs L - 1 cycles of at least 20 ns. At 800 ps
that is 25 cycles (20.0 ns), so L = 26. At 909 ps it is 23 cycles (20.9 ns),
so L = 24. Note that the 24 cycles of 1.1 GHz last only 19.2 ns at 800 ps.

During a core reset and after it:

* ``dac_valid`` and ``dac_data`` are zero, the sequencing outputs are zero and
  ``tx_*``, ``fb_*``, ``seq_set`` and ``seq_hold`` are ignored;
* the filter history is zero, the active set is zero with index 0 and the
  store is not loaded, the shadow is not ready, every segment is void and the
  accumulators are clear;
* the core's copy of the configuration returns to its reset values;
* the saturation flag is 0, and the ring node drops a pending ``SAT_CLEAR``
  request while it sees the core not ready;
* the contents of the SRAMs are kept.

When the core leaves reset the ring node sends the whole configuration again.
If ``CTRL.CORRECT_EN`` is 1, the set-change sequence then loads set
``seq_set``.

Ring reset
~~~~~~~~~~

``ring_rst_n`` must stay low for at least 8 ``ring_clk`` cycles (32 ns).

During a ring reset ``ring_out_valid`` is 0 and ``ring_in_*`` is ignored,
so a frame that is being forwarded when the reset takes effect is cut short,
and the next node does not execute it. The
ring registers return to their reset values. After the reset the ring node
sends this configuration to the core, so the core also returns to its
configuration reset values (correction and adaptation off). A coefficient
command that was in progress is abandoned on the ring side and completed or
dropped on the core side, and the core's handshakes return to idle. A pending
``SAT_CLEAR`` request is dropped and the saturation flag is kept, because the
bundle sent after the reset carries no clear.

Both resets together act as a core reset followed by the configuration being
sent once both domains are out of reset.

Crossings between clocks
------------------------

``clk`` drives everything except the ring node's own logic, which runs on
``ring_clk``. Three four-phase request and acknowledge handshakes cross
between them, each with data held stable while its request is high, and each
idle at zero on both sides:

==========  ===========  =========================================================
Handshake   Started by   Carries
==========  ===========  =========================================================
config      ring         The whole configuration (``CTRL`` to ``STEP``) and the
                         ``SAT_CLEAR`` request, to the core
coef        ring         A coefficient command, index and 256-bit word to the core,
                         and the 256-bit word read back
status      ring         ``STATUS`` fields from the core, requested continuously
==========  ===========  =========================================================

The core side also holds what it returns, the status fields and the word
read from ``u_coef_ram``, in its own registers from the cycle it raises the
acknowledge until the request falls. Requests and acknowledges pass through
two-flop synchronizers. The side that
receives a request acts only after it has seen that request low once since
its own reset, so a request left high across a reset is never taken twice.
The ring side raises a request only when the synchronized acknowledge is low.
A synchronized core-ready flag, low while the core is in reset, tells the
ring side to drop its requests and refuse commands. Apart from the figures
that this specification and the interface document give, the delays of the
three handshakes are free.

The saturation flag crosses inside the config and status handshakes, with no
scheme of its own. The ``SAT_CLEAR`` request is bit 47 of the held bundle
(``cfg_hold_q``), and ``SATURATED`` is bit 27 of the status word
(``status_hold_q`` on the core side, ``status_copy_q`` on the ring side). Both
are the most significant bits, so every field keeps its bit number of version
1.0. The core looks at the request only on the edge on which it takes the
bundle, and the flag is held and copied with the other status fields.

Register ring
-------------

Frames
~~~~~~

The ring carries frames of six bytes on consecutive ``ring_clk`` cycles with
``ring_in_valid`` high:

======  =================================================================
Byte    Content
======  =================================================================
0       Header: bit 7 WRITE, bit 6 DONE, bit 5 REFUSED, bit 4 reserved,
        bits 3 to 0 HOP
1       Register address (bytes; registers at multiples of 4)
2 to 5  Data, least significant byte first
======  =================================================================

The node forwards every byte it receives to ``ring_out_*`` exactly three
``ring_clk`` cycles later, changed as follows. A frame that arrives with DONE
zero and HOP not zero is forwarded with HOP less one and is not executed. A frame that
arrives with HOP zero and DONE zero is executed by this node and forwarded
with DONE set, with REFUSED set if the node refused it and cleared otherwise,
and, for a read, with the register's value in bytes 2 to 5. A frame that
arrives with DONE set is
forwarded unchanged, whatever its HOP. A cycle with ``ring_in_valid`` low ends a frame, and six
consecutive bytes with ``ring_in_valid`` high are one frame, so frames may
follow each other with no gap. A frame that ends before its sixth byte has
its header changed as above, and a read also carries the register bytes that
had already left, but nothing is executed: a cut write changes no register.
An address that is not a multiple of 4 is unmapped.
Whether a command is refused is decided from the state in the cycle in which
the header leaves the node, and a refused command is not executed.

Registers
~~~~~~~~~

The register map is in the interface document. Configuration registers are
held in the ring node and copied to the core by the config handshake whenever
one is written, after a ring reset and after the core leaves reset. A write
during a transfer is sent by the next transfer.

``CTRL`` bit 2, ``SAT_CLEAR``, is not stored with ``CTRL``. A ``CTRL`` write
with the bit at 1 sets a clear request (``sat_clear_q``), which rides in the
next bundle and is dropped on the ring edge that launches that bundle. A write
in the ring cycle that launches an earlier bundle also makes the configuration
pending again, so the request is kept for the next bundle, and the earlier one
carries the request as it stood before the write. A ``CTRL`` write with the bit
at 0 leaves a pending request in place. The bundles sent for writes to the
other configuration registers carry the request as it stands, normally 0, so
they never clear a clip that firmware has not read. A ring reset drops the
request, and so does the core-ready flag while it is low, so the bundle sent
after either reset carries no clear. Version 1.0 ignores ``CTRL`` bit 2.

``STATUS.CFG_PENDING`` falls on the ring edge that launches a bundle. The
request passes the two-flop synchronizer, and the core takes the bundle on the
next edge, about three ``clk`` cycles (2.7 ns) after the launch and within the
same ``ring_clk`` cycle. A read that finds ``CFG_PENDING`` at 0 was therefore
sampled after the take, unless the core went into reset meanwhile, which
clears the flag as well. A ``STATUS`` read that starts 20 ``ring_clk`` cycles
later shows the flag as it stood after the take, because the status copy is
at most 20 ``ring_clk`` cycles old.

A coefficient command (``COEF_CMD`` = 1 read, 2 write, 3 reload) is refused
while the previous command is busy or the core is not ready. A write of 0 to
``COEF_CMD`` does nothing when no command is busy. While a command is busy or
the core is not ready, a write to ``COEF_CMD`` is refused whatever its value.
A command is sent to the core only after every configuration transfer
pending when it was written has completed, so the core
always sees configuration and commands in the order in which they were
written. A reload takes its index from ``seq_set``, not ``COEF_INDEX``, and
is done once the core has taken it. With ``CORRECT_EN`` 0 in the core a
reload does nothing. While a command is busy, writes to ``COEF_INDEX`` and
``COEF_WORD0`` to ``COEF_WORD7`` are refused (REFUSED in the frame header),
so the word and index that the core uses stay stable. A read command
overwrites the window when it completes. A read copies set
``COEF_INDEX`` into ``COEF_WORD0`` to ``COEF_WORD7``; a write stores the
window to set ``COEF_INDEX``. A ring write to the active index does not change
the active set, and it marks that index as written for the next set-change
sequence.

Scan and clock gating
---------------------

Every flop except the first stages of the synchronizers is replaced by a scan
flop (ASAP7 ``SDFH``, which has only an inverted output, so chains invert)
after the floorplan. Chains are stitched by location after global placement,
one clock domain per chain and at most 400 flops each. ``scan_en`` selects
shift. In shift mode both clocks run at 10 ns, and ``scan_en`` has the scan
inputs' budget of 455 ps against both, so the shift constraints time its net
to the SE pin of every scan flop and clock gate.

Every register group with an enable is clocked through ``dpc_clock_gate``, an
ASAP7 ICG cell whose test enable is ``scan_en``, so every flop shifts in
scan mode. The filter pipeline runs every cycle and is not gated.

Each SRAM wrapper clocks its macro through a ``dpc_clock_gate`` of its own
(``u_gate``), enabled by the macro's chip enable. The enables come from
registers (``tx_ce_q``, ``fb_ce_q``, ``ram_ce_q``), so the gate's latch sees a
stable enable well before the edge. A gate that stays shut returns no edge,
and the macro's output keeps the last word read, which the enable table
already assumes. In scan mode ``scan_en`` opens all five gates.

Size
----

The filter and the LMS engine scale with T, and throughput does not. Trial
synthesis at T = 2, 3 and 4 gave 16,149, 20,349 and 24,244 cells, all short of
the 50,000 placed cells of the plan, so the block is built with T = 4, the
largest accepted value. Its planned size is corrected to the measured one,
about 26,000 cells at placement and 33,000 after the clock tree and hold
repair (integration notes, section Size).

Floorplan
---------

The outline is a rectangle of aspect 1.5:1, long side east to west, fixed at
RTL freeze. Transmit samples enter on the west edge and corrected samples
leave on the east edge, both in lane order. The feedback ADC and sequencing
pins sit on the south edge, the ring on the north edge, and ``clk`` at the
centre of the south edge (on version 2.0 at the same distance from the
feedback pins as on 1.3). Signals route on M1 to M7, with M8 and M9 for power.

The outline, the macro row and the lane slices are derived from the
synthesized netlist in the integration notes, section Floorplan.

Floorplan of the compact derivative
-----------------------------------

Version 2.0 is a second level, ``nukus_dpc_compact``, built from the same
synthesis as release 1.3 with the same RTL, bench, function, clocks, port
budgets, uncertainties and OCV. Its goal is a die of at most 16,163 um2,
85% of 1.3's. It keeps 1.3's height of 112.590 um, so that the west and
east pins, which follow the lane slices from the top of the core, keep their
places, and takes the area out of the width. The derivative departs from two
targets of this specification by intent: the 54% start utilization and the
aspect of 1.5 belong to 1.3's outline, which stays. The derivative's outline
target is its die area, which its sign-off limits hold.

The width is set by the macro row and the regions around it, not by the lane
band. The macros take 83.41 um of the width (three 16.72 um RAMs and the
33.25 um coefficient RAM), the gap beside the feedback RAMs 4.32 um and the
core margins 4.32 um. The rest are two logic channels: the capture channel
between the transmit RAMs and the coefficient channel between the feedback
RAMs and the coefficient RAM. Stages 1 and 2 of the band must stand above
logic rows, never above an SRAM: about 1,200 filter nets cross the band
there, the band carries about 550 of them, and the rest leave it southward,
which over an SRAM only M6 can take (run R06).

Region budget
~~~~~~~~~~~~~

``make region-budget`` takes the cell area of each unit on 1.3's final
layout from the sign-off's instance list of that layout. The flat netlist
names only registers, clock gates and SRAMs by unit, so every other cell
takes the unit of the nearest named cells in its fan-out, as the layout
picture colours them. Each cell counts in the region of 1.3's floorplan that
its centre lies in, and each region's area moves to the region of the same
name in the derivative's floorplan. The regions are the lane band west and
east of the transmit RAMs' east edge, the two channels, the rows above the
coefficient RAM and the spare rows above the other macros, each without the
macro halos (``regions`` in ``flow/geometry.tcl``). What a region of the
derivative cannot hold at the placer's target density of 0.62 spills to the
regions beside it: the capture channel into the band's west part above the
transmit RAMs, the band's east part and the coefficient channel into the rows
above the coefficient RAM. The budget passes when every region ends at or
under 0.62. Figures of run R26 (4,582.8 um2 of standard cells on 1.3's final
layout):

=========================  ========  =========  ==========  ========  ==========
Region                     1.3 um2   2.0 rows   Budget um2  Budget    Placed
                                     um2                    density   density
=========================  ========  =========  ==========  ========  ==========
Band, west part            214.9     1,000.0    298.6       0.299     0.416
Band, east part            1,329.9   1,705.2    1,057.2     0.620     0.706
Capture channel            837.3     1,215.4    753.5       0.620     0.522
Coefficient channel        2,157.3   2,582.5    1,601.1     0.620     0.567
Above the coefficient RAM  5.7       1,412.4    834.5       0.591     0.346
Above the other macros     36.0      138.6      36.0        0.259     0.436
All regions                4,582.8   8,054.0    4,581.0     0.569
=========================  ========  =========  ==========  ========  ==========

The placed density is the derivative's own placement before the clock tree
and hold repair, which add about 7% of the cell area. The placer fills the
band's east part above the budget and leaves the rows above the coefficient
RAM below it, and the final placement's overflow stays within the limit
(section Trial and freeze).

Macro row and stage centres
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With 1.3's 24 um capture channel the coefficient channel is 27.4 um wide
between the macros (23.1 um of rows) at a core of 139.2 um, and the east side (the coefficient channel and the rows
above the coefficient RAM) would have to hold 2,166 um2 in 3,467 um2 of rows,
0.625, over the density. The capture channel is therefore 6 um narrower
(``capture_channel`` 18 um): its 1.3 content of 837 um2 is then 0.69 of its
rows, and the LMS engine's surplus of 84 um2 moves into the band's west part,
which 1.3 leaves almost empty. The coefficient channel grows to 33.4 um
between the macros (29.1 um of rows). The
macro order, the turns of the macros, the 4.32 um gap beside the feedback
RAMs and the halo of 2.16 um stay as in 1.3.

The stages move with the channel. Stage 1's wall (14 columns at 1.566 um,
odd lanes 10.8 um east) spans 78.0 to 111.5 um and stands over the
coefficient channel (76.8 to 105.9 um) and the rows above the coefficient
RAM, and stages 2 to 4 stand over those rows. Stage 0 stands over
``u_tx_ram1`` and the feedback RAMs, as in 1.3. The gaps between stages hold
each stage's logic and are narrower than 1.3's: 14.9 um from stage 0 to
stage 1 (19.1 um in 1.3) and 3.5 um from the last column to the core's east
edge (5.1 um). The stage centres are 0.3797, 0.6240, 0.8245, 0.9007 and
0.9582 of the core width (``stage_centres`` in
``flow/levels/nukus_dpc_compact.tcl``).

===================  ==============================  ==============================
Item                 1.3                             2.0
===================  ==============================  ==============================
Die                  168.885 x 112.590 um,           143.500 x 112.590 um,
                     19,014.8 um2                    16,156.7 um2 (85.0%)
Core                 164.538 x 108.270 um            139.158 x 108.270 um
Aspect               1.5                             1.27
Capture channel      24 um                           18 um
Coefficient channel  52.7 um                         33.4 um
Start utilization    0.540                           0.638
===================  ==============================  ==============================

Pins and supply
~~~~~~~~~~~~~~~

The west and east pins stand at their 1.3 places, layers and shapes, the
east ones at the same distance from the narrower die's edge. The north and
south pins keep their edges and their order. The south group is placed from
the feedback RAMs' pin edge, as in 1.3, where the die's centre happens to
fall 1.584 um east of the first feedback pin: on the derivative the clock
stands at that distance from it, at x = 78.396 um (``south_group_anchor``
and ``south_group_offset`` in the level's settings). The ring pins stay at
the centre of the north edge. ``make pin-check`` holds these against 1.3's
layout from the same commit.

The standard cells' current density outside the macros rises by a fifth,
and each supply net has 25 or 26 M9 straps in place of 30 or 31. The
block's own static drop must stay at most 1.3's 1.51%, so that the top keeps
0.49 points of the 2%. With 1.3's grid the derivative, built as ``make
signoff`` builds it, dropped 1.517% on VDD (run R29), at a clock leaf buffer
on the capture channel's east edge, where the rails run 5.7 um to the
channel's one VDD M5 strap. Halving the M5 pitch cut the drop to 1.17%, but
its via stacks block M4, and the band's overflow rose over its limit. M8
carries power alone, so the derivative's M8 straps stand at 5.4 um in place
of 10.8 um, which costs no signal track and doubles the joints between the M7
mesh and the M9 straps: 1.448% with an overflow of 92 tracks (run record
R27). The rest of the grid is 1.3's: M5 straps at 10.8 um, M6 at 5.4 um, M7
at 10.8 um and the M9 supply straps at 5.4 um, 1.6 um wide on M8 and M9.

Since version 2.3 the M5 straps of both levels are 0.216 um wide, in place
of 0.12 um. The via stack from each rail to a strap is one row of cuts as
wide as the strap, and at 0.12 um its cuts held about 20 ohms, so that the
drop at the lane band's straps was already over half of the worst. The
wider stack has twice the cuts and the same height on M4, and the row-end
pairs below are as wide, so that they take the same stack. The derivative's
M5 set also stands 2.7 um, a quarter of the pitch, west of its centred
place. Centred, its straps fall on stage 1's register walls, where the most
wires cross the band, and the stacks take about 3 of the 17 horizontal
tracks of a gcell edge there (run record R37).

Since version 2.2, at both levels, every row that ends beside an SRAM halo
with no M5 strap of each supply within 1.5 um of its end gets a strap pair
of its own, 0.3 um in from the end, over the rows that end there. The M5
straps over each SRAM stop at its halo, so such a row was fed from one side,
and the worst drop of both levels stood on these stubs (run record R31).
Each rail must stay at most 1.30%, with none of its 20 worst instances on
rail fed from one side. The pairs are drawn after placement, so that the
placement does not move for them (run record R34).

Trial and freeze
~~~~~~~~~~~~~~~~

The first trial placement (run R26) routed globally with 130 tracks over the
adjusted capacity at the first global route, against 128 after the fix of
run R06 and 112 for 1.3, and 90 at the final placement against the limit of
115 and 1.3's 93. The overflow lies at the band's register walls, not over a
channel or an SRAM, and setup at the flow's last stage was +31.1 ps, so the
width was frozen at this trial. The release layout, with the M8 straps of
the grid check, has 92 tracks at the final placement (run R30).

Clocking
--------

The core clock has one tree from the south pin. A trunk runs north to the
middle of the register mass and feeds a balanced tree on M5 to M7 with a
non-default rule. The SRAM clock pins hang on the register tree. Insertion
delay must stay at or below 350 ps and skew at or below 80 ps at SS in both
modes, because the upconversion block and the DAC interface launch and
capture at our edges with their clocks balanced at the top. The ring clock has
its own small tree.

Each SRAM clock gate is taken off the clock net while the tree is built, and
then fed from a branch of the register tree, one level or more above the
leaves, through a small tap buffer placed at the branch's pin nearest the
gate. A clock buffer beside the macro drives the 25 fF macro clock pin, since
the ICG alone cannot hold that pin within the 60 ps limit (design review,
finding P3). The flow tries every branch with two tap sizes and five buffer
sizes. It refuses a choice that leaves any pin from the tap's output to the
macro's clock pin above 46 ps on placement estimates (since version 2.2; the
macro and gate pins alone, at 50 ps, let the buffer's own output reach
56.8 ps after routing), the tap's input on the branch above the tree's
50 ps, or that makes the latest register more than 1 ps later, and keeps
the one whose macro pin arrives nearest the middle of the registers'
arrivals, so the SRAM read paths into the alignment rotate keep their slack.
Since version 2.2 every pin of both clock trees stays at or under 54 ps at SS
(run record R34).

The top balances its port registers to the mean ``clk`` arrival at our
registers, 182.5 ps at SS and 111.9 ps at FF in version 1.1 (integration
notes, section Clocks). Version 1.2 must drop in without a change at the top,
so its mean arrival stays within 10 ps of those figures at each corner, and
so does that of 1.3. The tree stage estimates the mean arrival at SS, which
read 7.0 ps under the sign-off's figure on the routed layout of run R21, and
aims the estimate at 180 ps, within 4 ps, for a sign-off figure near the
middle of the window (187 ps). A tree that comes out later has its levels
moved to the SLVT buffers of the same size, a whole level at a time from the
root, which makes every register earlier alike and keeps the skew. The
stage stops on an estimate outside the allowance.

The transition on every clock path is limited to 60 ps at every corner and in
both modes, by ``set_max_transition -clock_path`` in the constraints. Sign-off
allows 60 ps at the clock pins at TT. Slews at SS are about a third larger
than at TT, so holding the same figure at SS binds the tree there and leaves
the TT check that margin. The tree is built to 50 ps at SS, which leaves
10 ps for extraction after routing. ``make signoff`` reads the slew at every
pin of both trees at SS, TT and FF in each mode, and fails where one is over.

Power
-----

Power is read by the sign-off at the typical corner, on the final netlist
with its parasitics and the activity of the bench's workload run at the core
clock, clock gates included. Each SRAM counts its Liberty power and 3 mW on top, so
15 mW of the total is fixed. Version 1.2 must draw at most 35.0 mW there,
against 43.6 mW for version 1.1.

The saving comes from the SRAM clock pins. Their Liberty charges 1.345 pJ on
every clock edge, 2.96 mW a macro at 1.1 GHz, and the macros are idle in most
cycles of the workload. The standard cells give up the hold buffers that
served only the flow's hold margin, which is 4 ps since version 1.2. Version
1.2 draws 31.8 mW (run R18).

Version 1.3 must keep the energy per sample of 1.2, 3.617 pJ, which is
36.2 mW at 10 GS/s. The 15 mW that the analysis adds for the SRAMs does not
grow with the clock, so the standard cells and the SRAMs' Liberty power have
about 2 mW for the faster clock. The changes of the speed grade take 354
flops out (21 in each filter lane and 186 in the LMS engine), and synthesis
maps to LVT alone, so that SLVT stands only where repair needed it. Version
1.3 draws 32.7 mW at 1.25 GHz (run R25).

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers, as the
specification's limits state. The top balances its clocks to our insertion
delay, which is why that delay is capped at 350 ps. Minimum input and output
delays are 0. ``rst_n`` and ``ring_rst_n`` are asynchronous inputs into
their reset synchronizers and are bounded by a maximum delay of one core
cycle. ``scan_in`` and ``scan_out`` connect to the south neighbours' test logic and
take the feedback ADC's input budget and the DAC interface's output budget,
against their chain's clock. The functional port budgets also hold in shift
mode.

=======================================  ==========  ========  ================
Ports                                    Direction   Budget    Clock
=======================================  ==========  ========  ================
``tx_data``, ``tx_valid``                in          360 ps    ``clk``
``fb_data``, ``fb_valid``                in          455 ps    ``clk``
``seq_set``, ``seq_hold``                in          455 ps    ``clk``
``dac_data``, ``dac_valid``              out         410 ps    ``clk``
``seq_fb_sync``, ``seq_swap``,           out         410 ps    ``clk``
``seq_active_set``
``ring_in_data``, ``ring_in_valid``      in          2.0 ns    ``ring_clk``
``ring_out_data``, ``ring_out_valid``    out         2.0 ns    ``ring_clk``
=======================================  ==========  ========  ================

The sequencing ports connect to the same south neighbours as the feedback
ADC, so they take its input budget and the DAC interface's output budget.
Every input port is driven by ``BUFx4f_ASAP7_75t_L``, and every output port
drives 4 fF, a short wire into one neighbouring flop. Every port is
registered directly inside the block, so the budgets leave most of the cycle
for the wire from the pin to its register.

Verification
------------

The bench of version 1.1 checks every output against the reference model,
and it stays unchanged for the 1.25 GHz grade. It was written for a 909 ps
core clock, and three of its figures hold at that period only:

* it counts the status copy's age of 20 ``ring_clk`` cycles as 92 ``clk``
  cycles, where 800 ps needs 100;
* its core resets last 24 cycles, which is 19.2 ns at 800 ps and shorter
  than the minimum above;
* its take-edge run needs 4,000 ``clk`` cycles to line up with 909
  ``ring_clk`` cycles.

At 909 ps the ring edges also move through every phase of the core clock in
the course of a run. At 800 ps a ring cycle is exactly five core cycles, so
every ring edge keeps one phase to the core edges and a run would see the
crossings at that phase only.

We therefore run only the workload at 800 ps, which gives the power and the
throughput at the clock of the speed grade. Every other run, in the bench
and in its extra builds, keeps 909 ps. Its plusargs carry
``+period_ns=0.909`` ahead of the core period that the sign-off adds last,
because the bench takes the first value that it finds. The Makefile runs the
bench with the same periods.

The reset cases at the 1.25 GHz minimum run at 800 ps in a bench of their
own, ``tests/dpc_reset_check.sv``, with correction on and adaptation off. It
checks the outputs against the reference model in every cycle, the register
values and the set load after each reset, and a ring access in the first
ring cycle that the specification allows after each reset. The cases are:

* each reset alone in mid-traffic, and both together;
* the core reset started in every core cycle, the ring reset in every ring
  cycle, and both together in every third core cycle, of a configuration
  transfer, a coefficient read and a coefficient write;
* a start from random flop and memory states, in the project's own runs
  (``make reset-check``).

Each seed places the ring edges at another phase of the core clock. A
simulation has no metastable edge, so it cannot show the margin that the
minimum keeps for one. Core resets of 25 and of 12 cycles pass the bench as
well, and one of 4 cycles, shorter than a ring cycle, fails it.

RTL freeze
----------

The RTL is frozen at commit 395475d, the commit that gave the first clean
sign-off. With 54% starting utilization the frozen netlist gives a die of
168.885 x 112.590 um (19,015 um2) and a core of 164.538 x 108.270 um
(17,815 um2). This outline is now fixed. After the freeze an RTL change
needs a reason from a report, a review or a failing test, given in its
commit.

Version 2.3 changes the RTL of 2.2 in the sequencer, the capture unit and
the ring node (commit 3c85d4c), and both levels are laid out again from
synthesis. The RTL of 2.3 is frozen at that commit. Each change has its
reason from a case of the bench that fails on the RTL of 2.2, at 800 and
909 ps and at T = 4 and 2:

* A change of ``seq_set`` while a sequence ran started the second sequence
  in the cycle in which the first set became active, from ``seq_set`` of the
  cycle before. With 41 presented in cycle t, 42 from t+3 to t+7 and 41 from
  t+8, sets swapped in at t+8, t+15 and t+22 instead of once at t+8, and a
  change kept from t+3 made the second set active at t+15 instead of t+16.
  While ``seq_set`` alternated, such sequences left a waiting ring command
  no cycle, and a ``COEF_CMD`` read stayed busy (run ``set_change_timing``).
  The sequencer now starts no sequence in the first cycle of a new set
  (``settle_q``).
* The sequencer used ``CORRECT_EN`` one cycle after the core took it. A
  segment started in cycle t+2 after ``CTRL`` 2 was taken over 1 on the edge
  that ends cycle t, and a load taken with ``CORRECT_EN`` was active at t+9,
  after a core reset too (run ``correction_switch``).
* ``CORRECT_EN`` at 0 during a capture did not void the segment, and its
  update, formed from output that had no correction, reached the shadow
  (run ``capture_correction``). The capture unit now marks the gap from the
  core's ``CORRECT_EN`` of the cycle and of two cycles before
  (``correct_q`` to ``correct_d2_q``).
* A reload taken with ``CORRECT_EN`` 0 ran once correction came back, and
  loaded the stored set over the adapted one (run ``reload_correction_off``).
* A frame cut after its header left with the header unchanged, and a
  ``STATUS`` read in the ring cycle in which the core-ready flag fell mixed
  ``CORE_READY`` 0 with the old fields (run ``ring_node``).

Ports, register map and fields, latency, throughput, outlines and pins are
those of 2.2. The changes add four registers, each a scan flop stitched like
the others. In the same relayout the shift constraints time ``scan_en``
(section Scan and clock gating), and the M5 straps of both levels are
0.216 um wide (section Floorplan of the compact derivative).

Version 1.3 is laid out again from RTL with two RTL changes, each with its
reason from the timing of the 1.2 layout at 800 ps (run R19): the filter
lane's clamp moves to the output stage and its low sum bits into the
carry-save stage (commit e1f23a6), and the LMS engine's multiplies become
two-cycle paths (commit caa6a29). The RTL of 1.3 is frozen at commit
caa6a29. Its ports, register map and fields, latency, throughput, cycle
relations, outline and pins are those of 1.2, and of the reset behaviour only
the core reset's minimum length changes.

Version 1.1 changed the RTL after the freeze to add the saturation flag, as
an ECO on the routed 1.0 database. Version 1.2 folds that change into the
RTL and lays the block out again from synthesis. Its only other RTL change is
the SRAM clock gate in each wrapper, and the RTL of 1.2 is frozen at commit
5f81927. Ports, registers and fields, latency, throughput, the reset
behaviour, the outline and the pins are those of 1.1. The saturation change
added 13 registers, each a scan flop stitched like the others:

=======================  ============  ====  ====================================================
Register                 Clock         Bits  Holds
=======================  ============  ====  ====================================================
``sat_q``                ``clk``       8     Clamp decision, one in each lane
``saturated_q``          ``clk``       1     The saturation flag
``sat_clear_q``          ``ring_clk``  1     Pending ``SAT_CLEAR`` request
``cfg_hold_q[47]``       ``ring_clk``  1     Request in the held bundle, gated with the bundle
``status_hold_q[27]``    ``clk``       1     Flag in the core's status word, gated with the word
``status_copy_q[27]``    ``ring_clk``  1     Flag in the ring side's copy, gated with the copy
=======================  ============  ====  ====================================================
