Jungfrau-CE interface
=====================

This document gives what you see at the ports and registers of Jungfrau-CE, fully enough to verify the
block from it. The function behind the ports is in the Jungfrau-CE specification, sections Storage, Slot
timeline, Descriptors and Estimation function.

Ports
-----

================== ===== ====== ========= ===============================================================
port               dir   width  clock     use
================== ===== ====== ========= ===============================================================
``clk``            in    1                core clock, 1.0 GHz
``rst_n``          in    1      async     core reset, active low
``apb_clk``        in    1                APB clock, 100 MHz, asynchronous to ``clk``
``apb_rst_n``      in    1      async     APB reset, active low
``fft_tdata``      in    256    clk       four subcarriers of two antennas, 16-bit I and Q
``fft_tvalid``     in    1      clk       AXI4-Stream valid
``fft_tlast``      in    1      clk       last beat of a symbol
``fft_tuser``      in    9      clk       [3:0] symbol number, [7:4] slot number, [8] first beat of a slot
``fft_tready``     out   1      clk       registered
``desc_data``      in    64     clk       one descriptor
``desc_valid``     in    1      clk       valid
``desc_ready``     out   1      clk       registered
``est_tdata``      out   128    clk       two subcarriers of both antennas
``est_tvalid``     out   1      clk       AXI4-Stream valid
``est_tlast``      out   1      clk       last beat of a work unit
``est_tuser``      out   50     clk       position and offsets, below
``est_tid``        out   4      clk       transmitter identifier of the descriptor
``est_tready``     in    1      clk       drives the load enable of the ``est_`` output register
``apb_psel``       in    1      apb_clk   APB4
``apb_penable``    in    1      apb_clk
``apb_pwrite``     in    1      apb_clk
``apb_paddr``      in    12     apb_clk   byte address, bits 1:0 ignored
``apb_pwdata``     in    32     apb_clk
``apb_pstrb``      in    4      apb_clk   byte strobes of a write
``apb_prdata``     out   32     apb_clk
``apb_pready``     out   1      apb_clk   high outside reset: every access takes no wait state
``apb_pslverr``    out   1      apb_clk   error response, below
``apb_irq``        out   1      apb_clk   ``STATUS`` and ``IRQ_ENABLE`` have a common bit
``scan_en``        in    1      static    scan shift enable, also the clock gates' test enable
``scan_mode``      in    1      static    test mode: raw resets in place of the synchronized ones
``scan_in``        in    16     clk/apb   chain inputs, 0 to 14 on ``clk``, 15 on ``apb_clk``
``scan_out``       out   16     clk/apb   chain outputs, low while ``scan_en`` is low
================== ===== ====== ========= ===============================================================

Every ``fft_`` and ``desc_`` input lands in a flip-flop, and every ``fft_``, ``desc_`` and ``est_`` output
comes from one. ``est_tready`` alone acts in the cycle it arrives: the output register loads when
``est_tvalid`` is low or ``est_tready`` is high, so a beat that is not taken stays on the port.

Two beats of one work unit never leave in consecutive cycles once ``est_tvalid`` has been low in a cycle,
until ``est_tready`` next holds a beat on the port. Around a held beat, the output buffer can send beats of
one unit back to back.

A FFT beat and an estimate beat use one element layout. Element ``e`` occupies bits ``32e`` to ``32e + 31``,
I in the lower half and Q in the upper half. On ``fft_tdata``, ``e = 2j + a`` for subcarrier ``j`` of the
beat (0 to 3) and antenna ``a``. On ``est_tdata``, ``e = 2j + a`` for subcarrier ``2k + j`` of the pair
(``j`` is 0 or 1).

================= ==================================================================
``est_tuser``     field
================= ==================================================================
15:0              frequency increment ``ω`` of the transmitter, a 16-bit angle
31:16             timing increment ``τ`` of the transmitter, a 16-bit angle
38:32             subcarrier pair ``k``, 0 to 71
42:39             symbol number, 1 to 12
45:43             subchannel, 0 to 7
49:46             slot number
================= ==================================================================

Registers
---------

Registers are 32 bits wide, in the ``apb_clk`` domain. Byte strobes select the bytes that a write changes.
An access to an address not listed, or a write to a read-only register, gets ``apb_pslverr`` and changes
nothing, and a read of it returns 0.

======= ============== ====== =========== ==============================================================
offset  name           access reset       fields
======= ============== ====== =========== ==============================================================
0x000   ``ID``         RO     0x4A43LL01  [15:8] ``LANES``, [31:16] 0x4A43
0x004   ``POOL``       RW     0x00030492  [13:0] stored DMRS symbols, [17:16] PSCCH length ``L``
0x008   ``STATUS``     W1C    0           [0] ``DESC_REJECT``, [1] ``DESC_LATE``, [2] ``SLOT_WAIT``,
                                          [3] ``SLOT_DONE``
0x00C   ``IRQ_ENABLE`` RW     0           [3:0] enables of the ``STATUS`` bits
0x010   ``CFG_STATE``  RO     0           [0] update pending, [1] core configured
======= ============== ====== =========== ==============================================================

``POOL`` accepts a write whose result, after the byte strobes, has a mask of two to four bits set, none of
them bit 0 or bit 13, and an ``L`` of 2 or 3, with the other bits 0. Any other write is refused with
``apb_pslverr`` and the register keeps its value. The reset value stores symbols 1, 4, 7 and 10 with
``L`` = 3. A written value is sent to the core at once and takes effect at the next slot mark.
``CFG_STATE[0]`` is set from the write until the core has taken the value, and ``CFG_STATE[1]`` is set
while the core holds a valid configuration. Outside a core reset, the core holds a written value, and
``CFG_STATE[0]`` clears, within 16 ``apb_clk`` cycles of the last write.

``STATUS`` bits are set by events in the core and cleared by writing 1. An event that arrives in the cycle
of its clearing write leaves the bit set. Bits of ``STATUS`` and ``IRQ_ENABLE`` above bit 3 read 0 and
ignore writes. An event reaches ``STATUS`` within 16 ``apb_clk`` cycles of its cause: a descriptor's
transfer, or its reaching the head of the queue where others wait before it, for ``SLOT_WAIT`` the slot
mark, and for ``SLOT_DONE`` the later of the slot's closing descriptor and its last unit leaving the
lanes.
``apb_irq`` is registered and follows ``STATUS`` and ``IRQ_ENABLE`` one cycle later.

Where requests meet
-------------------

=================================================== =====================================================
case                                                outcome
=================================================== =====================================================
extractor write and lane read at one bank           the write goes first. The read is granted in a later
                                                    cycle. Both are to different halves, so no read
                                                    returns a word being written.
two lanes read one bank                             one is granted each cycle, round-robin. Each lane
                                                    receives its words in request order.
transmitters queued at the angle unit               served in the order their last partial sums arrived.
                                                    Results are unaffected.
APB access while the core is in reset               completes at once. A ``POOL`` write is held and sent
                                                    when the core leaves reset. ``CFG_STATE[1]`` reads 0.
APB access begun while the APB reset acts           waits with ``apb_pready`` low, which stays low in the
                                                    first cycle after the reset, and then completes like
                                                    any other access. A refused write changes nothing.
configuration written in mid-slot                   takes effect at the next slot mark. Each slot keeps
                                                    the configuration in force at its mark, also while
                                                    the mark waits for a half.
slot mark while both halves are in use              the first beat of the slot and at most one more are
                                                    taken and held, and ``SLOT_WAIT`` is set.
                                                    ``fft_tready`` can rise again until the second beat
                                                    is taken, and then stays low until a half is
                                                    returned. The held beats are stored in that half.
                                                    No beat is lost.
descriptor for a slot neither handed to estimation, dropped, ``DESC_LATE`` set, flags ignored
being written nor waiting for a half, or for a
closed slot
descriptor for the slot being written, or for a     waits at the head of the queue until the half is
slot whose mark waits for a half                    handed to estimation. Descriptors behind it wait
                                                    too, so a slot's descriptors, its closing one
                                                    included, must come before any of a later slot.
pattern outside the stored symbols, or uneven,      rejected, ``DESC_REJECT`` set, no estimates. Its
under two symbols, under two above ``L``, or        last-of-slot flag closes the slot.
``f + n > 8``
duplicate descriptor                                estimated again, with the same values
units of several transmitters on ``est_``           any order, interleaved by beat. Beats of one unit
                                                    leave in order.
``est_tready`` low                                  the beat on the port stays until taken
FFT beats before the first slot mark after reset    accepted and discarded
=================================================== =====================================================
