Nukus-DPC interface
===================

This document lists what is seen at the ports and registers of ``nukus_dpc``,
and the outcome wherever two requests can meet on one address or resource.
Cycle numbering and the arithmetic are those of the Nukus-DPC
specification. It describes version 1.3, the 1.25 GHz grade, whose ports and
registers are those of versions 1.2 and 1.1. Version 1.1 added the
saturation status to version 1.0.

Ports
-----

==========================  =====  ======  ========  =====================================
Port                        Dir    Width   Clock     Function
==========================  =====  ======  ========  =====================================
``clk``                     in     1                 Core clock, 800 ps
``rst_n``                   in     1       async     Core reset, active low
``tx_data``                 in     128     clk       Eight transmit samples, lane i in
                                                     bits 16i+15 to 16i
``tx_valid``                in     1       clk       The cycle's samples are valid
``dac_data``                out    128     clk       Eight corrected samples, lane order
``dac_valid``               out    1       clk       ``tx_valid`` five cycles earlier
``fb_data``                 in     16      clk       One feedback ADC sample, signed
``fb_valid``                in     1       clk       ``fb_data`` holds a sample
``seq_set``                 in     6       clk       Requested coefficient set
``seq_hold``                in     1       clk       Hold off new segments
``seq_fb_sync``             out    1       clk       High in the first cycle of a segment
``seq_swap``                out    1       clk       High in the first cycle that uses a
                                                     newly activated set
``seq_active_set``          out    6       clk       Index of the active set
``ring_clk``                in     1                 Ring clock, 4.0 ns
``ring_rst_n``              in     1       async     Ring reset, active low
``ring_in_data``            in     8       ring_clk  Ring byte from the previous node
``ring_in_valid``           in     1       ring_clk  ``ring_in_data`` holds a byte
``ring_out_data``           out    8       ring_clk  Ring byte to the next node
``ring_out_valid``          out    1       ring_clk  ``ring_out_data`` holds a byte
``scan_en``                 in     1       both      Scan shift enable
``scan_in``                 in     C       both      Scan chain inputs
``scan_out``                out    C       both      Scan chain outputs
==========================  =====  ======  ========  =====================================

``rst_n`` must stay low for at least 26 ``clk`` cycles (20.8 ns) at 1.25 GHz,
and 24 cycles (21.8 ns) at 1.1 GHz, as the specification derives in its
section Core reset. ``ring_rst_n`` must stay low for at least 8 ``ring_clk``
cycles.

C, the number of scan chains, is set in the top module (``SCAN_CHAINS``).
Before scan insertion the scan outputs are tied low. All outputs are driven
from registers, except ``scan_out`` in shift mode.

Registers
---------

Registers are 32 bits wide at byte addresses on the ring. Bits not listed read
0 and ignore writes. A read of an unmapped address returns 0, and a write to
it is ignored. Both are acknowledged with DONE. A write to a RO register is
ignored and acknowledged with DONE.

=======  ==============  ====  =========  ==============================================
Address  Name            Type  Reset      Fields
=======  ==============  ====  =========  ==============================================
0x00     ``ID``          RO    see text   ``0x4E44_0000`` plus T
0x04     ``CTRL``        RW    0          [0] ``CORRECT_EN``, [1] ``ADAPT_EN``,
                                          [2] ``SAT_CLEAR`` (1.1, WO, reads 0)
0x08     ``INTERVAL``    RW    0x400      [11:0] least cycles between segment starts
0x0C     ``FB_DELAY``    RW    0          [7:0] loopback window delay f in cycles
0x10     ``OFFSET``      RW    0          [10:0] sample offset of feedback sample 0
0x14     ``DECIM``       RW    9          [7:0] decimation factor D, odd, 9 to 255
0x18     ``STEP``        RW    16         [5:0] update shift, 0 to 39
0x1C     ``COEF_INDEX``  RW    0          [5:0] set addressed by ``COEF_CMD``
0x20     ``COEF_CMD``    RW    0          write [1:0]: 1 read, 2 write, 3 reload;
                                          read [0] BUSY, [1] DONE, [2] REFUSED
0x24     ``STATUS``      RO    0          [0] ``CORE_READY``, [1] ``LOADED``,
                                          [2] ``CFG_PENDING``, [3] ``SATURATED`` (1.1),
                                          [13:8] ``ACTIVE_SET``, [23:16] ``UPDATES``,
                                          [31:24] ``VOIDS``
0x28     ``VOID_CAUSE``  RO    0          Cause of the last void segment: [0] ``TX_GAP``,
                                          [1] ``COUNT``, [2] ``SET_CHANGE``
0x40     ``COEF_WORD0``  RW    0          Set word bits 31 to 0
...      ...             ...   ...        ...
0x5C     ``COEF_WORD7``  RW    0          Set word bits 255 to 224
=======  ==============  ====  =========  ==============================================

``CTRL`` to ``STEP`` are the configuration, sent to the core as one bundle.
``STATUS`` other than ``CORE_READY`` and ``CFG_PENDING``, and ``VOID_CAUSE``,
are copies of core state, refreshed continuously by the status handshake, and
at most 20 ``ring_clk`` cycles old. ``VOID_CAUSE`` is rewritten whenever a
void segment is counted, with every cause that applied to it, and is cleared
by a core reset. Accepting a command clears DONE and REFUSED in ``COEF_CMD``, and its
completion sets DONE. A refused command, or one abandoned because the core
went into reset, sets REFUSED and leaves DONE as it was. BUSY stays set until
the command's handshake is back to idle. A refused frame also returns REFUSED
in its header. ``STATUS`` and ``VOID_CAUSE`` read 0 while the core is in
reset and after a ring reset until the first refresh, and ``CFG_PENDING``
reads 1 while the core is in reset.

Saturation status
~~~~~~~~~~~~~~~~~

``STATUS.SATURATED`` is a sticky flag. It is set when a sample of any lane was
clamped in the final add, because its rounded sum lay outside -32768 to 32767,
and that sample leaves on ``dac_data`` with ``dac_valid`` high. An output of
exactly 32767 or -32768 that was not clamped does not set it. Version 1.0 has
no saturation flag, and it ignores ``CTRL`` bit 2.

Firmware clears the flag by writing ``CTRL`` with ``SAT_CLEAR`` set and its
other bits unchanged. The request goes to the core with the next configuration
bundle. The core has taken it when ``STATUS.CFG_PENDING`` reads 0, and a
``STATUS`` read that starts 20 ``ring_clk`` cycles later reflects the clear.
If the core takes the bundle in cycle t, the clear covers the clamped samples
on ``dac_data`` up to cycle t, and a clamped sample in cycle t+1 or later sets
the flag again.

Only a core reset and a clear request return the flag to 0. Writes of the other
configuration registers, and ``CTRL`` writes with ``SAT_CLEAR`` at 0, send
bundles that clear it only if a request is already pending. A ring reset alone
keeps the flag. Like the other copied fields, ``SATURATED`` reads 0 while the
core is in reset and after a ring reset until the first refresh.

Sequencing
----------

==================  ===================================================================
Output              Behaviour
==================  ===================================================================
``seq_fb_sync``     High for one cycle, in cycle s of each segment start.
``seq_swap``        High for one cycle, in the first cycle whose samples use a
                    newly activated set, after a segment start or a set-change
                    sequence.
``seq_active_set``  Index of the active set, changing in the cycle when
                    ``seq_swap`` is high after a set change.
==================  ===================================================================

The feedback path must deliver its sample k in cycle s + f + floor(D*k/8),
with k counted from the restart on ``seq_fb_sync``.

Requests that meet
------------------

The coefficient RAM has one port, shared by ring commands and the set-change
sequence. The LMS update writes only the shadow flops. The saturation flag is
set by the filter, and cleared by a core reset or by the request that rides in
a configuration bundle. The outcomes are fixed:

========================================  ====================================================
Case                                      Outcome
========================================  ====================================================
Ring command arrives while a set-change   The command waits in the core until the sequence
sequence runs                             ends, then executes. A read of the new active index
                                          returns the stored set, not the active flops.
Set change starts while a ring command    The sequence waits for the command to finish (at most
holds the RAM                             3 cycles), then runs. The command's outcome is as if it
                                          came first.
Set change and ring command reach the     The sequence goes first. Seen from the ring the order
core in the same cycle                    is free, because the synchronizers move the command's
                                          arrival by a cycle: a write to the new index lands
                                          either after the load (the old values are active and
                                          the index is marked written) or before it (the new
                                          values are active). A reload that the core takes in
                                          the cycle in which ``seq_set`` is first presented
                                          with a new index runs as that set change's sequence:
                                          one load, active from t+8.
Ring writes the active index              The RAM is written; the active set is unchanged. The
                                          next set-change sequence skips its write-back, so a
                                          reload of that index loads the new values.
Ring writes another index during a        The write lands after the sequence. If it targets the
write-back                                index just written back, the ring's values win.
Set change while a segment captures,      Every segment that has not updated is void
aligns or updates                         (``VOID_CAUSE.SET_CHANGE``). Its update never reaches
                                          the shadow or the new set.
Segment start due in cycle t+1, for       The segment starts, because its start is decided in
``seq_set`` presented in cycle t          the cycle before. A ready shadow is swapped in, the
                                          sequence voids the segment
                                          (``VOID_CAUSE.SET_CHANGE``), and a write-back stores
                                          the active set with that update. No other segment
                                          starts while the sequence runs.
LMS update ready while the shadow is      The update waits until the shadow is swapped at the
still ready                               next segment start, or cleared by a set change.
Configuration written mid-segment         Segments in flight keep the ``OFFSET``, ``DECIM``,
                                          ``FB_DELAY``, ``STEP``, index and gain that they
                                          latched at their start. ``CTRL`` and ``INTERVAL``
                                          act from the cycle the core takes them: clearing
                                          ``ADAPT_EN`` stops new segments only, and
                                          ``CORRECT_EN`` at 0 during a capture voids that
                                          segment (``VOID_CAUSE.TX_GAP``).
Ring command while the core is in         Refused: REFUSED in the frame and in ``COEF_CMD``.
reset                                     Configuration writes are kept and sent later.
Ring frame during a ring reset            Ignored, and nothing is forwarded.
Core reset during a coef handshake        The ring side sees the core not ready, abandons the
                                          command (``COEF_CMD`` REFUSED) and drops its request.
                                          A write may or may not have reached the RAM; the
                                          RAM is never written at another address.
Ring reset during a coef handshake        The core finishes or drops the access, and returns
                                          to idle when the request falls. ``COEF_CMD`` reads
                                          0 after the reset.
Access in the first cycle after reset     The logic leaves reset on the second edge after the
                                          pin rises. A ring frame whose first byte is sampled
                                          by the third ``ring_clk`` edge after ``ring_rst_n``
                                          rises is executed; earlier bytes are ignored. A
                                          coefficient command is refused until
                                          ``STATUS.CORE_READY`` is 1. Samples sampled by the
                                          third ``clk`` edge after ``rst_n`` rises are filtered
                                          normally, with a zero set.
Clamped sample loaded into the output     Kept. The set wins over the clear, and the sample is
register on the edge that takes a         on ``dac_data`` in the cycle after the take.
``SAT_CLEAR`` bundle
``SAT_CLEAR`` written while an earlier    The request waits and goes with the next bundle,
bundle is in flight                       which clears the flag. The earlier bundle does not
                                          clear it, unless it carried an earlier request.
Ring reset after a clip                   Kept. The reset drops a request that has not been
                                          launched, and the bundle sent after it carries no
                                          clear. ``STATUS`` reads 0 until the first refresh,
                                          and ``SATURATED`` then reads 1.
Core reset after a clip                   Cleared. The ring node also drops a pending
                                          request, and one written while
                                          ``STATUS.CORE_READY`` reads 0.
``STATUS`` read during the refresh after  The read returns the flag from before or after the
a clear                                   clear. A read that starts 20 ``ring_clk`` cycles
                                          after ``STATUS.CFG_PENDING`` reads 0 returns the
                                          cleared value, or 1 if a later clip set it again.
``STEP`` or another configuration write   Kept. Its bundle carries ``SAT_CLEAR`` only when a
after a clip                              request is pending, normally not.
``SAT_CLEAR`` written 0 after a write     The request stays and goes with the next bundle. A
of 1                                      write of 0 does not cancel it.
========================================  ====================================================
