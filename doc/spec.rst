Jungfrau-CE specification
=========================

Jungfrau-CE estimates the sidelink channel of every transmitter in a slot. It sits between the receive FFT
and the equalizer of the NR V2X modem. It stores the DMRS resource elements of each subchannel in that
subchannel's own SRAM bank, and once the SCI decoder has described a transmitter, a pool of estimator lanes
descrambles its pilots, measures its timing and frequency offsets, removes them and interpolates the channel
over every resource element of its subchannels. The estimates leave on a 128-bit AXI4-Stream with the
offsets in the sideband.

The block is one flat level in ASAP7. The core clock ``clk`` runs at 1.0 GHz, the APB clock ``apb_clk`` at
100 MHz, asynchronous to it. Ports and registers are specified in the interface document (Jungfrau-CE
interface). This document gives the function bit by bit, the slot timeline, the resets and the sizes of the
implementation. The reference model in ``model/`` implements the function exactly as written here.

Resource grid
-------------

A slot has 14 OFDM symbols, numbered 0 to 13. Symbol 0 is the AGC symbol and symbol 13 the guard symbol.
PSSCH occupies symbols 1 to 12. The resource pool has eight subchannels of 12 PRBs, numbered 0 to 7, so a
symbol has 1,152 subcarriers. Within subchannel ``b``, subcarrier ``s`` runs from 0 to 143.

* PSSCH DMRS occupies the even subcarriers ``s = 2k`` (pilot ``k`` from 0 to 71) of each PSSCH DMRS symbol.
* PSCCH occupies the whole of a transmitter's first subchannel in symbols 1 to ``L``, where the PSCCH length
  ``L`` is 2 or 3. Its DMRS occupies subcarriers ``s = 4k + 1`` (pilot ``k`` from 0 to 35).

The FFT delivers every symbol of the slot, 288 beats a symbol. Beat ``i`` of a symbol carries subcarriers
``4i`` to ``4i + 3`` of the pool, so subchannel ``b`` spans beats ``36b`` to ``36b + 35``. A beat holds four
subcarriers of two antennas. Element ``e = 2j + a`` of a beat (subcarrier ``j`` of the beat, antenna ``a``)
occupies bits ``32e`` to ``32e + 31``, with I in the lower 16 bits and Q in the upper 16 bits, both in two's
complement.

Storage
-------

Each subchannel has one SRAM bank of 256 words of 256 bits. Address bit 7 selects the slot half, so a bank
holds two slots. Bits 6 to 0 give the word within the half.

======== ======================================================================
words    content
======== ======================================================================
0 to 71  PSSCH DMRS, 18 words for each of up to four stored DMRS symbols
72 to 98 PSCCH DMRS, 9 words for each of the PSCCH symbols 1 to ``L``
99 to    unused, never written
127
======== ======================================================================

A word holds four pilots of both antennas, in the beat's element layout (element ``2j + a`` is pilot
``j`` of the word, antenna ``a``).

* PSSCH word ``18d + w`` holds pilots ``4w`` to ``4w + 3`` of the ``d``-th stored DMRS symbol, counted from
  0 in ascending symbol order. Beat ``2w`` of the subchannel gives its pilots 0 and 1 (subcarriers 0 and
  2 of the beat), beat ``2w + 1`` its pilots 2 and 3.
* PSCCH word ``72 + 9p + w`` holds pilots ``4w`` to ``4w + 3`` of symbol ``p + 1``. Beat ``4w + i`` of the
  subchannel gives pilot ``i`` of the word from its subcarrier 1.

The pool configuration (register ``POOL``) names the stored DMRS symbols as a mask of symbol numbers, two to
four symbols between 1 and 12, and the PSCCH length. A symbol can be both a stored DMRS symbol and a PSCCH
symbol. It is then stored twice, once in each layout. The last DMRS symbol of a slot is the highest of the
stored DMRS symbols and ``L``.

Slot timeline
-------------

``fft_tuser[8]`` marks the first beat of a slot, ``fft_tuser[7:4]`` carries the slot number modulo 16 and
``fft_tuser[3:0]`` the symbol number. ``fft_tlast`` marks the last beat of a symbol. The extractor counts
beats from the first beat after ``fft_tlast`` or the slot mark, and ignores beats past the 288th of a
symbol.

1. At the slot mark, the extractor copies the core configuration into the slot's own configuration,
   which the lanes use for that slot, and takes a free half for the slot. A slot that finds no free half
   keeps the configuration of its mark, holds its first beat and at most one more, and sets
   ``SLOT_WAIT`` in ``STATUS``. ``fft_tready`` can rise again until the second beat is taken, and then
   stays low until a half is returned.
2. The extractor writes each stored symbol of each subchannel into its bank as the beats arrive. Other
   symbols are accepted and discarded.
3. After the last beat of the last DMRS symbol, or at the next slot mark if that comes first, the half is
   handed to estimation. Its slot is then open for descriptors.
4. A slot is closed by the first of its descriptors with the last-of-slot flag, whether that descriptor is
   accepted or rejected. An empty slot is closed by an end-of-slot descriptor with the empty flag.
5. When its slot is closed and every work unit of its transmitters has been handed to the output, the
   half is returned and ``SLOT_DONE`` is set in ``STATUS``. Up to three beats of the slot can still wait
   on ``est_`` while ``est_tready`` is low.

Descriptors for slot ``N`` can arrive before its half is handed to estimation, also while its mark waits
for a half. They wait at the head of the descriptor queue, in arrival order. A slot's descriptors, its
closing one included, must come before any descriptor of a later slot, because a descriptor that waits
at the head holds up those behind it. The queue holds 16 of them and the scheduler holds the head while it
waits, so 17 descriptors can wait before ``desc_ready`` falls.

Descriptors
-----------

A descriptor on ``desc_data`` describes one transmitter.

========= ======================================================================
bits      field
========= ======================================================================
3:0       slot number modulo 16
4         last of slot
5         empty: end-of-slot marker only, every other field but 3:0 is ignored
9:6       transmitter identifier, returned on ``est_tid``
12:10     first subchannel ``f``
15:13     number of subchannels minus one, ``n - 1``
29:16     DMRS pattern, a mask of symbol numbers (bit ``l`` for symbol ``l``)
31:30     reserved, ignored
47:32     scrambling seed
63:48     reserved, ignored
========= ======================================================================

The head of the queue is taken as follows, in this order.

1. It is late if its slot number is neither that of a half handed to estimation, nor that of the half
   being written, nor that of a slot mark that waits for a half, or if its slot is already closed. It is
   dropped, ``DESC_LATE`` is set, and its flags are ignored.
2. If its slot is the one being written, or its mark waits for a half, it waits.
3. An empty marker closes its slot.
4. It is rejected if ``f + n > 8``, or its pattern is not a subset of the half's stored DMRS symbols, or
   has fewer than two symbols, or is not evenly spaced, or has fewer than two symbols above ``L``.
   ``DESC_REJECT`` is set and no estimate is made. Its last-of-slot flag still closes the slot.
5. Otherwise it is accepted. Its last-of-slot flag closes the slot.

A descriptor taken in or after the cycle in which its slot's mark is taken is for that slot. One taken
earlier can be late. Duplicate descriptors are not detected: each accepted descriptor is estimated on its
own.

Estimation function
-------------------

Take an accepted transmitter with first subchannel ``f``, ``n`` subchannels, pattern ``D``, spacing
``Δ`` between its consecutive pattern symbols, seed ``c`` and the slot's PSCCH length ``L``. In subchannel
``b`` the used DMRS symbols are ``D`` itself, except in the first subchannel ``b = f``, where they are
``D'``, the symbols of ``D`` above ``L``, because PSCCH occupies the lower symbols there. ``D'`` keeps the
spacing ``Δ``.

All arithmetic below is on integers. ``>>>`` is an arithmetic shift right (towards minus infinity),
``sat16`` clamps to the range -32,768 to 32,767, and ``rnd(v, n)`` is ``sat16((v + 2^(n-1)) >>> n)``,
rounding half up with saturation. Angles are 16-bit: 65,536 is a full turn, and sums of angles wrap modulo
65,536.

Descrambling
~~~~~~~~~~~~

Each pilot is one of 1, j, -1 and -j, from a Gold sequence of length 31 as in NR:
``x1(n + 31) = x1(n + 3) xor x1(n)`` and ``x2(n + 31) = x2(n + 3) xor x2(n + 2) xor x2(n + 1) xor x2(n)``,
with ``x1(0) = 1``, ``x1(1..30) = 0``, ``x2(i)`` bit ``i`` of ``c_init``, and
``cs(n) = x1(n + 1600) xor x2(n + 1600)``. Each symbol ``l`` of each subchannel ``b`` has its own sequence,
with ``c_init = c * 256 + t * 128 + b * 16 + l``, where ``t`` is 1 for PSCCH DMRS and 0 for PSSCH DMRS.
Pilot ``k`` uses ``q = 2 cs(2k) + cs(2k + 1)`` and was sent as ``j^q``. The descrambled sample ``x`` of a
received sample ``y`` is ``y`` multiplied by ``(-j)^q``:

=== ==================== ====================
q   x.I                  x.Q
=== ==================== ====================
0   y.I                  y.Q
1   y.Q                  sat16(-y.I)
2   sat16(-y.I)          sat16(-y.Q)
3   sat16(-y.Q)          y.I
=== ==================== ====================

Correlations
~~~~~~~~~~~~

A correlation product of two descrambled samples is ``u * conj(v)``, rounded:
``re = rnd(u.I v.I + u.Q v.Q, 15)`` and ``im = rnd(u.Q v.I - u.I v.Q, 15)``. Three complex sums, each of
32-bit components, are accumulated over both antennas and every subchannel of the transmitter.

* Timing ``T``: for each used DMRS symbol and each PSSCH word ``w``, the products of pilot ``4w + j`` with
  pilot ``4w + j - 1`` for ``j`` from 1 to 3. Pairs across a word boundary are not used.
* Fine frequency ``F``: for each pair of consecutive used DMRS symbols ``l`` and ``l + Δ`` of a
  subchannel, the product of each pilot of ``l + Δ`` with the same pilot of ``l``.
* Coarse frequency ``C``: in the first subchannel only, for ``p`` from 1 to ``L - 1``, the product of each
  PSCCH pilot of symbol ``p + 1`` with the same pilot of symbol ``p``.

The sums are exact. With at most 3,456 products of 16 bits, no 32-bit sum can overflow.

Angles
~~~~~~

Each sum ``(X, Y)`` is normalized to 18 bits: ``m`` is the smallest shift from 0 to 14 for which both
``X >>> m`` and ``Y >>> m`` lie in -131,072 to 131,071, and the CORDIC starts from those two values.

The CORDIC works on 20-bit signed values. If ``X < 0``, it starts from ``(-X, -Y)`` with ``z = 32,768``,
otherwise from ``(X, Y)`` with ``z = 0``. Then for ``i`` from 0 to 15, in order, if ``Y >= 0`` it sets
``X, Y, z`` to ``X + (Y >>> i)``, ``Y - (X >>> i)``, ``z + A(i)``, and otherwise to
``X - (Y >>> i)``, ``Y + (X >>> i)``, ``z - A(i)``, where both right-hand sides use the old ``X`` and ``Y``.
``A(i) = floor(65,536 atan(2^-i) / 2π + 1/2)``:

=============== =========================================================================
``i``           0 to 15
``A(i)``        8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0
=============== =========================================================================

The angle is ``z`` modulo 65,536, read as a signed 16-bit number. This gives ``φT``, ``φF`` and ``φC``.

Offsets
~~~~~~~

The timing increment, the phase step from one subcarrier to the next, is ``τ = (φT + 1) >>> 1``, because
timing pilots lie two subcarriers apart.

The frequency increment ``ω``, the phase step from one symbol to the next, unwraps the fine angle with the
coarse one. With ``R(Δ) = floor(65,536 / Δ + 1/2)``:

``M = (φC Δ - φF + 32,768) >>> 16``

``ω = ((φF + 65,536 M) R(Δ) + 32,768) >>> 16``, modulo 65,536.

=============== =========================================================================
``Δ``           1 to 11
``R(Δ)``        65536, 32768, 21845, 16384, 13107, 10923, 9362, 8192, 7282, 6554, 5958
=============== =========================================================================

Derotation
~~~~~~~~~~

The phase of subcarrier ``s`` of symbol ``l`` is ``θ = τ s + ω l`` modulo 65,536, counted from subcarrier
0 of each subchannel and from symbol 0. Its sine and cosine come from a quarter-wave table of 256 entries of
12 bits, ``S(i) = floor(4095 sin((i + 1/2) π / 512) + 1/2)``, addressed by ``i = θ[13:6]``, with the
quadrant ``θ[15:14]``:

=========== =========== ===========
quadrant    sin         cos
=========== =========== ===========
0           S(i)        S(255 - i)
1           S(255 - i)  -S(i)
2           -S(i)       -S(255 - i)
3           -S(255 - i) S(i)
=========== =========== ===========

A derotated pilot is ``x`` times ``e^(-jθ)``: ``rnd(x.I cos + x.Q sin, 12)`` and
``rnd(x.Q cos - x.I sin, 12)``. Each PSSCH pilot ``k`` of a used DMRS symbol ``l`` gives ``h(l, k)`` for
each antenna, with ``s = 2k``.

Interpolation
~~~~~~~~~~~~~

An estimate is made for every subcarrier of every PSSCH symbol 1 to 12 of each subchannel, for both
antennas. First, in time, at each pilot position ``k`` of symbol ``l``, with the used DMRS symbols of the
subchannel running from ``l0`` to ``lz``:

* ``g = h(l0, k)`` if ``l <= l0``, and ``g = h(lz, k)`` if ``l >= lz``.
* Otherwise, with ``la`` the highest used symbol not above ``l``, ``g = h(la, k)`` if ``l = la``, and
  otherwise ``g = sat16(h(la) + (((h(la + Δ) - h(la)) (l - la) R(Δ) + 32,768) >>> 16))``, for I and Q
  alike.

Then, in frequency, the estimate at subcarrier ``2k`` is ``g(k)``, at ``2k + 1`` it is
``(g(k) + g(k + 1) + 1) >>> 1`` for ``k`` below 71, and at 143 it is ``g(71)``.

Output
~~~~~~

The estimates of a subchannel are sent in four work units: unit ``u`` holds symbols ``3u + 1`` to
``3u + 3``. A unit sends its symbols in ascending order, and each symbol as 72 beats, beat ``k`` holding
subcarriers ``2k`` and ``2k + 1`` of both antennas, 216 beats in all. ``est_tlast`` marks the last beat of a
unit. The units of one slot can leave in any order and interleave beat by beat. A unit of a later slot can
leave before the last unit of an earlier one. Every beat names its slot, subchannel, symbol and pair in
``est_tuser`` and its transmitter in ``est_tid``, and carries ``τ`` and ``ω``, so that the equalizer can
apply the offsets that estimation removed.

Implementation
--------------

Units and data flow
~~~~~~~~~~~~~~~~~~~

==================== ====================================================================================
unit                 function
==================== ====================================================================================
``dmrs_extractor``   registers the FFT stream, owns the slot halves, writes the banks
``descriptor_queue`` 16-entry FIFO behind the registered ``desc_`` port
``lane_scheduler``   checks descriptors, splits transmitters into jobs, assigns lanes, closes slots
``bank_port`` x 8    per-bank arbiter, request, write-data and read-data registers beside each macro
``sram_bank``        wrapper of one ``fakeram7_256x256``
``bank_crossbar``    request crossbar and 8 x ``LANES`` select of 256-bit read data, registered
``estimator_lane``   descrambles, correlates, derotates, interpolates, packs output beats
``angle_unit``       normalization, CORDIC, unwrap, increments by transmitter
``estimate_output``  round-robin of lane beats, skid buffer, ``est_`` output register
``apb_registers``    configuration, status and interrupt in the ``apb_clk`` domain
``config_crossing``  handshake of the configuration into the core shadow and of status out of it
``reset_sync``       synchronizer of each reset, with the early ready clear
``sync_2ff``         two-flop synchronizer
``clock_gate``       wrapper of the ASAP7 ``ICG`` cell with a test enable
==================== ====================================================================================

``LANES`` is a parameter of ``jungfrau_ce``. It is set from the first synthesis, as recorded in the runs.

Lanes and work
~~~~~~~~~~~~~~

A lane processes one complex sample a cycle. It holds eight 16 x 16 real multipliers, used by the
correlation pass (timing and frequency products) and by the estimation pass (derotation and time
interpolation), which never overlap in one lane.

A transmitter is estimated in two kinds of job.

* Correlation: the scheduler gives the transmitter a group of lanes, all lanes free at that moment up to
  ``n``, and subchannel ``f + i`` to lane ``i`` modulo the group size. Each lane runs its subchannels back to
  back into one set of accumulators, reading its PSSCH words (and in the first subchannel its PSCCH words)
  once, and reports its partial sums to the angle unit. The group's sums are exact, so the split does not
  change a bit of the result.
* Estimation: the ``4n`` units of a transmitter are taken by any free lane once the transmitter's
  increments exist. A unit reads, for each symbol and word, the words of the one or two DMRS symbols that
  bracket it.

A lane that finishes its correlation share is free for other work at once. Free lanes take estimation
units of the oldest transmitter first, then start the correlation of the next descriptor.

Offset loop
~~~~~~~~~~~

From a transmitter's last correlation product to its increments being available to every lane takes at most
20 cycles when the angle unit is idle. An assertion in the angle unit checks this on every transmitter that
met no other at the angle unit, in every testbench run. The plan's budget was 18 cycles, with three CORDIC
iterations a cycle. The built CORDIC does two iterations a cycle in eight stages, because three 20-bit
add-subtract steps in series missed the period by about 200 ps in a trial placement of the angle unit
alone. Iteration 15 adds ``A(15) = 0`` and is left out, and the angles are computed in the order fine,
coarse, timing, so that the ``R(Δ)`` multiply of the unwrap overlaps the last CORDIC stage.

=================================================== ======
step (plan)                                         cycles
=================================================== ======
accumulator drain                                   2
lane to angle unit, sum of the group's partial sums 2
normalize each sum to 18 bits                       1
CORDIC, 16 iterations at three a cycle, 3 angles    8
unwrap the fine angle, scale to increments          3
write the increment table                           2
total                                               18
=================================================== ======

The built loop takes 18 cycles from the last product to the table write when the transmitter meets no
other at the angle unit and at most two of its lanes report in the same cycle: 14 with the five stages
of three iterations, three more for the eight stages of two, and one for the add of a pair of reports.
The angle unit takes up to two reports of one transmitter a cycle, adds them, and adds the pair to the
transmitter's sums in the next cycle. A group whose lanes all report in the same cycle, as with ``L`` =
2 and symbol 1 in the pattern, takes one cycle more for each further pair of lanes: 19 cycles with
three or four lanes and 20 with five or six. Transmitters that finish together queue at the angle
unit.

Read pipeline
~~~~~~~~~~~~~

======= =========================================================== ===========
cycle   stage                                                       place
======= =========================================================== ===========
0       lane request register holds bank and address                lane
1       request crossbar grants each bank (extractor write first,   center
        then lanes round-robin)
2       request register drives the macro                           bank channel
3       macro read, captured in the bank's read register            bank channel
4       select per lane, crossbar output register                   center
5       lane input buffer                                           lane
======= =========================================================== ===========

The select for each lane is the grant of cycle 1 delayed with the data, so a lane receives the bank that it
was granted, in the order of its requests. A lane keeps no more requests in flight than it has buffer
words. The 2,048 bits of the bank read registers are the long wires of the block, which is why both ends of
cycle 4 are registers.

Arbitration
~~~~~~~~~~~

Each bank has its own round-robin pointer. An extractor write to the bank takes it for the cycle and leaves
the pointer where it is. Otherwise the bank grants the first requesting lane numbered above the lane it
granted last, or the lowest requesting lane if there is none above. A lane holds its request until it is
granted, so it waits for at most ``LANES`` - 1 grants to other lanes, plus one cycle for each extractor write
to that bank in the meantime. The bound is not visible at the ports. A formal proof in ``tests/proofs``
(``bank_wait``) checks it on ``bank_crossbar``.

The output unit grants one lane with a beat in each cycle, in the same round-robin order, and takes the
granted lane's beat in the next cycle. It never grants the lane whose beat it takes in that cycle, because
that lane's next beat is not known yet, so it takes at most one beat from a lane every two cycles. A taken
beat passes a two-beat buffer and leaves in the ``est_`` register. While ``est_tready`` is high and the
buffer holds at most one beat, every beat leaves exactly two cycles after it was taken. This gives the
spacing of the beats of one work unit that Jungfrau-CE interface, section Ports, states.

Throughput
~~~~~~~~~~

A full pool (eight subchannels, four DMRS symbols) is 8 x (792 + 3,456) = 33,984 lane-cycles: 99 words of 8
samples for correlation in each first subchannel and 72 in the others, and 3,456 estimates a subchannel. With
18% for pipeline fill, bank contention and scheduling, four lanes need about 10,000 cycles and three about
13,300, against 14,000 cycles (14 us) from the last beat of a slot's last DMRS symbol to its last estimate.
The bound holds for a slot whose estimation does not queue behind an earlier slot's.
The output port carries four estimates a cycle, so four lanes fill it exactly.

Resets
------

``rst_n`` resets the ``clk`` domain and ``apb_rst_n`` the ``apb_clk`` domain. Both are asynchronous
inputs, synchronized in their own domain by ``reset_sync`` and then used synchronously, because no ASAP7
scan flip-flop has an asynchronous reset. The ready outputs (``fft_tready``, ``desc_ready``,
``apb_pready``) are cleared one cycle before the logic behind them enters reset, and rise only after it has
left reset, so no port takes a transfer on the edge where its logic is reset.

=============== ================ ==================================================================
reset           minimum length   effect
=============== ================ ==================================================================
``rst_n``       6 ``apb_clk``    Queue, scheduler, lanes, angle unit and output are cleared and both
                cycles           halves are free. ``est_tvalid`` falls. The extractor discards beats
                                 until the next slot mark. Descriptors of a slot that started before
                                 the reset are late. Events that the core has not yet passed to
                                 ``STATUS`` are lost. The core shadow is invalid, and ``fft_tready``
                                 and ``desc_ready`` stay low until the APB side has sent the whole
                                 configuration again. They rise within 16 ``apb_clk`` cycles after
                                 the later of the two resets ends.
``apb_rst_n``   4 ``apb_clk``    The registers return to their reset values, and ``STATUS`` is cleared.
                cycles           The APB side then sends the reset configuration to the core, which
                                 applies it from the next slot mark. Slots already in flight finish
                                 under their own configuration. Events that occur while
                                 ``apb_rst_n`` is held reach ``STATUS`` after it.
=============== ================ ==================================================================

The minimum of ``apb_rst_n`` covers the three-flop synchronizer and one cycle of synchronous reset. That of
``rst_n``, 60 ``clk`` cycles at the specified clocks, also covers the status handshake, whose APB side is
not reset with the core. A status request that a core reset cuts can still be answered by the APB side up
to four ``apb_clk`` cycles later, and a transfer that the core started before that answer had crossed
back would take it as its own and lose its events. The crossings recover from a reset of either side that
meets its minimum at any cycle of a transfer, because each side acts on the levels of the other's request
and acknowledge, not on their edges.

In test mode (``scan_mode`` high) each reset input acts at the next edge of its clock, without the
synchronizer, and has the effects in the table for as long as it is low.

Clocks, scan and clock gating
-----------------------------

``clk`` has one tree, balanced over all flip-flops. The eight macro clock pins are taken from the tree at
least 30 ps ahead of the bank registers at the FF corner, so that the macros' 50 ps hold needs no buffers on
their inputs.

Each unit has its own ``clock_gate`` instances, whose test enable is ``scan_en``. Wide registers that load on
a valid (bank read registers, crossbar outputs, lane buffers, accumulators) are gated. The ``apb_clk`` domain
has its own gate.

Scan replaces every flip-flop but the synchronizers' first stages. Sixteen chains, 15 on ``clk`` and one on
``apb_clk``, are stitched by location after global placement and never mix clocks, so they need no lockup
latches. ``scan_out`` is gated by ``scan_en``, so it is constant in ``func``. ``scan_mode`` selects the raw
reset inputs in place of the synchronized resets, so that a tester controls the resets directly. Shift runs
at 100 MHz on both clocks.

The configuration crosses from ``apb_clk`` to ``clk`` by a request and acknowledge handshake with two-flop
synchronizers, carrying the whole configuration word into the core shadow, which the extractor copies at the
next slot mark. Status events cross back the same way as a snapshot of the events since the last one.

Floorplan and sizes
-------------------

The outline follows from the synthesized netlist with scan, at 46% utilization counted as standard-cell
and SRAM area over the core. The first placed netlist (Run 04 in ``runs/``) gives these sizes.

=============================================== ================================
quantity                                        value
=============================================== ================================
standard cells placed, taps aside               131,472
standard-cell area                              18,386 um2
eight SRAMs, 33.25 x 84.0 um each               22,344 um2
core at 46%                                     296.1 x 295.9 um
die, with a 2.16 um margin                      300.5 x 300.5 um
aspect ratio                                    1.00
=============================================== ================================

The plan assumed about 50,000 cells and a 250 um core. A lane synthesizes to about 23,000 cells and the
angle unit to 14,000, so with ``LANES`` = 3 the block is about 2.6 times the planned count, and the core
grows to about 296 um. The outline is fixed at RTL freeze.

The banks stand in two rows flush with the south and north core edges, in facing pairs with 30 um
channels that hold the bank ports: the west pairs at the west edge, the southeast pair at the east edge,
and the northeast pair shifted west to clear the 25 x 25 um keep-out at the die's northeast corner. South
banks are ``MY`` and ``R0``, and north banks ``R180`` and ``MX``, so that each pair's pins face its
channel. The keep-out is a hard placement blockage with no rows and a routing blockage on M1 to M4. The
logic is placed without fences in the center band between the rows. FFT and descriptor pins are on the
west edge and estimate pins on the east edge, and APB, scan, clocks and resets on the south edge between
the bank pairs. Signals route on M1 to M7, and M8 and M9 carry the power grid,
fed in sign-off at M9 points 50 um apart for each rail.
