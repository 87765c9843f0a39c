===========================
Davangere-MAP specification
===========================

Davangere-MAP maps four CPRI option 7 clients (9.8304 Gb/s, 8b/10b) into
slots of an ODU4 multiplexer. Each lane receives 20 bits per cycle of its
recovered clock, decodes them, packs eight symbols into one 64B/65B block,
crosses into the OTN clock through a Gray-pointer FIFO, waits in a lane buffer
of two SRAM macros and leaves as 96-bit words. A GMP mapper decides, word by
word, whether a slot carries client data or stuff, and holds the latency of the
lane at a programmed depth. A round-robin calendar shares the south output
between the four lanes, and a register port on the west edge programs and
observes them.

The block is one flat level, ``davangere_map``, in ASAP7. It holds about
42,000 synthesized cells (about 9,800 flip-flops), about 50,000 placed
instances with the clock tree, hold and repair buffers, and eight
fakeram7_256x34 macros. The ports, registers and word formats are specified
in *Davangere-MAP interface*. This document gives the function, derives the
sizes and margins, and describes the floorplan, clocks, power grid and scan.

Data flow
=========

The lane is one module, instantiated four times. Its units, in data-flow
order, are listed below with the shared units.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Unit
     - Clock
     - Function
   * - ``rx_front``
     - clk_rx
     - Input register, comma alignment over a 40-bit window, two 8b/10b
       decoders in series with running disparity and code-violation checks,
       hyperframe lock on K28.5.
   * - ``transcoder``
     - clk_rx
     - Eight 9-bit symbols into one 65-bit block in the GFP-T style, with
       the hyperframe-start marker and two parity bits.
   * - ``gray_fifo``
     - clk_rx, clk_otn
     - ``FIFO_ENTRIES`` words of 68 bits in flip-flops, Gray pointers, write
       side in clk_rx and read side in clk_otn.
   * - ``lane_buffer``
     - clk_otn
     - Two ``sram_256x34`` side by side on one address, write and read
       pointers, fill level, parity check after the read.
   * - ``gmp_mapper``
     - clk_otn
     - Rate measurement, data count Cm, per-slot data or stuff decision,
       read-pointer advance, count word.
   * - ``gearbox``
     - clk_otn
     - 65-bit blocks into 96-bit words.
   * - ``output_calendar``
     - clk_otn
     - Grant and frame registers, slot strobes to the lanes, lane
       multiplexer and south port registers (shared by the four lanes).
   * - ``register_file``
     - clk_cfg
     - Register port, configuration and status registers, and the clk_cfg
       ends of every handshake (shared).

SRAMs, clock gates and synchronizers are used only through the wrappers
``sram_256x34``, ``clock_gate``, ``synchronizer`` and ``reset_synchronizer``.
The macro's own clock gate is part of ``sram_256x34`` (section Power).
The lane's handshake ends are the small modules ``config_receiver`` and
``status_responder``.

A FIFO word is the 65-bit block, the hyperframe-start marker and one even
parity bit for each 34-bit half. The low half (``word[33:0]``) holds parity
and block bits 32 to 0. The high half (``word[67:34]``) holds parity, the
marker and block bits 64 to 33. The transcoder makes the parity and the lane
buffer checks it after the SRAM read, so it covers the FIFO and both macros.
The low half is stored in the west macro of the pair and the high half in the
east one.

Rates
=====

All clocks are asynchronous to each other.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Value
     - Derivation
   * - clk_otn
     - 1,091.6 MHz (916 ps)
     - ODU4 rate over a 96-bit word
   * - clk_rx0 to clk_rx3
     - 491.52 MHz (2,034 ps)
     - 9.8304 Gb/s over 20 bits
   * - clk_cfg
     - 100 MHz (10 ns)
     - board controller
   * - blocks per lane
     - 122.88 M/s, one per 8.138 ns
     - eight symbols, two per clk_rx cycle, so one block per 4 clk_rx cycles
   * - clk_otn cycles per block
     - 8.884
     - 1,091.6 / 122.88
   * - client rate after transcoding
     - 7.987 Gb/s per lane
     - 122.88 M/s x 65 bits, 18.75% below the line rate
   * - client bits per clk_otn cycle
     - 7.317
     - 7.987 Gb/s / 1,091.6 MHz
   * - output share for data
     - 7.62% of clk_otn cycles per lane, 30.49% for four lanes
     - 7.987 Gb/s / (96 bits x 1,091.6 MHz)
   * - output share with count words and stuff
     - 30.77% at the nominal frame
     - four grants in every 13 cycles
   * - SRAM accesses
     - 22.5% of clk_otn cycles per lane
     - one write and one read per block, 2 / 8.884

The nominal ODUflex frame is 16,653 clk_otn cycles (15.26 us) with grants at
offsets 0, 3, 6 and 9 of every 13 cycles. Each lane then gets P = 1,281 slots
per frame. One block arrives every 8.884 cycles, so 1,874.6 blocks or
121,845 bits arrive per frame, which fill 1,269.26 words of 96 bits on
average. Cm is therefore 1,269 in about three frames out of four and 1,270 in
the rest. Other frame lengths, values of P and grant patterns work as well.
Two slots of one lane in one frame are never closer than four cycles, because
the calendar is round-robin. At a frame pulse, lane 0's count slot can follow
its last slot of the ending frame in the next cycle. A count slot makes no
read and does not use the accumulator, so this is safe.

Receive side
============

The receive front registers ``rxN_data`` and ``rxN_los`` at the port. It
forms a 40-bit window from the current and the previous word and searches it
for K28.5 at all 20 offsets while the lane hunts. Once a comma is found the
offset is held, and two decoders translate the two code groups of each
aligned word into 9-bit symbols (K flag and byte) with error flags for code
violations and disparity errors. A hyperframe counter checks that every
hyperframe starts with K28.5. The lock states, the counters and the exact bit
order are specified in *Davangere-MAP interface*, section Receive input.

Words are grouped in fours from word 0 of each hyperframe, and each group is
one block of eight symbols. A block is delivered when the lane is locked at
its first word. The transcoder packs it as in the GFP-T 64B/65B code, with
control characters moved to the front as 4-bit codes, and writes one FIFO
word per block. While the lane is locked exactly one block leaves every four
clk_rx cycles.

Clock-crossing FIFO
===================

The FIFO holds ``FIFO_ENTRIES`` = N words in clk_rx flip-flops, with one
clock gate per entry that opens only to write that entry. The storage has no
reset, and its gates take no reset term. A gate that opened during a reset of
the write end would overwrite entries that the read end can still pop.

The pointers count over 2N values from a base of 2^(k-1) - N, where k is the
smallest width with 2^k >= 2N, and are Gray coded. This symmetric range makes
exactly one bit change on every step, the wrap included, at every depth. The
write pointer reaches clk_otn through three flip-flops and the read pointer
reaches clk_rx through two. The read side reads the head entry straight from
the storage, which is safe because an entry is only read once the
synchronized write pointer shows it.

.. list-table:: Pointer range for each allowed depth
   :header-rows: 1

   * - N
     - 4
     - 6
     - 8
     - 10
     - 12
     - 14
     - 16
   * - pointer bits k
     - 3
     - 4
     - 4
     - 5
     - 5
     - 5
     - 5
   * - base
     - 0
     - 2
     - 0
     - 6
     - 4
     - 2
     - 0

N must be even and from 4 to 16. Any other value stops synthesis and lint
with an elaboration error. A Verilator build with ``-Wno-fatal`` only prints
the error as a warning and builds anyway, so such a build proves nothing about
the value.

The FIFO only has to cover the round trip of one entry, from the write until
the writer sees the entry freed. The worst case at each step is:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Worst time
   * - Write pointer seen in clk_otn (first edge, one more if the first
       stage goes metastable, then two stages)
     - 3.66 ns
   * - Pop waits behind the reads of one slot (at most two cycles, because
       slots of a lane are at least four cycles apart) and then pops
     - 2.75 ns
   * - Read pointer seen in clk_rx (first edge, one more if metastable,
       then one stage)
     - 6.10 ns
   * - Round trip
     - 12.5 ns

The round trip is 1.54 block periods. When the writer writes a block, the
block written 8.1 ns before it may still be counted, but the one before that
is always freed. The writer therefore never sees more than two entries in
use. Four entries leave two spare, and the 16 of the build leave 14 (114 ns
of extra delay on the read side). Every even depth from 4 to 16 works, so the
value is chosen for size. One entry costs about 600 instances over the four
lanes, and ``FIFO_ENTRIES`` is set after trial synthesis to the even value
that brings the placed instance count nearest to 50,000.

A block that finds the FIFO full is dropped and counted. In normal operation
the FIFO is never full. It fills only when the lane buffer is full, which
needs grants to stop for about (256 + N - depth) block periods of 8.14 ns,
up to 6 fewer for the content's rise above the depth and the FIFO's round
trip. With the build's 16 entries that is about 1.4 us at the default depth
of 100 and 0.26 us at 240.

Lane buffer
===========

The lane buffer is two fakeram7_256x34 macros side by side on one 8-bit
address, 256 blocks deep. At 122.88 M blocks/s it holds 2.08 us. The size
follows from the largest depth and the rise of the content above it, derived
in section Depth range.

The SRAM is single-port. A read has priority, so in a cycle in which the
address register takes a read no write is issued. In any other cycle, if the
FIFO has an entry and the fill is below 256, the head is popped into the
write data register with its write address, and the SRAM writes it at the
next edge. The fill counts the block at the pop. A write that meets a read
simply waits in the FIFO, at most two cycles as shown above.

A slot's decision takes its blocks off the fill at once, both blocks of a
two-block word included. The read pointer advances at each of the two address
loads, so in the cycle of a second read the pointers differ from the fill by
one. While a cause is active (section Outages and refill) the buffer is
flushed in every cycle. The read pointer then takes the write pointer, the
fill is zero, no write is made and the FIFO head is discarded. The flush has
priority over the read-pointer advance. A flush that falls on the second read
of a slot therefore still leaves the pointers equal, and the second block,
already addressed, still reaches the gearbox. No first read is made in a
flush cycle, because the decision and the flush use the same registered
cause.

The read register checks both parity bits. A block with a parity error is
replaced by the replacement block (eight error control characters) and a
parity event is counted.

Output slots and words
======================

The multiplexer pulses ``otn_frame`` once per frame and raises ``otn_grant``
in each cycle in which it takes a word. Counting from the frame pulse, grant k
goes to lane k mod 4, and a grant in the cycle of the pulse is grant 0 of the
new frame. A lane's first slot in a frame carries its count word, and its
later slots are numbered j = 1, 2 and so on.

After a clk_otn reset the grants are numbered from the release, as if a frame
had started there, but every slot carries a stuff word until the lane's first
frame pulse. The gearbox is then empty at that pulse, and the stream that the
far end demaps from its first whole frame starts on a block boundary.

Slot j, for 1 <= j <= P - 1, carries a data word when (j x Cm) mod (P - 1) is
less than Cm, and a stuff word otherwise. This is the standard GMP rule
(ITU-T G.709, Annex D). It gives exactly Cm data words in the frame, spread
evenly over the P - 1 slots. The lane computes it with an accumulator. For
each slot it adds Cm, the slot is data when the sum reaches P - 1, and then
P - 1 is subtracted. A slot with j > P - 1 carries stuff and makes the frame a
slot mismatch. At each frame pulse the lane compares the slots of the ending
frame with P and counts one mismatch event when they differ. The first pulse
after a clk_otn reset is not compared. A P of 0 is used as 1. With P = 1 the
frame holds only the count word, and Cm is 0.

The 65-bit blocks of a lane form one bit stream, bit 64 of each block first.
A data word takes the next 96 bits of the stream. A stuff word is zero and
leaves the stream where it was. A data word needs one block when the gearbox
holds 31 or more bits, and two blocks otherwise. The gearbox fill r then
becomes r + 65n - 96 for n blocks, so it always lies from 0 to 64.

The count word carries Cm with a CRC-8 (x^8 + x^3 + x^2 + 1) and the residue
count R with a CRC-5 (x^5 + x + 1). Both CRCs run over their field from the
most significant bit, start at zero and are not inverted. R tells the far end
the client bytes that Cm has not yet accounted for. With blocks(i) the
arrivals in frame i, bytes(i) = floor((65 x blocks(i) + carry) / 8) keeps the
remainder as the next carry, and

   R(i+1) = (R(i) + bytes(i-1) - 12 x Cm(i-1)) mod 1024.

R(i+1) is computed during frame i together with Cm(i+1) and is sent in frame
i+1. Frames are numbered from 0 at the first pulse after a clk_otn reset. R(0)
and R(1) are zero, the carry starts at zero in frame 0, and the formula holds
from R(2). A computation that a close pulse cuts short (section Control law)
leaves R and the carry as they were, so the bytes and words of the frame that
it was counting (frame i-1) are left out of R. The field layout and check
values are in *Davangere-MAP interface*, section Output words.

The gearbox reads Cm and R for a count word four cycles after the slot's
decision. A count slot decided in the last four cycles before the lane's next
frame strobe can thus carry the counts of the next frame. That happens only
when the count slot is the lane's last slot of its frame, so no data slot of
the frame depends on it.

A frame must carry exactly Cm data words, because the far end counts on them.
When the buffer has no block for a data word, the gearbox takes the
replacement block in its place, so the stream stays on block boundaries.

Read pipeline
=============

The pipeline is fixed. Edges are numbered from the grant cycle 0, and the
grant is sampled at edge 1.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Edge
     - Register
     - Unit
   * - 1
     - grant and frame input registers
     - ``output_calendar``
   * - 2
     - per-lane slot strobe registers, and four equal frame strobe
       registers, one placed in each lane
     - ``output_calendar``
   * - 3
     - data or stuff decision, read-pointer advance, SRAM address register
       (first read)
     - ``gmp_mapper``, ``lane_buffer``
   * - 4
     - SRAM samples the first address, address register takes the second
       read if there is one
     - ``lane_buffer``
   * - 5
     - read register with parity check (first block), SRAM samples the
       second address
     - ``lane_buffer``
   * - 6
     - read register (second block), gearbox takes the first block
     - ``lane_buffer``, ``gearbox``
   * - 7
     - lane word register (96 bits)
     - ``gearbox``
   * - 8
     - output port registers ``otn_data``, ``otn_lane``, ``otn_valid``
     - ``output_calendar``

A grant in cycle t therefore gives its word on ``otn_data`` in cycle t + 8.
This grant-to-word latency of 8 cycles holds for count, data and stuff words.

Two paths are fixed by this pipeline and bound the timing of the lane.

1. The decision, the read-pointer advance and the SRAM address register close
   in one clk_otn cycle (edge 2 to edge 3). The accumulator moves only in a
   slot cycle, so both of its next values, acc + Cm and
   acc - (P - 1 - Cm), are registered in the cycles between slots. The slot
   cycle only selects one by the sign of the second. The path then holds that
   select, the one-or-two-block choice from the gearbox fill, the fill check,
   the refill exit, which compares the content registered in the cycle
   before with the registered refill level, and
   the pointer increment. The causes also enter the path from one register.
   The threshold P - 1 - Cm is updated in the second cycle after a frame
   strobe, and the first numbered slot of a lane comes at least four cycles
   after it, so the prepared values are always ready. The refill level is
   loaded at the edge that ends step 3 and holds the excess words for the
   cycle before, so it is ready exactly for the earliest numbered slot, four
   cycles after the strobe. A lane's count slot is its first slot at or
   after the strobe, and its next slot comes at least four grants later.
   Because one data word
   can take two blocks, a slot can issue reads at edges 3 and 4. The next slot
   of the lane is at least four cycles later, so two reads always fit.
2. From the read address register to the output port register takes at most
   five cycles (edge 3 to edge 8): address register, SRAM, read register with
   parity check, gearbox, then the calendar multiplexer and the port
   register at the south pins.

The clock offsets in section Clock offsets serve both paths. The frame strobe
feeds the decision of every lane, so the calendar keeps one copy of its
register in each lane rather than one that crosses the strip within path 1.
Synthesis keeps every register of the RTL, so the four copies stay apart.

Data count control
==================

Stored content
--------------

The stored content of a lane is the client data held in its FIFO, buffer and
gearbox, in bits. The lane samples it at each frame pulse as

   S = 65 x (FIFO count + buffer fill) + r + frac.

The fraction term frac = min(65, (c x 1873) >> 8) estimates how much of the
next block has already arrived. Here c counts clk_otn cycles since the last
arrival strobe (0 in the arrival cycle, saturating at 15), and 1873 / 256 is
the 7.317 client bits per clk_otn cycle in steps of 1/256. The arrivals over
frame i are measured the same way as A(i) = 65 x (arrival strobes in the
frame) + frac(end) - frac(start). Every entry that reaches the FIFO's read end
while clk_otn runs is an arrival strobe, also one that is discarded while a
cause is active, so it counts in A and in the blocks of R. With this term S moves smoothly between
arrivals, rather than in 65-bit steps against the 96-bit steps of Cm.
The lane samples S and A in the cycle of its frame strobe (edge 2 after the
pulse). It takes the FIFO count, the buffer fill, the gearbox fill r and frac
of that cycle. An arrival in that cycle belongs to the ending frame, and frac
is then 0. In a frame without an outage or missing grants, S and A obey
S(i+1) = S(i) + A(i) - 96 x Cm(i) exactly, because the FIFO count and the fill
then change only by arrivals and reads.

Control law
-----------

At pulse i, which starts frame i, the lane latches S(i), A(i-1) and the
depth, and the Cm computed during frame i-1 becomes the active Cm(i). During
frame i a small sequential state machine computes the next count. It is not a
multicycle path. Every step is registered, and it takes 32 cycles.

The rate enters the law as W, the arrivals over four frames. A frame is clean
when it is not disturbed (see below), the FIFO was never full in it, it held
exactly P slots of the lane and it lasted 33 cycles or more. Only a clean
frame's arrivals measure the client: a full FIFO drops blocks before they
arrive, and a frame of another length brings another number of blocks. When
the four frames before pulse i were all clean, W is the sum of their
arrivals, which telescopes to the strobes and two fraction terms.

   W = A(i-1) + A(i-2) + A(i-3) + A(i-4)

   W = 65 x (arrival strobes in the four frames) + frac(i) - frac(i-4)

Otherwise W = 4 x A(i-1) when frame i-1 was clean, and W = 384 x the nominal
count, the arrivals that the nominal count stands for, when it was not. The
count of clean frames starts again from zero after each frame that is not
clean, so the three pulses that follow the first clean frame use the last
frame alone, and the fourth brings back the sum.

   D = 65 x clamp(depth, 8, 240)

   X = 2 x S(i) + W - 192 x Cm(i) - 2 x D

   target = floor((X + 96) / 192), or 0 if negative

   Cm(i+1) = clamp(target, nominal - 64, nominal + 64), then clamped to
             Cm(i) - 64 .. Cm(i) + 64, then to 0 .. P - 1

The depth and the nominal count are those that pulse i applied. Cm(i+1) is
clamped to P - 1 of frame i and again to P - 1 of frame i+1, which its own
pulse applies.

The law predicts the content two pulses ahead. Frame i still runs on Cm(i),
and both frames are expected to bring half the arrivals of W, so
S(i+2) = D when Cm(i+1) equals X / 192. With W = 4 x A(i-1) this is the same
law as floor((S(i) + 2 x A(i-1) - 96 x Cm(i) - D + 48) / 96). A computed
count changes by at most 64 words from one frame to the next, and it stays within
64 words of the nominal count, so that it can always come back to the
client's mean count in one step once the content reaches the depth. The law
expects frames of equal length, as the ODUflex frame has. A frame of another
length (a close pulse, missing or extra grants) moves the content, but its
arrivals stay out of W, and the following frames remove the error.

The target is the programmed nominal count instead when the frame before was
disturbed or the lane is refilling at the pulse (section Outages and refill).
A frame is disturbed if any refill cycle, cause or reset happened during it.
For this mark, for the full FIFO, and for refilling at the pulse, a frame
runs from the cycle after one frame strobe up to and including the next
strobe. The part-frame from a clk_otn reset to the first pulse counts as
disturbed.

A pulse that ends a frame in which the FIFO was full, and no cause has flushed
the buffer since, applies the drain count instead of the computed one, also
when the frame is disturbed. It is the highest count that the bounds above
allow, nominal + 64 held within Cm(i) - 64 .. Cm(i) + 64, with the nominal
count that pulse i applied, and it is clamped to P - 1 like a computed count.
Outside a clk_otn stop (section Stopped clocks), a full FIFO means that the
buffer is at its top and that blocks are being dropped, and the count computed
before the FIFO filled cannot know it. The drain count starts taking the
excess out at the next pulse, and the law, with the nominal count's W, goes on
from there.

For W the lane keeps the arrival strobe count of each of the last four frames
(15 bits each, saturating) and frac at the last five pulses. The state
machine adds one term per cycle into a 25-bit sum, ten terms in all. It then
divides by 192 as a shift by 6 and 18 steps of a restoring division by 3,
applies both bounds and clamps the result to P - 1, one step each. The two
bounds are merged into one range before the last steps, and where the ranges
of the nominal count and of Cm(i) miss each other the step bound wins.

The first pulse after a clk_otn reset applies the configuration that the lane
holds and sets Cm(0) to its nominal count, clamped to P - 1. A later pulse
that ends a disturbed frame applies the drain count as above, or else the
nominal count that pulse i applied, clamped to P - 1 of frame i and of frame
i+1, at any distance from the pulse before and without the step bound, as
the first pulse does. The count computed during frame i was set before the
disturbance and does not know the content that it left. Any other pulse that
comes 33 or more cycles after the one before applies the computed Cm (or the
drain count) and R. A pulse
closer than that keeps the current Cm and R, and the computation starts
again from it. R follows these rules at a pulse that ends a disturbed frame
too.

Held latency
------------

The latency that the lane holds is the sampled content S against D. Let e(k)
be the timing error of the fraction term sampled at pulse k. With a steady
client and W summed over four frames, S(i+2) - D is the rounding remainder
of Cm(i+1) plus e(i+2) - 1.5 x e(i) + 0.5 x e(i-4). The law uses S(i) once,
and W holds frac only at pulses i and i-4. The terms are:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Term
     - Bits
   * - Cm is a whole number of 96-bit words, and 2 x S + W can be odd, so
       rounding leaves up to half a word in steps of half a bit
     - -48 to +47.5
   * - Each e(k) lies within one clk_otn cycle (7.32 bits) plus under one
       bit of truncation, 8.3 bits in all. The weights 1, -1.5 and 0.5 sum
       to zero, so the term spans 1.5 x 8.3 bits
     - -12.5 to +12.5
   * - Sum
     - -60.5 to +60

S is thus held within one block of the depth, 65 bits, with about 4 bits to
spare. This bound holds for S(i+2) when the six frames before pulse i+2 were
clean and Cm(i+1) came from the law without the bounds or the clamp to P - 1
acting. It holds at every clock ratio. The testbench checks it at every
pulse after settling and reports the largest deviation per lane.

In the frames after a disturbance the content is still settling. There the
law uses W = 4 x A(i-1), whose timing term is e(i+2) - 3 x e(i) + 2 x e(i-1)
with positive weights of 3, so up to 25 bits. With the rounding of -48 to
+47 bits (2 x S + W is even in this form) that gives -73 to +72 bits even at
a steady client rate. It reaches the content at the second to fourth pulse
after the end of the first clean frame.

The held latency in time is S / 7.987 Gb/s plus the fixed delays of the
receive front, the FIFO synchronizer and the read pipeline. At the default
depth of 100 blocks, D is 6,500 bits or 814 ns.

Per-block spread
----------------

Single blocks do not all wait equally long. The spread is given as a separate
figure. It is measured at the ports, from the ``rxN_data`` word that carries
a block's last code group to the ``otn_data`` word that carries its last bit,
as the largest minus the smallest value over the blocks that leave in one
frame, in block periods of 8.138 ns.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Source
     - Block periods
   * - A block's last bit can be the first or the last bit of its word (95
       bits)
     - 1.46
   * - Data slots come every 13 cycles at the nominal frame against blocks
       every 8.884, and the modulo rule keeps each data word within one slot of an even spacing,
       stuff slots included (13 cycles, 95 bits)
     - 1.46
   * - Arrival timing in clk_otn (one cycle, 7.3 bits)
     - 0.11
   * - The 1,280 slots after the count word carry Cm words at Cm / 1,280 per
       slot, so the content falls by 96 x Cm - 121,754 bits through the frame
       and rises again in the count slot (70 bits for Cm = 1,269, 166 for
       1,270)
     - 1.07 or 2.55
   * - Spread, frame with Cm = 1,269
     - up to 4.1
   * - Spread, frame with Cm = 1,270
     - up to 5.6

The count alternates between 1,269 and 1,270 at the nominal rates, so the
largest spread in a frame is about 4.1 or 5.6 block periods, depending on the
frame's count. It does not add to the held latency, which is measured at the
pulses.

Depth range
-----------

The effective depth is the programmed value clamped to 8 .. 240 blocks.

The lower limit keeps every read on a written address. Between pulses the
buffer fill can fall below the depth by the terms below. The newest block is
either a fraction or a FIFO entry that is not yet in the buffer, and at most
one entry is visible at a time, so it counts once.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Term
     - Bits
   * - Control bound below D
     - 65
   * - A data word leaves at once
     - 96
   * - Gearbox fill r
     - 64
   * - Newest block (one FIFO entry with up to 21 bits of frac, or a
       fraction)
     - 86
   * - Total
     - 311 (4.8 blocks)

A data word can read two blocks, so the depth must be at least 4.8 + 2 = 6.8
blocks. The limit of 8 leaves 1.2 blocks of margin. It also covers the end of
a refill, where the content is counted with the FIFO, which holds at most one
visible block.

The upper limit keeps the fill below 256. The content rises above D by at most
the control bound (65 bits), the count slot (95 bits) and one data word before
it leaves (96 bits), which is 256 bits or 3.9 blocks. At a depth of 240 the
fill reaches at most 244 blocks. The 12 blocks left cover the frames that run
on the nominal count after a disturbance. A refill in a frame whose Cm lies E
words above the nominal count ends with the content up to 1.5 x E blocks above
the depth, at most 4 blocks above the level's top of 244 (section Outages
and refill). The frames on the nominal count keep it there, and with their
own rise it stays below 256 blocks. Program the nominal count as the whole part of the client's
mean count (1,269 at the nominal rates). Then those frames raise the content
by less than one word each and never lower it. A nominal count k words above
the mean lowers the content by 1.5 x k blocks in each such frame, and at small
depths that empties the buffer. The count also stays within 64 words of the
nominal count, so a nominal count far from the mean leaves the law too little
range to follow the client. The count leaves that range only while the step
bound walks it to a new CM_NOMINAL more than 64 words away, and where P - 1
lies below it.

The buffer and then the FIFO fill only when grants stop for about
(256 + N - depth) block periods or more, N being ``FIFO_ENTRIES`` (section
Clock-crossing FIFO). The FIFO then drops blocks, which is counted in
RX_FIFO[15:0]. The
pulse after the first frame with a full FIFO applies the drain count, and the
frames after it run on the nominal count's W until a clean frame has been
measured, so the content falls to the depth as fast as the bounds and P - 1
allow and is then held there. At the nominal frame that is P - 1 = 1,280,
about 16 blocks a frame faster than the client. Where P - 1 lies far above
the mean count, nominal + 64 limits the fall, and the count can then come
back to the mean in one step as the content reaches the depth.

A rise of the depth settles in three frame pulses when it is at most 189
blocks (128 words of 96 bits, or two steps of 64). A fall is limited by the
highest count, min(P - 1, nominal + 64), and takes about fall x 65 / (96 x
(min(P - 1, nominal + 64) - mean count)) frames and two more. At the nominal
frame the content falls about 16 blocks a frame, so a fall of 189 blocks
takes about 14 pulses. The law is analysed here for rises of up to 189
blocks only, so make a larger rise in two writes at least three frame pulses
apart.

Outages and refill
==================

A lane is in one of two states, RUN and REFILL. It enters REFILL at a clk_otn
reset, at an underrun, and whenever a cause is active. The causes are:

- a reset of the lane's clk_rx, as seen in clk_otn,
- loss of signal or loss of lock (lock state not LOCK), as a level synchronized
  from clk_rx,
- the lane's clk_rx lost (section Stopped clocks).

The lane registers the OR of its causes once in clk_otn, and everything below
acts on that register, one cycle after a cause is seen. While a cause is
active the lane buffer is flushed in every cycle (section Lane buffer), and
the FIFO head is discarded as it arrives. In REFILL every data slot carries
replacement blocks and makes no read. The gearbox keeps its fill, so the
stream stays on block boundaries. In RUN a data word that finds too few
blocks in the buffer reads those that are there, takes replacement blocks for
the missing ones, counts one underrun and enters REFILL.

REFILL ends at a data slot decision when no cause is active and the FIFO
count plus the buffer fill of the cycle before the decision is at least the
refill level. That slot and every later one read client blocks, with no
replacement block between them. The frame's Cm is already in its count word,
so the rest of the frame reads at that count, above or below the client's
mean count. The refill level moves the depth by what the frame reads beyond
or short of the nominal count. A word is 96 / 65 = 1.48 blocks, so with
E = Cm - nominal, taken after Cm's clamp to P - 1 and held within -255 ..
255,

   refill level = clamp(depth + E + ceil(E / 2), 8, 244).

The lane sets the level at step 3 after each pulse, before the frame's first
numbered slot. It covers the whole frame's excess wherever REFILL ends.
REFILL that goes on past a pulse ends at the new frame's level. A pulse
that ends a disturbed frame applies the nominal count (section Control law),
so the frame after the one in which REFILL ends and the frame after that run
on it, unless the FIFO fills in the first of them and its pulse applies the
drain count. Replacement blocks are thus inserted only until the stored
content reaches the refill level, and the hyperframe reaches the far end
unbroken.

A lane that has ended REFILL neither underruns nor drops a block until the
next cause, at every depth and ``FIFO_ENTRIES``, under these conditions:

- CM_NOMINAL is the whole part of the client's mean count, and P - 1 is at
  least the client's mean count (section Depth range).
- \|E\| <= 157. E lies within 64 words of zero except while the step bound
  walks the count to a new CM_NOMINAL far away.
- The grants spread the lane's P slots over the frame as section Depth range
  assumes, with no more grants than P in a frame, and they run on from the
  cause to the restart. A grant stop during REFILL raises the content past
  the level by the stop's arrivals, and a long one fills the buffer, so that
  the lane may drop blocks after the restart until the pulse that ends the
  frame on the drain count (section Depth range).

The bounds are these:

- No underrun. After the restart the content stays at least at
  min(depth, 244 - 1.5 x E) for E > 0, and at least at the level for
  E <= 0, so never below 8 blocks. A restart early in the frame leaves it at
  the depth at the frame's end (below it by depth + 1.5 x E - 244 where the
  top acts, and above it by 8 + 1.5 x \|E\| - depth where the floor acts),
  and a later one up to 1.5 x \|E\| blocks above or below it. The
  law takes that out from the third frame after the restart on.
- No drop. At the restart the content is at most 4 blocks above the level:
  the arrivals while the lane waits for its first data slot after the
  content reached the level, which can follow a count slot and a stuff slot.
  For E > 0 the rest of the frame reads more than the client brings. For
  E <= 0 it raises the content by less than 1.48 x (\|E\| + 1) blocks, which
  the level's \|E\| + floor(\|E\| / 2) blocks below the depth take up to
  within 2 blocks, and the level is then at most 240. Up to three frames
  then run on the nominal count, the rest of the frame of the restart
  included when REFILL went on past a pulse, and each raises the content by
  less than one word. A frame's count slot and one data word add 2.94
  blocks more within the frame. The content thus stays below
  244 + 4 + 3 x 1.48 + 2.94 = 255.4 blocks, or below
  8 + 4 + 1.48 x 158 + 4.44 + 2.94 = 253.2 where the floor acts, so the
  buffer never reaches its top and the FIFO holds no more than its round
  trip, at every ``FIFO_ENTRIES``.

The top of 244 leaves the 11.4 blocks of that rise below the buffer's 256.
A late restart leaves the content up to 1.5 x \|E\| blocks away from the
depth for the two frames on the nominal count. Above the depth that takes
the same blocks from the room that a grant gap has in RUN, 256 +
``FIFO_ENTRIES`` - depth (section Clock-crossing FIFO), and below it from
the latency.

Until its first frame pulse after a clk_otn reset a lane has no data slot
that could end REFILL, so its content is held at the depth of the
configuration that it holds. Whenever the FIFO count plus the buffer fill of
the cycle before is above that depth and no cause is active, the oldest
block in the buffer is dropped unread, at most one every other cycle against
one arrival in about nine. The buffer and the FIFO therefore never fill while
the lane waits for its first pulse, the oldest blocks go first so that the
blocks sent from the first data slot follow each other unbroken, and that
slot finds the content at the depth if the depth's blocks have arrived. That
needs the first pulse to come at least depth x 8.14 ns and about 0.1 us after
the release, with no cause and no change of DEPTH in that time. Otherwise
REFILL goes on after the pulse as after an outage. Once the lane has had its
first pulse nothing is dropped in this way.

A pulse that ends a disturbed frame applies the nominal count, unless the
FIFO was full after the frame's cause, and the count computed in the frame
after a disturbed one is the nominal count too (section Control law). The
two frames after the one in which refill ends therefore run on it, and the law sets the count again from the third. A
10 us outage in mid-frame
therefore costs the blocks held at its start and those of the outage, and
nothing more.

Resets
======

Each domain has its own active-low reset pin: ``rst_otn_n``, ``rst_rx0_n`` to
``rst_rx3_n`` and ``rst_cfg_n``. The pins are asynchronous. Each is
synchronized into every domain that needs it, by one ``reset_synchronizer``
per pin and receiving domain.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Domain
     - Synchronized pins
     - Stages
   * - clk_otn
     - ``rst_otn_n``, ``rst_rx0_n`` to ``rst_rx3_n``, ``rst_cfg_n``
     - 3
   * - clk_rxN
     - ``rst_rxN_n``, ``rst_otn_n``, ``rst_cfg_n``
     - 2
   * - clk_cfg
     - ``rst_cfg_n``, ``rst_otn_n``, ``rst_rx0_n`` to ``rst_rx3_n``
     - 2

A synchronized reset asserts and releases on its clock. Every flip-flop
resets synchronously or has no reset (storage and synchronizer stages),
because ASAP7 scan flip-flops have no asynchronous reset. The ``clock_gate``
wrapper enables its clock while the reset given to it is asserted, so
registers behind a gate are reset too. Every gated register with a reset has
a gate that opens on each of its resets (section Power). The FIFO storage
has no reset, and its gates are given none (section Clock-crossing FIFO). Its
entries stay unknown until written, and the read end never shows an entry
that has not been written since both ends left reset.

Each domain's synchronizer for its own pin is placed at that pin. The others
are placed in the receiving domain, and the raw net to the first stage is
bounded like a crossing.

A structure with ends in two domains is reset from both. Each FIFO end is held
by its own reset or by the other domain's reset synchronized into its clock,
and after release the write end writes nothing until its synchronized read
pointer reads the base, and the read end reads nothing until its synchronized
write pointer does. Both ends of every handshake are held by both resets in
the same way. The register file sees every reset pin through its own
synchronizer, and answers an access to a domain in reset itself.

What each reset does alone
--------------------------

``rst_otn_n`` resets the clk_otn logic of all four lanes and the shared
calendar. The lane buffers, the FIFO read ends and, through their
synchronizers, the FIFO write ends are emptied. Each lane enters REFILL with R
at zero and its event counters cleared. The output ports drive zero, and
grants and frame pulses are ignored. The clk_otn copies of the configuration
return to their defaults, and the register file sends the programmed values
again when it sees the release. After the release each lane sends stuff words
until its first frame pulse, while its buffer fills to the depth and is held
there (section Outages and refill). That pulse applies the configuration that
the lane then holds and sets Cm to its nominal count (section Control law).
If the buffer has reached the depth by then, the lane's first data slot after
the pulse reads client blocks. The
receive fronts keep their lock and counters. The FIFO write ends drop blocks
while they are held, and their two block counters clear.

``rst_rxN_n`` resets the clk_rx logic of lane N. The front returns to hunting
with offset zero and running disparity negative, and its counters clear. A
comma that the first search after the release finds is checked at negative
disparity. While the lane hunts, the groups at offset zero are decoded too
and the running disparity follows them, so a comma that a later search finds
is checked against the disparity that they left. The
FIFO of the lane is emptied at both ends. The lane's clk_otn side sees the
reset as a cause, flushes its buffer and fills its data slots with
replacement blocks until blocks arrive again and the content reaches the
depth. Its copy of HF_LENGTH returns to 32,768 until the register file's
resend reaches it, so a K28.5 found before then starts a hyperframe of 32,768
words. The other lanes and the shared output are not affected.

``rst_cfg_n`` returns the register file to its defaults and clears ALARM.
While it is asserted the register port acknowledges nothing. The lane ends of
all handshakes are held through their synchronizers, and the configuration
that they hold returns to the defaults at once. The data paths take the
defaults by the usual rules (DEPTH, SLOTS and CM_NOMINAL at the next frame
pulse, HF_LENGTH at the next hyperframe boundary). After the release the
register file sends the defaults to every domain again. See
*Davangere-MAP interface*, section Configuration.

Minimum reset length
--------------------

Every reset pin must stay low for at least 200 ns (20 clk_cfg cycles) while
all clocks run. The length must cover every synchronizer, flush and
handshake that the reset clears.

A synchronized reset of S stages takes effect at the (S + 1)th edge after the
pin falls, and the logic runs again from the (S + 1)th edge after the pin
rises. Each takes one edge more when the first stage goes metastable.

.. list-table::
   :header-rows: 1

   * - Domain
     - Stages
     - Takes effect after the fall, at most
     - Runs again after the rise
   * - clk_otn
     - 3
     - 4.6 ns (5 edges)
     - from the 4th or 5th edge, 2.7 to 4.6 ns
   * - clk_rxN
     - 2
     - 8.1 ns (4 edges)
     - from the 3rd or 4th edge, 4.1 to 8.1 ns
   * - clk_cfg
     - 2
     - 40 ns (4 edges)
     - from the 3rd or 4th edge, 20 to 40 ns

A crossing is through its synchronizer within 3.7 ns into clk_otn, 6.1 ns
into clk_rx and 30 ns into clk_cfg. The cases below follow from these
figures.

.. list-table::
   :header-rows: 1
   :widths: 64 16

   * - Case
     - Length needed
   * - clk_cfg samples the low pin cleanly at least once, so that
       RESET_STATE shows it and the configuration is sent again (two
       edges)
     - 20 ns
   * - FIFO flush: the write end's reset pointer reaches clk_otn (8.1 ns
       plus 3.7 ns) before the read end runs again (at least 2.7 ns after
       the rise)
     - 9.1 ns
   * - Handshake flush out of clk_cfg: the clk_cfg end is reset (40 ns) and
       its toggle reaches clk_rx (6.1 ns) before the clk_rx end runs again
       (at least 4.1 ns after the rise)
     - 42 ns
   * - Handshake flush into clk_cfg: the lane end is reset (8.1 ns) and its
       toggle reaches clk_cfg (30 ns) before the clk_cfg end runs again (at
       least 20 ns after the rise)
     - 18 ns
   * - Pipelines and gated registers (reset at the first edge, because
       their gates open in reset). The FIFO storage has no reset and needs
       none.
     - one edge

The longest case is 42 ns. The minimum of 200 ns leaves more than four times
that, which also covers a slow or drifting clk_cfg. It holds for each pin
alone and for any set of pins together. A reset longer than the minimum does
the same. A reset applied while its domain's clock is stopped takes effect in
that domain only when the clock runs again, so hold it for 200 ns after the
clock has returned.

Stopped clocks
==============

Each lane's clk_otn side watches its clk_rx. A flip-flop in clk_rx toggles on
every edge outside a reset of the lane's clk_rx logic. Its output reaches
clk_otn through three synchronizer stages, and a counter there counts the
cycles since the last change. After 32 clk_otn cycles without a change
(29 ns, about 14 clk_rx cycles) the lane raises clk_rx lost. That is a cause,
so the lane refills with replacement blocks and its slots keep their data
count. The flag clears in the cycle after the next change is seen. The
counter is held at zero while clk_otn sees ``rst_rxN_n``, because the
toggle stops during that reset. After the release the toggle is seen again
within about 12 ns, well inside the 32 cycles, so a reset alone never raises
the flag.

The register file answers every status read within a timeout of 64 clk_cfg
cycles. A domain whose clock has stopped never answers, so the read returns
0xFFFFFFFF and sets the domain's ALARM bit, and the port is never hung.
Because every reset pin is synchronized directly into clk_cfg and clk_otn,
RESET_STATE and the lanes' causes see a reset even when the reset's own clock
is stopped. A stopped clk_otn freezes the output ports at their last values
and lets the FIFOs fill and drop. When it runs again, the entries written
during the stop reach the read end in one cycle and make one arrival strobe,
and the read end need not see the FIFO full, so the frame of the stop can
count as clean. If it does see the FIFO full, the next pulse applies the drain
count with the buffer near its depth, and the lane may underrun and refill
once. The law settles again in the frames after it. A stopped clk_cfg leaves
the lanes running on their configuration. The host's view is specified in
*Davangere-MAP interface*, section Status reads.

Lane alarms
===========

Release 1.1 adds ALARM[15:8], which reports lock losses and lost clocks of
each lane in clk_cfg (*Davangere-MAP interface*, section Lane alarms). It is
made as an ECO on the routed database of release 1.0, so it adds a small
amount of logic beside the existing units and changes none of their
function.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Logic
     - Clock
     - Function
   * - lock-loss toggle, one per lane
     - clk_rxN
     - Flips at the edge at which RX_STATUS[15:8] counts. Reset by
       ``rst_rxN_n``.
   * - held lost level, one per lane
     - clk_otn
     - Set at the edge after clk_rx lost (OTN_STATUS[15]) is 1. Cleared at an
       edge that sees no lost clock and a change of the synchronized
       divide-by-2 of clk_rxN. Reset by ``rst_otn_n``.
   * - lost-clock toggle, one per lane
     - clk_otn
     - Flips at the edge at which the held level rises, that is when clk_rx
       lost is 1 and the held level is 0. Reset by ``rst_otn_n``.
   * - ``u_sync_lock_loss``, ``u_sync_rx_lost``
     - clk_cfg
     - Three stages for each toggle, without reset
   * - references
     - clk_cfg
     - The last stage of each synchronizer, one edge later, without reset.
       They load at every edge, in reset too.
   * - lane alarms
     - clk_cfg
     - ALARM[15:8]. At each edge a bit takes its old value without the
       clearing write, OR its event. Reset by ``rst_cfg_n``.

An event is a change of a synchronized toggle against its reference, taken
only while neither this end nor the toggle's far end is in reset as clk_cfg
sees it (``rst_cfg_n`` for every bit, ``rst_rxN_n`` for bit 8 + n and
``rst_otn_n`` for bits 15:12). An event and a clearing write of the same bit
in one cycle leave the bit set. ALARM[15:8] is read through the register
file's read data register like ALARM[7:0], so ``cfg_rdata`` still comes
straight from flip-flops. There are 52 new flip-flops: 4 in clk_rx, 8 in
clk_otn and 40 in clk_cfg.

The held level keeps a stopped clock from being reported twice. A pulse of
``rst_rxN_n`` holds the lost counter at zero, so clk_rx lost falls and, with
the clock still stopped, rises again 32 clk_otn cycles after the release.
The held level stays 1 through both, because the divide-by-2 does not move,
and the toggle does not flip. Once the clock runs the divide-by-2 changes
within two clk_otn cycles, the held level clears, and the next loss of the
clock flips the toggle again.

Event to bit
------------

A far-end flip reaches stage 0 within the 0.9 ns crossing bound. Stage 0
takes it at the next clk_cfg edge, or one edge later if it goes metastable.
Stages 1 and 2 follow at the next two edges, the reference one edge after
stage 2, and the bit is set at the edge at which stage 2 first differs from
the reference. A read returns the bit from the next taking edge. The worst
case is therefore 0.9 ns plus six clk_cfg cycles after the flip, 60.9 ns at
100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Event
     - Flip
     - Bit read as 1, at most
   * - Lock loss of lane n
     - at the edge that counts RX_STATUS[15:8]
     - 61 ns after that edge
   * - clk_rx of lane n found lost
     - one clk_otn edge after OTN_STATUS[15] rises
     - 62 ns after the rise

Two lock losses come at least 18 clk_rxN cycles apart (36.6 ns), because
LOCK needs a verified comma at the 16-word minimum hyperframe. Two findings
of a lost clock come at least 33 clk_otn cycles apart (30 ns), because the
counter needs 32 cycles without a change. Each toggle value therefore stays
for more than two clk_cfg cycles, so stage 0 takes every value cleanly at
least once and the stages pass every change on. This holds for any clk_cfg
period up to 14 ns. Because the event is the change against the reference,
a clear between two events never hides the second.

Resets
------

Each toggle is reset only by its own domain's reset, and the clk_cfg end
takes no event while it sees that reset. The order between the toggle's move
and the reset that clk_cfg sees is fixed by the stage counts:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Time after the pin falls
     - What happens
   * - ``rst_rxN_n``: 4.1 to 8.1 ns (3rd or 4th clk_rxN edge);
       ``rst_otn_n``: 2.7 to 4.6 ns (4th or 5th clk_otn edge)
     - The toggle goes to 0 if it was 1 and its clock runs
   * - 20 to 40 ns (3rd or 4th clk_cfg edge)
     - RESET_STATE shows the reset, and the clk_cfg end of the toggle takes
       no event from this edge on
   * - the 4th clk_cfg edge after the move, or later
     - The move would count as an event here. That edge is at or after the
       4th clk_cfg edge after the fall, so the end already ignores it, even
       when the reset's own first stage went metastable.
   * - every edge
     - Each reference loads the last stage of its synchronizer
   * - 20 to 40 ns after the rise (3rd or 4th clk_cfg edge)
     - The clk_cfg end takes events again. Each reference equals its stage,
       and the toggle has not moved since it was reset, so no change is
       seen.

A clock that is stopped through its domain's reset takes none of that
reset: its logic, the toggle included, keeps its state, while the clk_otn
and clk_cfg sides see the pin through their own synchronizers. Such a clock
leaves its toggle as it was, and the reference loads the synchronized value of that toggle, so the
release shows no change. A clock that stops in the middle of its domain's
reset and runs again after the release resets the toggle late, which can
count as a loss. The specification's minimum reset length excludes this,
because a reset must be held for 200 ns after its clock has returned
(section Minimum reset length).

``rst_cfg_n`` moves no toggle. It clears ALARM and holds the clk_cfg end,
whose references keep following the stages, so a far end whose clock is
stopped, with its toggle at 0 or 1, shows no change on release. An event
whose change reaches the compare at an edge in reset is not reported. A flip
after the pin rises reaches the compare at the 4th clk_cfg edge after the
rise or later, where the register file runs again, so every event after the
rise is reported.

After ``rst_otn_n`` with clk_rxN still stopped, the clk_otn logic runs again
at least 2.7 ns after the rise, and clk_rx lost rises 32 cycles later, at
least 32 ns after the rise. The held level and the toggle follow one edge
later. The flip reaches the compare at least three clk_cfg cycles later
still, past the 40 ns by which the clk_cfg end takes events again, so this
new finding is reported.

An event whose flip comes shortly before its domain's reset can be lost in
two ways: the reset returns the toggle before stage 0 has taken the flip, or
the change reaches the compare after the clk_cfg end sees the reset. The
flip reaches the compare within 50.9 ns, and the end ignores events from
20 ns after the fall at the earliest, so only flips within 31 ns before the
fall are affected. The interface states 50 ns.

Every new flip-flop in clk_rx and clk_otn is reset, the synchronizer stages
follow their toggles, and each reference follows its last stage, so in a
four-state simulation in which every clock runs during its reset no ALARM
bit is unknown once the resets have ended.

As an ECO
---------

The logic was added to the routed database of release 1.0 by a script
(``eco/lane_alarms.tcl`` at release 1.1's commit 2f9c35a; the script and
its patches left the head when release 1.1 was folded into ``rtl/`` and
``tb/``, and ``make release-1.1`` runs them from that commit). The patched RTL is synthesized with the release's
script, and the script copies the fan-in cones of the new flip-flops and of
the read data register ``cfg_rdata[15:8]`` from that netlist into the
database, and removes the old cones of those eight bits. It places the new
cells in free sites, where no existing cell moves. Each new flip-flop is
clocked from the nearest leaf of its own clock's tree that no clock gate
controls. Near the receive fronts most clk_rx leaves feed FIFO entries
behind their gates, which open once in 64 cycles in LOCK and never in HUNT,
so a flip-flop on such a leaf would miss the one-cycle event. The script
checks each leaf's gating and its slew against the 80 ps limit before it
connects the clock. Each new flip-flop joins its domain's scan chain where
the chain passes nearest (the lane's clk_rx chain, the lane's clk_otn chain,
chain 9 for clk_cfg). The changed nets are routed again, and the release's
ECO repair step then repairs, fills and writes the views.

Floorplan
=========

Outline
-------

The outline is 4:1 with the long edges north and south, sized for a
utilization of 52% and frozen at RTL freeze. The core area is

   A = (standard cells + taps + macros) / 0.52,

with width 2 sqrt(A) and height sqrt(A) / 2, rounded up to whole rows of
0.27 um and whole sites of 0.054 um. The standard-cell area is the one after
the scan swap.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - First estimate
     - Synthesis with 16 FIFO entries
   * - standard cells after scan swap (um2)
     - 7,000
     - 7,228.4 (6,372.5 synthesized and 855.9 of scan swap)
   * - taps (um2)
     - 150
     - 106.6
   * - macros, 8 x 8.93 x 42.0 um (um2)
     - 3,000
     - 3,000
   * - A (um2)
     - 19,519
     - 19,849
   * - width, 2 sqrt(A) (um)
     - 279.42, rounded to 279.45 (5,175 sites)
     - 281.77, rounded to 281.988 (5,222 sites)
   * - height, sqrt(A) / 2 (um)
     - 69.86, rounded to 69.93 (259 rows)
     - 70.44, rounded to 70.47 (261 rows)
   * - utilization
     - 51.9%
     - 52.0%

The last column comes from the synthesis at commit 8a23fe8 with
``FIFO_ENTRIES`` = 16 (see the run records). The outline is frozen at these
figures: a core of 281.988 x 70.470 um at (2.160, 2.970) in a die of
286.308 x 76.680 um. The floorplan script computes the outline from the same
formula, and the floorplan check in CI reads the utilization back. The
positions below are for the first estimate, 279.45 x 69.93 um. They scale
with the outline, and the script finds every object by query.

Columns and regions
-------------------

The register file takes a column of 283 sites (15.282 um) at the west end.
The four lanes follow west to east in columns of 1,223 sites (66.042 um),
each under its own north pins. Coordinates are in um from the lower left
corner of the core.

.. list-table::
   :header-rows: 1

   * - Column
     - x from
     - x to
   * - register file
     - 0
     - 15.282
   * - lane 0
     - 15.282
     - 81.324
   * - lane 1
     - 81.324
     - 147.366
   * - lane 2
     - 147.366
     - 213.408
   * - lane 3
     - 213.408
     - 279.450

Each lane's macros stand flush with the north edge, and its clk_rx logic and
FIFO sit beside them under the lane's pins. The mapper and gearbox fill the
south band below, from y = 0 to 27.93. The shared calendar and port registers
take a region of the south band at the centre of the lane span, from x =
122.646 to 172.086 and y = 0 to 10.8, where the south pins and clk_otn enter.
The lane regions exclude it. Placement keeps every column and the shared
region by placement regions, so that the data flow, not the placer, decides
each lane's area. Clock and repair buffers belong to no region.

Macros
------

Each macro is 8.93 um wide and 42.0 um tall, with all signal pins on one long
edge. The macros stand upright from y = 27.93 to 69.93, flush with the north
edge, because rows under 14 um beside a macro get no taps. The west macro of
each pair is mirrored (MY) and the east one is not (R0), so both pin edges face
a channel of 14.04 um (260 sites). The channel holds the SRAM wrapper
registers and their hold buffers. Each macro has a placement halo of 1.08 um
on its west, east and south sides.

.. list-table::
   :header-rows: 1

   * - Lane
     - West macro (low half, MY), x
     - Channel, x
     - East macro (high half, R0), x
   * - 0
     - 32.326 to 41.256
     - 41.256 to 55.296
     - 55.296 to 64.226
   * - 1
     - 98.368 to 107.298
     - 107.298 to 121.338
     - 121.338 to 130.268
   * - 2
     - 164.410 to 173.340
     - 173.340 to 187.380
     - 187.380 to 196.310
   * - 3
     - 230.452 to 239.382
     - 239.382 to 253.422
     - 253.422 to 262.352

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Pins
     - Place
   * - north
     - ``clk_rxN``, ``rst_rxN_n``, ``rxN_data[19:0]``, ``rxN_los``
     - over lane N's column, on M5
   * - south
     - ``clk_otn``, ``rst_otn_n``, ``otn_frame``, ``otn_grant``,
       ``otn_data[95:0]``, ``otn_lane[1:0]``, ``otn_valid``
     - 103 pins at a pitch of 0.384 um from x = 127.644 to 166.812, with
       ``clk_otn`` at the centre (x = 147.228), on M5
   * - west
     - ``clk_cfg``, ``rst_cfg_n``, ``cfg_*``, ``test_mode``, ``scan_en``,
       ``scan_in[9:0]``, ``scan_out[9:0]``
     - spread over the west edge, on M4

Signals and clocks are routed on M1 to M7. M8 and M9 carry only power.

Clocks
======

Trees
-----

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Clock
     - Port
     - Tree
   * - clk_otn
     - south, x = 147.366
     - Own trunk from the root at the port to five taps, then leaves by the
       tree builder below each tap
   * - clk_rx0 to clk_rx3
     - north, over its lane
     - Local tree over the lane's north half
   * - clk_cfg
     - west
     - Local tree over the register file

The clk_otn trunk is an H-tree. From the root it rises to y = 21.6 and splits
at x = 81.324 and 213.408, and each branch splits again to a tap on a lane's
centre line (x = 48.276, 114.318, 180.360 and 246.402). Every root-to-tap
path is about 121 um long with the same buffers, so the four lane taps get the
same delay. Without this the end lanes would be about 60 um further from the root
than the middle ones, which adds 35 to 45 ps of skew. A fifth tap at the root
serves the shared calendar and port registers and is matched to the lane taps
by buffers. The trunk is routed with double width and spacing. The tree
builder then builds the tree below each tap net.

Every clock gate is placed at the centre of its sinks before legalization,
and an SRAM gate beside its macro's clock pin (section Placement of the
gates). The builder balances gated branches coarsely against free ones, so
every gated net except that of an SRAM gate is then brought level with the
free leaves of its tree. Under a clk_otn tap, free branches of about 1,000
registers take 110 to 125 ps at SS and gated ones 70 to 85 ps. A gated
branch that comes more than 12 ps late is hung on an earlier net of the
tree, and one that comes more than 12 ps early gets up to four buffers after
its gate. The lane gates and the two port gates under the shared tap are
levelled in this way.

A clk_rx tree holds one gated net for each of the 16 FIFO entries and, from
release 1.2, one for the clk_rx configuration copy
(``u_rx_config.u_config_gate``). There the gated branches come late. A
gate with its own tree of 68 registers takes about 60 ps more than the free
branches. The gates of each lane
therefore hang below a buffer of their own (BUFx12f) at their centroid, fed
from the port, and the free branches are delayed by buffers between the port
and their root until the two are level. The port net drives nothing else,
because the driver that the constraints put at the port gives 200 to 230 ps
of slew to gates spread over the lane. Where the gate buffer would pass the
64 ps slew aim (section Clock slew), it drives two or three buffers instead,
which split the gates by position from west to east, and the port net still
carries one gate buffer. On the trial layout of commit 97b3984 named below,
one buffer carrying all 17 gates of a lane reached 92 ps.

Every gate of the lane is moved below the gate buffer. A gate left on a net
of the builder's tree sits behind the delay buffers as well, and its entry
then comes out about 55 ps late at SS. With one or two gates so placed in
three lanes the clk_rx skew was 67.2 to 78.5 ps at SS (layout of commit
6c7c30b), and with all 16 gates of every lane on their buffer it was 17.8 to
31.4 ps (layout of commit 7b465e7). The configuration gate drives 16
flip-flops against a FIFO entry's 68, so its branch is shorter. It is
levelled against the free leaves before these are delayed to the mean of the
gated leaves, so it can stay early by part of that delay. The clock-tree
check's clk_rx skew on the release 1.2 layout shows by how much.

The SRAM clocks are gated (section Macro gates), and each SRAM's offset is
built in the tree above its gate. Before the trees are built, the tree step
takes the clock input of every SRAM gate off the tree. The gate's output
net, which drives the macro's clock pin alone, is left out of the nets that
get a tree and out of the levelling of gated branches. The builder does not
take scheduled latencies on pins, and levelling that net would remove the
offset, which would fail hold into the SRAM inputs at FF (section Clock
offsets).

The SRAM gates are clocked again as the last step of the tree, after the
gated branches and the shared tap have been levelled, since both move the
mean arrival. Each lane's two SRAM gates first get a tap of their own, a
BUFx12f (``clk_otn_sram_tapN``) at their centroid, fed from the lane's
trunk branch (``clk_otn_west`` or ``clk_otn_east``). For each gate the
step then chooses a net among those whose driver lies within 90 um of the
gate (that tap, the trunk branch and the nets of the lane's tree), and then
a size for the gate (ICGx8DC, ICGx6p67DC, ICGx5p33DC or ICGx5), so that the pin's late arrival at SS comes nearest to
its scheduled offset from the mean of the clk_otn registers. A net or size
that would take the gate's input or output net past the slew aim is passed
over. After timing repair the offsets
are measured again, any that moved by more than 5 ps is chosen again in the
same way, and hold repair runs again behind it.

These choices rest on a trial layout of commit 97b3984, which was not kept:

- The gate is the last stage of the offset. With a buffer in front of each
  gate, the pin came about 25 ps later than its offset even from the lane's
  tap.
- The SRAM gates have a tap of their own. With both gates of a lane on the
  lane tap's net, their long wires took that net past the slew aim, and a
  gate on a lower net of the tree came 43 ps late.
- A trim resizes the gate, because no buffer stands between the gate and
  the pin. With the net and the size chosen in this way, the SRAM clock pins
  came within 0.6 ps of their offset at the tree step.

Clock slew
----------

Every pin of every clock tree, from the port through buffers and clock gates
to the register and SRAM clock pins, must have a slew of 80 ps or less at SS
and FF in both modes. Both modes' constraints set this limit with
``set_max_transition -clock_path``, and the tree builder aims at it.

The limit comes from the following figures of the ASAP7 tables:

- The sign-off holds clock-pin slew at the typical corner to 60 ps. The LVT
  buffers' output transition at SS is 1.42 to 1.52 times that at TT for the
  same load (BUFx4 at 23 fF gives 74.3 ps at SS and 49.1 ps at TT, BUFx12f
  30.2 ps and 21.2 ps), so 60 ps at TT is 85 to 91 ps at SS where the cell
  sets the edge. The wire's share of a slew does not scale with the corner,
  so the limit is set below that range, at 80 ps.
- The flip-flops are characterized for clock slews from 5 to 320 ps. At SS,
  SDFHx1 takes 77.5 ps from clock to output at a 40 ps clock slew and 83.5 ps
  at 80 ps, and its setup and hold move by less than 5 ps over that range, so
  the limit costs the data paths at most 6 ps.
- At SS with a 40 ps input slew, the buffers reach 80 ps at these loads:
  BUFx4 25 fF (29 fF in SLVT), BUFx6f 38 fF (44 fF), BUFx12f 71 fF (81 fF).
  ICGx1 reaches 80 ps at 6.6 fF, so a gate drives only the root of its own
  tree. The SRAM gates, which drive a macro's clock pin, are larger cells
  (section Macro gates). A clock pin of SDFHx1 is 0.46 fF and M5 wire about
  0.17 fF per um, so a leaf buffer of the tree (BUFx8 or BUFx12f with 20
  to 45 registers and 30 to 60 um of wire) stays within the limit with room
  to spare.

A net that the placement estimates at more than 64 ps (four fifths of the
limit) is not loaded further when gates are hung on the tree or an SRAM gate
is moved for its offset, which leaves room for the routed wires. This 64 ps
is the tree step's slew aim. The clock-slew check reads every
tree pin on the final layout with its extracted parasitics, in one session for
each corner and mode.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Target
     - Limit
     - Measured by
   * - insertion delay, every clock
     - 350 ps
     - clock-tree skew script, SS and FF
   * - skew, clk_rx0 to clk_rx3 and clk_cfg
     - 80 ps
     - clock-tree skew script, SS and FF
   * - clk_otn skew beyond the scheduled offsets, per tap and over the
       block
     - 80 ps
     - clock-tree skew script, SS and FF
   * - each clk_otn offset
     - 150 ps
     - clock-tree skew script, SS and FF
   * - each clk_otn offset against its schedule
     - 15 ps
     - clock-tree skew script, SS and FF
   * - slew at every clock-tree pin, both modes
     - 80 ps
     - clock-slew script, SS and FF

Clock offsets
-------------

The offsets are scheduled at SS from the mean late arrival of the clk_otn
sinks that have no offset. A negative offset clocks the sink early. The flow
writes the schedule beside the clock-tree stage, and the clock-tree check
measures every offset on the routed design at SS and FF and writes the table
*Clock offsets*, which is generated and committed with the check. At FF the
schedule is scaled by the ratio of the FF and SS reference arrivals (0.58),
because the offset is built of the same cells and wires as the tree.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 32 30

   * - Sink
     - Count
     - Scheduled
     - Path served
     - Path that pays
   * - SRAM clock pins (``clk`` of each fakeram7_256x34)
     - 8
     - -60 ps
     - the SRAM read, from the clock through ``rd_out`` into the read
       register, and the SRAM's 50 ps hold at its inputs
     - setup from the address and write registers into the SRAM's inputs

The table *Clock offsets* names the cell that drives each SRAM clock pin,
which in release 1.2 is the SRAM's clock gate, with the gate's cell. The
offset is built in the tree above the gate (section Trees). The table also
gives each served and paying slack at zero offset. For these the check
derates the pin's driver alone (``set_timing_derate`` on the instance, early
and late) until the pin's early and late arrivals equal the reference means
of the corner, reads the arrivals back, and times the paths again in the same
session. With the gate as the driver, the derate lengthens the gate's delay
by about the offset, and the tree above the gate is left as built.

Each measured offset must lie within 15 ps of its schedule at SS and FF. The
tolerance is a quarter of the offset, and it follows from the slacks that the
offset moves. The figures below are those of the table as generated on the
release 1.1 layout (commit 36b8ac3), where each SRAM had a clock buffer of its
own, and the check writes the table again on the release 1.2 layout:

- The offset exists for the SRAM's input hold. Without it, hold into the SRAM
  inputs fails by 12 to 21 ps at FF, and with it the inputs hold by 14 ps or
  more with no hold buffers on 7 of the 8 SRAMs. An offset 15 ps short at SS
  is 8.7 ps short at FF, which still leaves about 5 ps of hold, and repair
  adds at most one buffer an input for the rest.
- The read path has 160 ps or more at SS without the offset, so it does not
  bind the tolerance.
- The input setup pays. It has 603 ps or more at SS without the offset, so an
  offset 15 ps larger than scheduled still leaves over 540 ps.
- The tolerance adds up to 15 ps to the clk_otn skew beyond the scheduled
  offsets, which is 15 ps at SS on the routed design, against the 80 ps limit.

The plan also named the read address group (+100 ps) and the south port
registers (-50 ps). Neither is scheduled. Path 1 closes at the slow corner
without an offset, and the sign-off holds the port registers within 5% of the
period of the mean arrival, which the port budgets count from, so the shared
tap that clocks them is brought level with the lane taps instead.

Crossings
---------

The crossings are of six kinds:

- Gray pointers through synchronizers, three stages into clk_otn and two into
  clk_rx,
- FIFO words, qualified by the synchronized pointers,
- configuration and status by toggle handshakes with held data, three stages
  into clk_otn and two into clk_rx and clk_cfg,
- loss of signal, lock state and the clk_rx toggle as synchronized levels,
- from release 1.1, each lane's lock-loss and lost-clock toggles into
  clk_cfg, three stages each,
- resets through reset synchronizers.

Every crossing, and every reset pin to its synchronizer's first stage, is
bounded by ``set_max_delay -ignore_clock_latency`` of 0.9 ns with
``set_false_path -hold``. The bound keeps each crossing within about one
clk_otn period, which the synchronizer timing above assumes.

Power grid and bumps
====================

Grid
----

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 14 14 38

   * - Layer
     - Direction
     - Width (um)
     - Spacing (um)
     - Pitch per net (um)
     - Use
   * - M1
     - horizontal
     - 0.018
     - row
     - 0.54
     - rails along the rows
   * - M2
     - horizontal
     - 0.018
     - row
     - 0.54
     - rails over the M1 rails, which hold the grid's V1 cuts
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - straps over the whole core and so over the macros, joined to the
       macros' M4 supply bars and to the M2 rails
   * - M8
     - horizontal
     - 1.6
     - 2.4
     - 8.0
     - mesh, joined to M5 by via stacks through M6 and M7
   * - M9
     - vertical
     - 1.6
     - 2.4
     - 8.0
     - mesh, carries the bump feed points

VDD and VSS alternate on each strap layer. M6 and M7 carry only the grid's via
stacks and are otherwise free for signals.

The V1 cuts of the grid must sit inside an M2 rail. A V1 under a short M2
landing has no end-cap, and the pin vias beside it then break the V1
corner-to-corner spacing (run record *DRC V1.S.3: grid vias without
end-cap*).

Each stack from M5 to M8 has up to eight rows of cuts at a pitch of 0.078 um,
which the V5 and V6 spacing rules need. A stack closes the M6 tracks that it
crosses, and over the macros M6 is the only horizontal signal layer. Eight
rows close about 1% of the M6 tracks at global routing. Four rows left most
of the drop at the macros in the stacks (run record *Static drop margin*).

Bumps
-----

The supply comes from a bump map that ``flow/bump_map.py`` builds from the
floorplan. Every bump has a 16 um pad.

.. list-table::
   :header-rows: 1

   * - Bumps
     - Nets
     - Place
   * - 16
     - a VDD and a VSS over each macro
     - one above the other over the macro's centre, the order turning between
       the two macros of a lane, so that each macro has both nets overhead
   * - 2
     - VDD and VSS
     - over the register file, in the macro row, one above the other
   * - 9 (8 in release 2.0)
     - VSS and VDD in turn
     - on an even pitch of 31.3 um along the south band (31.7 um in release
       2.0)

Every two pads keep at least 2 um between their edges. The register file's
pads therefore stand 18 um west of lane 0's west pads, at x = 9.469 um in
release 2.0. With their west edges on the core's edge, as in release 1.x,
they stood 1.3 um from lane 0's pads in the narrower derivative. The
generator stops on any pair closer than that, and ``make fault-bump-map``
shows it stopping on a south band pitch of 17 um.

Each bump feeds its net at five points, 3 um apart, on every M9 strap of that
net under its pad. The generator writes these points into
``signoff/bumps.toml``, where the sign-off's drop analysis reads them, and a
bump with fewer than two points stops it. With one point for each bump, a
rail's drop at the macros was 2.2 to 2.7%.

Drop
----

The drop limit is 2% of the supply on each net. IR drop is judged at the
workload's power with 2 mW for each macro. The macros' current enters the
grid at their M4 bars and climbs through the M5 straps and the via stacks to
the mesh, so the worst drop of both nets is at the macros of lane 1, whose
bumps lie furthest from the south band's. The figure of each net comes from
the sign-off's ir run and is given in the README's table with its run. It
rests on the 2 mW per macro and on the macros' typical-only view, so it is an
estimate.

Scan
====

Ten chains are stitched, each in one clock domain, so that no lockup latch is
needed.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Chain
     - Clock
     - Contents
   * - 0 to 3
     - clk_rx0 to clk_rx3
     - the lane's receive front, transcoder, FIFO write side and storage
   * - 4 to 7
     - clk_otn
     - the clk_otn logic of lanes 0 to 3
   * - 8
     - clk_otn
     - shared clk_otn logic (calendar, port registers, shared synchronizers)
   * - 9
     - clk_cfg
     - register file

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. Flip-flops are swapped
to scan flip-flops after the floorplan and stitched by location after global
placement. Chain lengths are measured after stitching. No chain ends on a
synchronizer's first stage. ASAP7's scan flip-flop has only an inverted
output, so data inverts along a chain, and the scan shift simulation accounts
for it.

``scan_en`` has its own buffer tree from its west pin. ``test_mode`` holds
every synchronized reset released and turns on the test enable of the 64 FIFO
entry gates. The 38 clock gates added in release 1.2 take ``scan_en`` at
their test enable instead (section Gating rule). Every gate is therefore open
in shift, so that every register shifts. In capture (``scan_en`` 0,
``test_mode`` 1) the gates of release 1.2 follow their functional enables,
so that the test patterns reach their enable logic, while the FIFO entry
gates stay open. In shift mode every clock runs at 100 MHz from its own port,
``scan_en`` and ``test_mode`` are 1, and the scan ports have 3 ns each way. In
functional mode both are 0.

Power
=====

Release 1.2 has the function of release 1.1 and draws less power. The lane
buffer macros are clocked only in the cycles in which they are enabled, and
the wide clk_otn registers only around the cycles in which they can change.
The ports, the register map, the reset values and the next-state expression
of every register are those of release 1.1. In RTL simulation release 1.2
equals release 1.1 register by register in every cycle (section Gating rule),
and section Checks of release 1.2 gives the checks that show it.

Where the power goes
--------------------

On the workload run, release 1.1 draws 54.7 mW at TT in the sign-off's power
check, against about 30 mW in the plan. The run record *Power of release 1.1*
breaks the figure down by part, unit and register group, gives the load rate
of each group on the workload, and estimates the saving of each measure below.
Two parts of it are clock edges that do no work:

- Each macro draws 3.08 mW in its Liberty view, 2.94 mW of it as clock-pin
  energy that every edge costs, whether ``ce_in`` is high or not. A macro is
  enabled in 22.5% of the cycles (section Rates).
- The flip-flops draw 8.7 mW, most of it through their clock pins on
  clk_otn. Many wide registers load in few cycles: the mapper's per-frame
  samples and its Cm and R computation, the gearbox, the lane buffer's read
  register and the south port registers.

The clock tree below a closed gate stops as well. The tree is built again at
layout, so that share is left to the power check of the new layout.

Expected power
--------------

The run record *Power of release 1.1* prices a gate for every register group
that it found (121 gates on 4,627 flip-flops) and one for each macro. Release
1.2 gates fewer groups (section Not gated). Its expected power is release
1.1's figure less the record's savings of the groups that release 1.2 gates.

.. list-table:: Savings of the release 1.2 gates, from the run record *Power of release 1.1* (four lanes)
   :header-rows: 1
   :widths: 30 52 18

   * - Gates
     - Groups of the record
     - Saving (mW)
   * - macro gates
     - the two macros of each lane
     - 18.230
   * - ``u_step_gate``
     - ``cm_active``, ``cm_previous``, ``threshold``, ``cm_high``,
       ``cm_low``, ``quotient``, ``remainder``, ``bounded``, ``cm_next``,
       ``blocks_term``, ``latency``, ``residue_bits``, ``residue_work``,
       ``carry_next``, ``operand``, ``sum``
     - 1.187
   * - ``u_pack_gate``
     - ``hold``, ``fill``, ``word``
     - 1.128
   * - ``u_frame_gate``
     - the per-frame samples and configuration (``depth_active`` to
       ``slots_last``, with ``residue`` and ``carry``, which release 1.2
       puts behind ``u_step_gate``)
     - 1.003
   * - ``u_slot_gate``
     - the event counters, ``slots``, ``accumulator``, ``gearbox_bits``,
       ``refill``, ``accumulator_less``, ``accumulator_more``
     - 0.533
   * - ``u_block_gate``
     - ``block``, ``parity_error``
     - 0.316
   * - ``u_otn_config.u_config_gate``
     - the clk_otn configuration copy
     - 0.198
   * - ``u_port_high_gate``, ``u_port_low_gate``
     - ``otn_data``, ``otn_lane``, ``otn_valid``
     - 0.066
   * - ``u_rx_config.u_config_gate``
     - the clk_rx configuration copy
     - 0.034
   * - All
     -
     - 22.695

.. list-table:: Expected power of release 1.2 at TT on the workload run
   :header-rows: 1
   :widths: 52 24 24

   * - Part
     - Release 1.1, run release-1.1-checks (mW)
     - Release 1.2, expected (mW)
   * - Macros, the specification's 2 mW each
     - 16.000
     - 16.000
   * - Macros, Liberty clock pin
     - 23.493
     - 5.263
   * - Macros, Liberty other pins, nets and leakage
     - 1.172
     - 1.172
   * - Flip-flops, with the gates and late flip-flops of the gated groups
     - 8.694
     - 4.229
   * - Clock gates of release 1.1
     - 0.016
     - 0.016
   * - Clock-tree buffers and their nets
     - 3.538
     - 3.538
   * - Other logic, nets and standard-cell leakage
     - 1.793
     - 1.793
   * - power_mw
     - 54.706
     - 32.011

The expected 32.0 mW meets the power goal of at most 35.0 mW in release
1.2's sign-off configuration with about 3 mW to spare. The figure leaves out
three things. The clock tree below a closed gate is not counted, because the
record's estimate of it (1.67 mW) covers all of its groups and the tree is
built again. Release 1.2 also gates
a few registers that the record did not price (``step``, ``done``,
``disturbed``, ``in_range``, ``word_data``, ``word_double``,
``word_count``, ``full_last``). Its shared enables are wider than the
record's enables for some groups, which costs a little of the saving. For
example, the event counters open with every slot of their lane under
``u_slot_gate``, where the record priced them at 0.05% of the cycles.

18.23 mW of the expected 22.7 mW saving is the macros' clock-pin energy in
the kit's SRAM Liberty view (``fakeram7_256x34``). That view charges 1.345 pJ
on every clock edge whether ``ce_in`` is high or not, so gating the clock
saves that energy in the model. The share is a figure of the model, not of
silicon. A compiled SRAM that gates its own internal clock with its enable
does not draw that energy in the first place, and the saving on silicon
depends on the SRAM that takes the model's place.

The measured figure is that of the sign-off's power check on the release 1.2
layout, split by part with ``make power-parts``. See the run record *Release
1.2 layout*.

Gating rule
-----------

Every gate keeps one invariant, so that release 1.2 equals release 1.1
register by register:

   A gate may be closed (enable low, no reset, ``scan_en`` low) only in a
   cycle in which the release 1.1 next-state expression of every register
   behind it equals that register's present value.

An enable can therefore be any cheap superset of the cycles in which a
register would change. A gate that opens more often than needed only costs
power, and one that opens less often is a fault. Each gated register keeps
its release 1.1 ``always_ff`` body with its reset branch and next-state
expression, and only the clock in its event control is the gated one. The
south port registers are the one exception, because their block is split into
two halves with the same expressions (section Placement of the gates).

The current RTL changed the next-state expressions of some mapper registers
behind the frame and step gates and added others (section Control law). For
those registers the rule holds with the expression of section Control law in
place of release 1.1's, and the gates keep it (section Clock gate assertions
lists the registers).

The enable follows from the register's idle next state, that is its next
state in a cycle without its load condition:

- A register whose idle next state is its own value (a counter, a sample
  taken at the frame pulse, a configuration copy) is gated by its load
  condition.
- A register whose idle next state is a constant is gated by its load
  condition or that condition one cycle late. The read register loads the
  replacement block, and the gearbox word and the port registers load zero.
  The late cycle loads the constant once, and the register then holds it
  while the gate is shut. Gated by the load condition alone, it would keep its
  last value, so the last block, data word or parity error would repeat.
- A register that loads a function of other registers in every cycle is
  gated by an enable that holds the load conditions of those registers one
  cycle late.

No register is held by a multiplexer at its D input instead, so a port never
shows a value that release 1.1 would not show.

The ``clock_gate`` wrapper (ICGx1) ORs its reset input into the enable. Each
gate is given every reset of the registers behind it, not only its own
clock's reset. The clk_otn configuration copies return to their defaults on
``rst_cfg_n`` alone (section What each reset does alone), so their gate opens
on that reset as seen in clk_otn too. Every new gate takes ``scan_en`` at its
test enable, so it is open through scan shift and follows its enable in
capture, where the test patterns reach the enable logic. The FIFO entry gates
of release 1.0 keep ``test_mode`` at their test enable and are open through
both (section Scan).

An enable is timed by the clock-gating check against the gate's own clock,
which arrives earlier than that of the registers behind it. Every enable is
therefore an OR of register outputs, with at most an XOR of two registers or
a compare of one register before it, and a term that is needed one cycle
late comes from a flip-flop of its own on the free clock. No enable enters
the one-cycle path of the data or stuff decision, the read-pointer advance
and the SRAM address register (section Read pipeline), whose logic is
unchanged.

Gates
-----

Every lane has the gates below, and the calendar has the two port gates
once. Instances are given below ``u_laneN`` and ``u_calendar``, and each
enable is a named signal in its module. The flip-flop counts are those of
the synthesized netlist, which drops two unused bits of the clk_rx
configuration copy. With the 64 FIFO entry gates, release 1.2 has 102 clock
gates, and 3,607 of its 11,805 flip-flops are behind the new ones. Release
2.2 adds the nine flip-flops of ``refill_level`` behind each step gate, and
the table counts them. The reset values are those of release 1.1, with the
default depth for ``refill_level``. The defaults named in the table are the
reset values of DEPTH, SLOTS, CM_NOMINAL and HF_LENGTH (*Davangere-MAP
interface*, section Fields).

.. list-table::
   :header-rows: 1
   :widths: 11 15 22 6 18 8 10 10

   * - Module
     - Gate
     - Registers
     - Flip-flops
     - Enable
     - Opened by
     - Idle next state
     - Reset value
   * - ``sram_256x34``
     - ``u_buffer.u_sram_low.u_clock_gate``, ``u_buffer.u_sram_high.u_clock_gate``
       (ICGx8DC, resized by the tree step)
     - the clock pin of ``u_macro``
     - one macro each
     - ``sram_enable``, the registered ``ce_in``
     - no reset
     - array unchanged
     - none, the macro has no reset
   * - ``lane_buffer``
     - ``u_buffer.u_block_gate``
     - ``block``, ``parity_error``
     - 66
     - ``block_clock_enable`` = ``sram_read | read_last``
     - ``rst_otn_n``
     - constant (the replacement block, 0)
     - the replacement block, 0
   * - ``gearbox``
     - ``u_gearbox.u_pack_gate``
     - ``hold``, ``fill``, ``word``
     - 232
     - ``pack_clock_enable`` = ``data_stage[1] | emit_single | emit_double
       | emit_count | emit_last``
     - ``rst_otn_n``
     - own (``hold``, ``fill``), constant 0 (``word``)
     - 0
   * - ``gmp_mapper``
     - ``u_mapper.u_slot_gate``
     - ``accumulator_less``, ``accumulator_more``, ``slots``,
       ``in_range``, ``accumulator``, ``gearbox_bits``, ``refill``,
       ``word_data``, ``word_double``, ``word_count``, ``full_last``,
       ``underruns``, ``parity_errors``, ``slot_mismatches``,
       ``disturbed_frames``, ``overflow_events``
     - 110
     - ``slot_clock_enable`` = ``frame_strobe | slot_strobe | slot_last |
       cause | parity_error | fifo_full | full_last``
     - ``rst_otn_n``
     - own, constant 0 (``word_data``, ``word_double``, ``word_count``),
       a function of other registers (``accumulator_less``,
       ``accumulator_more``, ``in_range``)
     - 1 (``refill``), 0 for the rest
   * - ``gmp_mapper``
     - ``u_mapper.u_frame_gate``
     - ``depth_active``, ``slots_active``, ``slot_limit``,
       ``nominal_active``, ``fraction_end``, ``fraction_start``,
       ``fraction_older``, ``bits_at_pulse``, ``blocks_at_pulse``,
       ``blocks_older``, ``clean_frames``, ``disturbed``,
       ``disturbed_last``, ``full_seen``, ``framed``, ``residue_valid``,
       ``slots_last``
     - 174
     - ``frame_clock_enable`` = ``frame_strobe | disturbed_now |
       fifo_full``
     - ``rst_otn_n``
     - own
     - the defaults (``depth_active``, ``slots_active``, ``nominal_active``,
       and ``slot_limit`` one less than SLOTS), 1 (``disturbed``,
       ``disturbed_last``), 0 for the rest
   * - ``gmp_mapper``
     - ``u_mapper.u_step_gate``
     - ``step``, ``done``, ``blocks_term``, ``operand``, ``sum``,
       ``latency``, ``quotient``, ``remainder``, ``bounded``, ``cm_next``,
       ``cm_active``, ``cm_previous``, ``threshold``, ``residue_bits``,
       ``residue_work``, ``carry_next``, ``residue``, ``carry``,
       ``refill_level``
     - 221
     - ``step_clock_enable`` = ``frame_strobe | step != 0``
     - ``rst_otn_n``
     - own, constant 0 (``operand``)
     - the defaults (``cm_active``, the low 8 bits for ``cm_previous``,
       ``threshold`` from SLOTS and CM_NOMINAL, and DEPTH for
       ``refill_level``), 0 for the rest
   * - ``config_receiver``
     - ``u_otn_config.u_config_gate``
     - ``configuration``, ``seen``, ``acknowledge``
     - 38
     - ``config_clock_enable`` = ``(request_sync ^ seen) | (seen ^
       acknowledge)``
     - ``rst_otn_n``, ``rst_cfg_n``
     - own
     - the defaults (``configuration``), 0 (``seen``, ``acknowledge``)
   * - ``config_receiver``
     - ``u_rx_config.u_config_gate`` (clk_rxN)
     - ``configuration``, ``seen``, ``acknowledge``
     - 16
     - as above
     - ``rst_rxN_n``, ``rst_cfg_n``
     - own
     - the default of HF_LENGTH (``configuration``), 0 (``seen``,
       ``acknowledge``)
   * - ``output_calendar``
     - ``u_calendar.u_port_high_gate``
     - ``otn_data_high`` (``otn_data[95:48]``)
     - 48, shared
     - ``port_clock_enable`` = ``tag_valid[5] | otn_valid``
     - ``rst_otn_n``
     - constant 0
     - 0
   * - ``output_calendar``
     - ``u_calendar.u_port_low_gate``
     - ``otn_data_low`` (``otn_data[47:0]``), ``otn_lane``, ``otn_valid``
     - 51, shared
     - as above
     - ``rst_otn_n``
     - constant 0
     - 0

The counts of the frame and step gates are those of the current mapper at
commit 8e13591, synthesized alone by the project's synthesis script and
counted by the clock pin of each flip-flop. The current control law added
``full_seen`` behind the frame gate and forms the range of the next count
without registers, so ``cm_high`` and ``cm_low`` are gone from the step
gate. Release 2.2 adds ``refill_level`` behind the step gate, 9 flip-flops,
which the step gate's count includes. Release 1.2's netlist has 173 and 242
there, and the totals above are release 1.2's.

The gates add three flip-flops to each lane, ``read_last``, ``emit_last``
and ``slot_last``, each on the free clk_otn and reset by ``rst_otn_n``.

Every register whose idle next state is a constant resets to that constant
(``block`` to the replacement block, and ``parity_error``, ``word``,
``word_data``, ``word_double``, ``word_count``, ``operand`` and the port
registers ``otn_data``, ``otn_lane`` and ``otn_valid`` to 0). A gate is open
during reset and closes in the first cycle after it in which its enable is
low. A constant-idle register then already holds what release 1.1 loads at
that edge. With any other reset value it would keep that value until its
next load, where release 1.1 replaces it at the first edge.

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 46

   * - Flip-flop
     - Value
     - Reset value
     - Why the reset value is safe
   * - ``read_last``
     - ``sram_read`` one cycle late
     - 0
     - ``sram_read`` is 0 in reset, and ``block`` and ``parity_error``
       reset to their idle constants, so they need no load in the first
       cycle after reset
   * - ``emit_last``
     - ``emit_single | emit_double | emit_count`` one cycle late
     - 0
     - The emit terms are 0 in reset, and ``word`` resets to its idle
       constant 0
   * - ``slot_last``
     - ``frame_strobe | slot_strobe | step == 1`` one cycle late
     - 1
     - ``accumulator_less`` and ``accumulator_more`` reset to 0, which is
       not the function of their inputs' reset values. The slot gate must
       open in the first cycle after reset so that they load it

A few enables need a note:

- ``read_last`` and ``emit_last`` are the load conditions one cycle late,
  for the registers with a constant idle state. The port gates use
  ``otn_valid`` for the same purpose, because it is 1 exactly in the cycle
  after each tagged word.
- ``accumulator_less``, ``accumulator_more`` and ``in_range`` load a
  function of other registers in every cycle (``accumulator``,
  ``threshold``, ``cm_active``, ``slots``, ``slots_active``, ``framed``),
  so they change one cycle after those registers. Those registers load only
  at the frame pulse, in a slot of the lane or at step 1, and ``slot_last``
  opens the gate for the cycle after each. It also covers the constant zero
  of ``word_data``, ``word_double`` and ``word_count``.
- Of the slot gate's registers, only ``refill`` loads on ``cause``. It is
  set by a cause or an underrun and cleared in a run slot. ``slots``,
  ``accumulator`` and ``gearbox_bits`` load only at the frame pulse or in a
  slot of the lane, and ``refill`` is not an input of ``accumulator_less``,
  ``accumulator_more`` or ``in_range``. A cause one cycle long therefore
  needs no late cycle after it, and ``cause`` is itself a term of
  ``slot_clock_enable`` for the cycle in which ``refill`` loads. The run
  record *Power of release 1.1* gives ``frame_strobe | slot_strobe |
  cause`` as the load condition of the four registers together.
- ``frame_clock_enable`` opens at the pulse, while ``disturbed_now``
  (refill or a cause) can set ``disturbed`` and while a full FIFO can set
  ``full_seen``. It is open in every cycle of a refill or a full FIFO, which
  costs power only during an outage.
- The step counter always passes steps 11 to 32 before it stops at 0, and
  those steps load ``operand`` with zero. ``operand`` is therefore zero
  whenever the step gate is shut, and ``sum`` keeps its value there too.

Macro gates
-----------

Each macro is clocked through a clock gate in its wrapper, whose enable is
the registered ``sram_enable`` that also drives ``ce_in`` and whose test
enable is ``scan_en``. The gate takes its enable while the clock is low,
before the edge at which the macro samples ``ce_in``, so the macro sees
exactly the edges at which ``ce_in`` is high. An edge with ``ce_in`` low
writes nothing and changes nothing in the macro but ``rd_out``, which becomes
unknown in the kit's model. The lane reads ``rd_out`` only in the cycle
after an enabled read, when ``sram_read`` is 1 and the read register takes
it, so neither the registers nor the ports can see the missing edges. With
the gate, ``rd_out`` keeps the last word read in the other cycles instead.
The macro has no reset, so its gate takes none, and ``sram_enable`` is 0
while ``rst_otn_n`` is applied.

``make check-macro-read`` proves the read timing that this rests on for all
runs from a reset, by k-induction with SymbiYosys on the current
``lane_buffer``, whose ``trim`` input it leaves free like the others: in
every cycle in which ``sram_read`` is 1, and the block register can take the
macros' data, the cycle before had ``sram_enable`` 1 and ``sram_write`` 0,
so the last macro edge was an enabled read. The clock-gate cells and the
macros are replaced by stand-ins that pass the clock and give free read data;
neither reaches the three registers that the property reads. The proof fails
on a copy whose read register takes the data one cycle early (``make
fault-macro-read``). That each gated macro receives exactly the edges with
``ce_in`` high is the gate's function, which the unit equivalence jobs take
as given for library clock gates and the macro gate checkers of the
assertion bench check in simulation.

The wrapper instantiates ICGx8DC, and the tree step may resize the gate to
ICGx6p67DC, ICGx5p33DC or ICGx5 when it realizes the offset (section
Trees). The macro's clock pin is 25 fF. The gate is placed beside the pin,
just outside the macro's halo, so its output net adds only a few um of wire
to the pin. With a 40 ps slew at the gate's clock input, the kit's LVT
Liberty tables at SS give these rising output slews:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Gate
     - Slew at 25 fF (ps)
     - Slew at 30 fF (ps)
   * - ICGx8DC
     - 40.9
     - 47.9
   * - ICGx6p67DC
     - 47.8
     - 56.4
   * - ICGx5p33DC
     - 58.3
     - 69.1
   * - ICGx5
     - 65.3
     - 76.8

ICGx1, the cell of the ``clock_gate`` wrapper, reaches the 80 ps limit at
6.6 fF (section Clock slew), so the macro's gate is a larger cell. The tree
step passes over any size that takes the gate's output net past its 64 ps
slew aim, and the clock-slew check reads that net on the final layout with
its extracted parasitics.

The clock-gating check of ``sram_enable`` is timed at the gate's clock
input, which arrives about one gate delay before the pin, so the check closes
the gate delay and the 60 ps of the offset earlier than at a free leaf.
``sram_enable`` comes straight from a register, so this path is short.

Placement of the gates
----------------------

A gate drives at least 8 flip-flops. Every clock gate, the 64 FIFO entry
gates included, is placed at the mean of its sinks' centres before
legalization, and an SRAM gate beside its macro's clock pin at the pin's
height, outside the macro's halo (3.5 um west of the macro or 2.5 um east of
it, on the side of the pin). A group spread over more than one lane's column
gets one gate for each column. The per-lane modules already give one gate
for each lane.

The south port registers are placed in the calendar region at the south
centre, which straddles the boundary between lane 1's and lane 2's columns
at the ``clk_otn`` pin (section Pins). On the final layout of release 1.1
the pins of ``otn_data[95:48]`` lie west of ``clk_otn`` (x = 127.6 to
145.7 um) and those of ``otn_valid``, ``otn_lane`` and ``otn_data[47:0]``
east of it (x = 147.6 to 166.8 um). The port registers therefore have two gates
with the same enable: ``u_port_high_gate`` for ``otn_data[95:48]`` in the
west half and ``u_port_low_gate`` for ``otn_data[47:0]``, ``otn_lane`` and
``otn_valid`` in the east half. The release 1.1 block that loaded all of them
is split into two blocks with the same reset branch and the same next-state
expressions, one for each half, and ``otn_data`` is the concatenation of the
two halves.

The tree step hangs and levels the gates as section Trees describes. Every
gated branch must meet the clock targets (section Targets). The two port
gates hang under the shared tap, and the port registers behind them must
stay within 5% of the period of the mean arrival that the port budgets count
from (section Clock offsets).

Enable rates
------------

The share of cycles in which each enable is high follows from the rates of
section Rates, at the nominal frame with four grants in every 13 cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Gate
     - Enable high
     - Derivation
   * - macro gates
     - 22.5%
     - one write and one read a block
   * - ``u_block_gate``
     - 18.9%
     - each read cycle and the one after. A lane sends data words in 7.62%
       of the cycles, each with 1.48 blocks on average, and the two reads of
       a two-block word are adjacent, so a word costs 2 or 3 cycles
   * - ``u_pack_gate``
     - 22.9%
     - three cycles for each data word (``data_stage[1]``, the emit and
       ``emit_last``) and two for each count word
   * - ``u_slot_gate``
     - 15.4%
     - each slot of the lane (7.69% of the cycles) and the cycle after, plus
       a few cycles at each pulse
   * - ``u_frame_gate``
     - 1 cycle a frame
     - the pulse in RUN, and every cycle of a refill, a cause or a full
       FIFO
   * - ``u_step_gate``
     - 33 cycles a frame
     - the pulse and steps 1 to 32, 0.2% of a 16,653-cycle frame
   * - ``u_config_gate``
     - a few cycles
     - two cycles for each transfer of the handshake
   * - ``u_port_high_gate``, ``u_port_low_gate``
     - 61.5%
     - each tagged cycle and the one after. Grants are at least three
       cycles apart, so 8 of every 13 cycles

Not gated
---------

Release 1.2 leaves on the free clock several groups that the run record
*Power of release 1.1* prices. By the record's figures they would save
0.721 mW in all.

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 40

   * - Group
     - Flip-flops, four lanes
     - Saving in the record (mW)
     - Reason
   * - transcoder symbols, error flags and marker, one gate for each of the
       four symbol pairs
     - 324
     - 0.153
     - left out, see below
   * - receive front counters (``code_violations``, ``disparity_errors``,
       ``lock_losses``, ``hyperframes``)
     - 192
     - 0.114
     - left out
   * - receive front ``last_block``
     - 56
     - 0.033
     - left out
   * - FIFO write side (``write_gray``, ``write_index``, ``written_count``,
       ``dropped_count``)
     - 164
     - 0.074
     - left out
   * - status replies (``u_rx_status.reply``, ``u_otn_status.reply``)
     - 256
     - 0.248
     - left out
   * - mapper ``arrivals``
     - 60
     - 0.070
     - shares its ``always_ff`` block with ``since_arrival``, which counts
       in every cycle between arrivals, and a gated register keeps its
       block whole
   * - gearbox stage registers (``data_stage``, ``double_stage``,
       ``count_stage``, ``emit_single``, ``emit_double``, ``emit_count``)
     - 36
     - 0.029
     - left out, 9 flip-flops a lane for a small gain

Each of the transcoder's four symbol pairs (two symbols and their error
flags, and the marker with the first pair) loads in 24.87% of the clk_rx
cycles of the workload, when ``(start | more) & slot == k``, and holds its
value otherwise. The gating rule allows one gate for each pair, and release
1.2 leaves them out. They would add four gated branches to each clk_rx
tree, which already needs its gate buffer split (section Trees), for
0.153 mW over the four lanes.

The transcoder's placed bytes and its word register are loaded in every
clk_rx cycle from the symbols and change in 99.5% of them, so the rule
leaves nothing to gain. Gating the word register to the cycles of
``word_valid`` would change its value in the other cycles. The FIFO writes it
only with ``word_valid``, so the ports would not show that, but the register
would no longer equal release 1.1, which the rule does not allow. The lane
buffer's ``write_data`` follows the FIFO head in every cycle and is left
free for the same reason.

A few registers in the gated modules are left on the free clock, because
they change in most cycles: the mapper's ``since_arrival``, ``cause`` and
``content_blocks`` (the content follows the fill and the FIFO count), and
``toggle_last`` and ``lost_count`` (the divided clk_rx changes every 2.2
cycles).

Data toggling is not reduced. The registers of release 1.2 hold the values
of release 1.1 in every cycle, so its logic toggles as before. The lane words
already return to zero after each word, so the calendar's word multiplexer
toggles mostly when a word is carried, and holding its inputs would add
logic to path 2 of section Read pipeline for a gain that was not measured.

Not done in release 1.2:

- the gates of the groups in the table above that are marked left out,
  0.651 mW by the record's figures,
- a search of the register file on clk_cfg for groups, which the record did
  not make (the whole unit draws 0.077 mW).

Release 2.0: compact derivative
===============================

Release 2.0 is release 1.2's function in a smaller outline, for a chip whose
mapper strip is shorter. The RTL, the constraints, the clocks, the modes, the
port budgets and the register map are release 1.2's, and in RTL simulation
every port behaves cycle for cycle as in release 1.2. In the built block
every bound of *Davangere-MAP interface* as it stood at release 2.0's commit
(a72719e) holds, as for release 1.2. Release 2.1 (next section) mends its
RTL. The ports, the edge of each pin and the
order of the pins along each edge are release 1.2's as well, but the outline
and the pin positions are new, so release 2.0 is not a drop-in for release
1.x. Release 1.2 stays buildable for the first chip (``make release-1.2``).
The only addition to the design is the spare cells below, which the layout
flow inserts.

Release 2.0 outline
-------------------

The core keeps the 4:1 aspect and the formula of section Outline, with the
spare cells counted and 0.65 in place of 0.52:

   A = (standard cells after scan swap + spare cells + taps + macros) / 0.65.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Release 2.0
   * - standard cells after scan swap (um2)
     - 7,271.5 (6,410.9 synthesized and 860.6 of scan swap)
   * - spare cells (um2)
     - 79.8 (38 islands)
   * - taps, estimated (um2)
     - 89.1
   * - macros (um2)
     - 3,000.5
   * - A (um2)
     - 16,062.9
   * - core (um)
     - 253.476 x 63.450 (4,694 sites, 235 rows) at (2.160, 3.510)
   * - die (um)
     - 257.796 x 70.200 = 18,097.3 um2

The die adds 2.16 um on the east and west, 3.24 um on the north and 3.51 um
on the south, where the bottom margin brings the core's top edge onto the M4
pitch of the macro pins. The goal for the die is 18,100 um2 at most.

At 65% the rows outside the macros and their halos hold about 65% of cells
after placement, against 46% in release 1.x. Global placement therefore runs
at a target density of 0.70 instead of 0.60. The outline was tried before it
was frozen: the netlist with the spares was placed and routed globally in
this floorplan, and it routed without overflow and met setup at SS with 79 ps
to spare (run record *Derivative outline trial*).

The plan of section Floorplan scales to the new outline, and the floorplan
script finds every position by query. The register file column takes its
cells at 65% (8.316 um, 154 sites). The four lane columns share the rest by
each lane's cells and macros; the lanes are equal, so each column is
61.290 um wide. Each lane's macros stand flush with the north edge, with the
14.04 um channel between their pin edges at the column's centre. The south
band under the macros is 21.45 um tall (28.47 um in release 1.x), and the
shared region of 20.088 x 8.1 um stands at the centre of the lane span over
the south pins. The clk_otn trunk branches at the lane 0/1 and 2/3 borders
and feeds taps at the column centres and the shared tap, as in section Trees.

The pins keep the rules of section Pins: each lane's north pins over its
column beside its west macro, the south pins at a pitch of 0.384 um with
``clk_otn`` at the centre of the lane span, and the west pins spread over the
west edge, on the same layers. *Davangere-MAP integration notes* give every
pin's position.

The placed-design check (``make check-placed``) and the utilization check
take their bounds from this outline. The utilization as sized must be 65%
within 0.5 points, as the formula gives. A later release that keeps this
outline (``FLOORPLAN_OUTLINE``) is not sized again, so its netlist may fill
the outline from 64.5% up to the ceiling below, and both checks read from the
floorplan's size record whether the outline was kept. The placed utilization may not pass
70%, the target density of global placement: above it the rows could not hold
the cells at the density that the placer spreads them to, and the clock tree
and repair would have no room. The channel must stay at 14 um or more, as
before. Both bounds are fixed in the Makefile (``UTILIZATION_TARGET_PCT`` and
``PLACED_CEILING``), apart from the flow's ``FLOORPLAN_UTILIZATION`` and
``PLACEMENT_DENSITY``, so that a floorplan built at another setting fails the
utilization check and the placed-design check.

Spare cells
-----------

A production base carries spare cells, so that a later fix can change only
metal. Release 2.0 has 38 islands of them in a regular grid over every
column:

.. list-table::
   :header-rows: 1

   * - Region
     - Islands
     - Clock
   * - register file column
     - 3, stacked at equal spacing
     - clk_cfg
   * - each lane's north band
     - 3: the strip west of the macros, the channel, the strip east of them
     - clk_rxN in the strips, clk_otn in the channel
   * - each lane's south band
     - 5, at equal spacing across the column
     - clk_otn
   * - shared region
     - 3, across the region
     - clk_otn

Each island holds 16 cells in two rows, 2.1 um2 in all: two TIELOx1 tie
cells, two INVx2, two BUFx2, two NAND2x1, two NOR2x1, an AOI21x1, an OAI21x1,
an XOR2x1, two SDFHx1 scan flip-flops and an ICGx1 clock gate, all LVT. The
38 islands take 79.8 um2, 1.1% of the standard-cell area. The flip-flops are
the design's own scan flip-flop, so that a fix can link a used one into its
column's chain and keep scan shift and four-state simulation whole. The kit's
asynchronous-reset flip-flop has no scan input, so it is not used.

The first tie cell drives every input of the gates, the second the data,
scan enable and scan inputs of the flip-flops and the enable and test enable
of the clock gate. Every output is left open. The clock pins of the
flip-flops and the clock gate are on their domain's clock, and the tree
builder hangs them on the nearest leaf of that domain's free tree, the part
that no clock gate controls. No register clock pin is therefore unclocked,
and a fix needs no new clock wire. The clock-tree and clock-slew checks count
the spares as sinks. No spare is on a scan chain.

The spares are inserted by a stage of the layout flow (``flow/spares.tcl``,
from ``flow/spare_plan.txt``) after the scan swap and before global
placement, not written in the RTL. An RTL module of unread cells would be
removed by synthesis unless every instance were kept by attribute, and its
cells would give the mutant draw faults that no port can show. Each island is
placed by query from the floorplan's columns and macros, as fixed instances
beside the taps. Names start with ``spare_`` (for example
``spare_lane2_south3_nand1``). The gates and tie cells are marked
dont_touch, so that no repair removes or resizes them. The flip-flops and
clock gates stay free of that mark, which the tree builder refuses on a sink,
and are kept by their fixed placement and their open outputs, which no repair
step buffers.

The checks treat the spares as follows:

- Coverage and mutants run on the RTL, which has no spares, so they are
  unchanged.
- Equivalence of the placed netlist with the RTL (``make equiv``) and the
  sign-off's equivalence checks see the spares as registers and gates that
  reach no output, which the checkers leave unmatched.
- The structure checks see tie cells and open outputs. The placed-design
  check and the scan capture check count the spares apart from the design's
  flip-flops and clock gates, check each island's cells, tie-offs and clocks,
  and fail on a spare that is left untied, or used without being on the list
  of used spares below.
- Power counts the spares: their clock pins load the trees, and the power
  split of ``make power-parts`` gives them a part of their own.
- The utilization counts them as cells.

A metal-only fix picks the nearest island, removes the tie wire from the
inputs it needs and wires the spare into the logic. A used spare flip-flop is
linked between two neighbours into the chain of its own clock domain in that
lane (chain N for clk_rxN, chain 4+N for a lane's clk_otn, 8 for the shared
region, 9 for the register file), with its scan enable on ``scan_en``. A used
spare clock gate takes ``scan_en`` at its test enable, like the gates of
release 1.2, so that its registers shift. The fix routes the changed nets
without the flow's repair step, which would resize or move cells. Such a
change keeps ``base_layers`` in the sign-off's [frozen] table with no
exception, since using a spare changes only wires, never a master or a
place. ``spare_*`` belongs in ``except`` only beside a kept item that the
rewiring does change, such as ``netlist``.

When a fix uses spares, you name every spare cell that it consumes in
``flow/used_spares.txt``, one instance name a line, where ``#`` starts a
comment. The base release lists none. The Makefile gives the list to the
placed-design and scan capture checks as ``USED_SPARES`` (*Davangere-MAP
design review*, finding R2 of release 2.0). A spare counts as used when an
input other than its clock leaves its island's tie cells, when an output
drives a load, or, for a tie cell, when its tie net reaches a cell outside
the island. Both checks still fail on a used spare that the list does not
name. They also fail on a list line that holds more than one name, on a name
that is no cell of the spare plan, and on a listed spare that is left tied
and open as inserted, so that a stale list cannot hide a later use.

The placed-design check judges a listed spare as a design cell, so its
inputs need not be tied and its outputs may drive loads. Its master must
still be the plan's, its placement fixed, and a floating input still fails. A
listed flip-flop must sit on the chain of its island's clock domain in its
lane, and that chain's order and clock are checked as for the design's
flip-flops. Its clock may come through a clock gate. Every other listed
spare keeps its clock on its domain's tree. The check does not judge what a
listed gate computes, nor the enables of a listed clock gate. The chain list
is written by scan stitching, so a fix that links a spare flip-flop must
also give the chain list with the spare in place, which no flow step writes
yet.

The scan capture check judges a listed clock gate as one of the design's
gates. It must clock only flip-flops or macros through buffers, take
``scan_en`` at its test enable, and pass the capture simulation, in which
its flip-flops capture as its enable says and its enable forced low changes
captured bits. A listed flip-flop behind a gate is simulated with the
others, and its chain is left to the placed-design check. Other listed
cells are checked only for being used. The check does not judge the clock
of a listed clock gate, and it finds a floating input only on a spare clock
gate.

You can run both checks on a sample fix with ``make check-placed-used-spare``
and ``make check-scan-capture-used-spare``, which ``make checks`` also runs.
The first drives a spare NAND input from a design net, and the second
clocks lane 2's two gearbox count flip-flops through a spare clock gate whose
enable comes from ``scan_en`` through a spare inverter. Each check must pass
the sample with a list naming its spares and fail it with the base release's
list. The samples only exercise the checks, and their function, equivalence
and timing are not checked. No sample links a spare flip-flop into a chain,
so the chain rule for listed flip-flops has only been seen to fail.

*Davangere-MAP integration notes* give the table of islands (position, cells,
clock), generated from the final layout.

Release 2.1: control law and start-up repairs
=============================================

Release 2.1 is release 2.0 with four faults of its RTL mended, laid out
again. The ports, the register map, the constraints, the port budgets, the
outline, the pins, the macros, the bumps and the spare-cell plan are release
2.0's, so release 2.1 is a drop-in for release 2.0. The mends change what
the ports show in four cases, each stated in its own section and in
*Davangere-MAP interface*:

- A frame with a full FIFO, a slot count other than P or fewer than 33
  cycles no longer enters the rate W, the count stays within 64 words of the
  nominal count, and a pulse after a frame with a full FIFO applies the
  drain count (section Control law). A full FIFO no longer marks a frame
  disturbed, so OTN_EVENTS[31:24] counts frames with refill, a cause or a
  reset.
- Until its first pulse after a clk_otn reset a lane holds its content at
  the configured depth by dropping the oldest buffered block (section
  Outages and refill).
- The comma that the first search after ``rst_rxN_n`` finds is checked at
  negative disparity (section What each reset does alone).

The mended netlist is sized in release 2.0's outline, which the floorplan
keeps from ``signoff/release_2_0_outline.def``, an extract of release 2.0's
final DEF made by ``flow/frozen_extract.py``. Sized with the scan flip-flops
and the spares it fills 65.44% of the core, within the target of 65% and
0.5 points, and the die stays at 18,097.3 um2. The register file's long nets
to lane 1 then crowded the north margin over lane 0, and the routing stage
now holds back its quarter of M2 to M4 for pin access over the core only.
The transcoder keeps its byte places in a packed register, with the same
flip-flops as before, because the sign-off's register check did not pair
one bit of the unpacked array in lane 2 of the mended netlist.

Release 2.2: refill after a raised count
========================================

Release 2.2 is release 2.1 with one fault of the control law mended, laid out
again in the same outline, with the same ports, register map, constraints,
pins, macros, bumps and spare-cell plan, so it is a drop-in for release 2.1.
A lane whose count lies above the client's mean count when a cause or an
underrun makes it refill no longer underruns after the refill
(*Davangere-MAP design review*, finding L5). Two changes, each stated in its
section, make it so:

- A pulse that ends a disturbed frame applies the nominal count, clamped to
  P - 1, instead of the count computed before the disturbance, or the drain
  count if the FIFO was full after the frame's last cause, also at a pulse
  closer than 33 cycles (section Control law).
- REFILL ends at the refill level, the depth plus 1.5 blocks for each word
  by which the frame's Cm exceeds the nominal count (section Outages and
  refill).

Both change what the ports show only in frames with refill, a cause or a
reset. The mend adds 9 flip-flops and the level's adders to each lane's
mapper. Sized with the scan flip-flops and the spares, the netlist fills 65.75% of
release 2.0's outline, above the 65% band that sized it, which a kept
outline allows up to the ceiling of 70%. The die stays at 18,097.3 um2,
because growing the outline would pass the goal of 18,100 um2.

Release 2.3: refill level within the buffer
===========================================

Release 2.3 is release 2.2 with the refill level mended, laid out again in
the same outline, with the same ports, register map, constraints, pins,
macros, bumps and spare-cell plan, so it is a drop-in for release 2.2. The
level now follows the frame's excess of either sign and stays within 8 to
244 blocks (section Outages and refill), so that a lane that has ended
REFILL drops no block at any ``FIFO_ENTRIES`` and still does not underrun,
under the conditions of that section (*Davangere-MAP design review*,
findings L6 and L7).

The change shows at the ports from the frame in which REFILL ends, in the
restart and in the content, S and counts of the frames after it. The
level's register keeps its 9 flip-flops, and the signed excess and the two
clamps add 83 cells to the synthesized netlist (42,528 against 42,445). The
netlist fills 65.79% of release 2.0's outline as sized, within the band that
a kept outline allows.

Verification
============

The testbench ``tb_davangere_map`` drives every port of the block. It sends
CPRI-like 8b/10b traffic on the four receive inputs, plays the ODU4
multiplexer with frame pulses and grants, and programs and reads the block
through the register port. Every output word is demapped as the far end would
do it: the count word with its CRCs and the control law, the data words
against Cm, and the 65-bit stream block by block against the blocks sent, so
a lost, repeated, unknown or misplaced block fails the run. The register port
protocol is checked at every clk_cfg edge, and the bench's code tables are
checked against the reference model's vector files at the start of every run.

You choose a run with ``+test=NAME``, and ``make bench-run TEST=NAME`` runs
one in the simulator. A run passes when it ends with ``BENCH PASS``. The sign-off runs the twelve runs of the design description, which is
as many as it allows, so some runs end with runs that it does not list: errors
with the trials of config_timing and then with rx_reset_comma, otn_release
with otn_reset_start, calendar with close_pulse, slots with grant_stop and
registers with refill_level. You can run each of these alone.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Run
     - Stimulus
     - Checks
   * - workload
     - Steady traffic on all lanes at the nominal rates, depth 64 blocks,
       P = 160, and a window of at least 16,000 blocks per lane
     - Throughput, no lost or repeated block, stored content within 65 bits
       of the depth at every settled pulse, latency and spread figures, event
       counters and registers over the window
   * - ppm
     - Lanes 0 and 1 at +100 and -100 ppm, lanes 2 and 3 swept from -100 to
       +100 ppm and back
     - Content bound at every settled pulse, all 65 gearbox remainders, the
       Cm law in at least 30 frames per lane
   * - reset_each
     - Each reset alone, with a register access at a stepped phase of the
       handshake: ``rst_rx0_n`` at every write pointer value and one receive
       reset on each lane, ``rst_otn_n`` at every pointer value of lane 0,
       and ``rst_cfg_n`` twelve times just after a pulse
     - Relock at the confirming hyperframe, blocks lost only within the
       disturbance bound, the restart after each ``rst_otn_n`` with the
       oldest block that the lane held at its depth at the first pulse, the
       answer to each access, register read-back after each reset
   * - reset_all
     - All six resets together, three times, from random points in the
       traffic
     - Reset values, relock after reprogramming, the block boundary at the
       first pulse
   * - outage
     - A 10 us ``rst_rx1_n`` and a 3 us loss of signal on lane 2, each in
       mid-frame
     - Refill and restart at the relock block, disturbed frames counted, no
       underrun
   * - errors
     - Code violations, disparity errors, one, two and three missing K28.5,
       loss of signal, and HF_LENGTH written while the lane hunts, then the
       trials of config_timing
     - RX_ERRORS against the errors sent, lock kept and lost by the lock
       rules, lock losses and hyperframes counted, error symbols delivered,
       and the checks of config_timing
   * - registers
     - Reset values, write and read-back, read-only and unmapped addresses,
       back-to-back accesses, a request held high, RESET_STATE for each pin,
       depth clamping, SLOTS written as 0, writes to domains in reset
     - Each value read, the acknowledge timing, the effective depth in
       OTN_STATUS
   * - min_depth
     - DEPTH 5 (used as 8) for 24 frames
     - No underrun or disturbed frame, content bound at every settled pulse
   * - slots
     - Frames with more, fewer and uneven grants, then a frame with a grant in
       every cycle
     - Slot mismatch events, one underrun per lane over the burst, refill and
       the nominal counts after it
   * - calendar
     - Frame pulses without a coincident grant, in mid-pattern, right after a
       grant and 20 cycles apart
     - Slot mismatch events, Cm and R kept over the close pulse
   * - stopped_clock
     - clk_rx2 stopped and started again, ``rst_rx2_n`` while it is stopped,
       then clk_otn stopped for 32,832 blocks per lane
     - Status timeouts and ALARM, clk_rx lost and REFILL, relock. While
       clk_otn is stopped, every block between two reads of RX_FIFO is
       dropped and counted and none is written, so each dropped count is
       read back above 32,768
   * - otn_release
     - All lanes on one clk_rx phase and one bit offset, and ``rst_otn_n``
       released in each of the four clk_rx cycles of a block, about 300 ns
       before a frame pulse
     - Every lane restarts after its refill with the same block, the first
       one written after the release, so that every write end starts at the
       same edge
   * - config_timing
     - Eight HF_LENGTH writes per lane (32 and 48 words in turn), each while
       the lane hunts on a line without K28.5, the write of trial k taken
       40 + k clk_cfg cycles after that of trial k - 1. K28.5 enters
       ``rxN_data`` at the first clk_rx edge at or after 18.2 ns from the
       taking edge, and once more the new length later. Then twelve DEPTH writes (64 and 72 blocks in turn),
       one lane a frame, each followed by a frame pulse at the first clk_otn
       edge at or after 14.6 ns
     - The send rule of *Davangere-MAP interface*, section Configuration:
       LOCK in RX_STATUS after the second K28.5, and in OTN_STATUS the old
       depth before the write and the new one in the frame that the pulse
       starts
   * - rx_reset_comma
     - Four ``rst_rxN_n`` pulses on every lane, each released half a clk_rx
       period after the edge that samples a word holding K28.5, so that the
       first comma search finds it. The K28.5 is sent as 10'h283 and
       10'h17C in turn, after valid data
     - RX_ERRORS[31:16] at 1 after the positive form and at 0 after the
       negative one, no code violation, VERIFY at the comma's offset, then
       relock and the register read-back
   * - otn_reset_start
     - The nominal frame at depth 64, and ``rst_otn_n`` for 200 ns at a
       random point of a frame, released 1.5 to 3 us and then 4 to 13 us
       before the next pulse
     - S at the first pulse within -65 to +130 bits of 65 x depth, and one
       frame later within -65 to +226, the first block sent the oldest one
       held at the depth, no block lost, no block dropped at the FIFO
       (RX_FIFO[15:0]) and no underrun
   * - close_pulse
     - The nominal frame at a random depth of 20 to 100 blocks, with one
       pulse 2 to 32 cycles after the one before and later one frame of
       3,060 to 7,257 cycles. Then frames of 2,600 cycles (P = 260, grants
       at 0, 2, 5 and 7 of every 10) at depth 211, with one pulse 2 to 32
       cycles after another
     - S within 170 bits of 65 x depth at the three pulses after each short
       frame, at the first two also by what the short frame moved, Cm by the
       law with W of the nominal count after it, no block lost, replaced or
       dropped (RX_FIFO[15:0]), and the slot mismatches
   * - grant_stop
     - The nominal frame at depth 100 with ``otn_grant`` held low for 3,300
       cycles at a random point inside one frame. Then the nominal frame at
       depth 8 with the same stop from about cycle 4,000 of a frame and a
       100 ns loss of signal on lanes 0 and 2 at about cycle 9,000 of that
       frame, then a 5,200-cycle stop from about cycle 3,000 with the same
       loss 100 to 1,500 cycles into it. Then frames of 1,205
       cycles with a grant in every cycle but the last (P = 301, CM_NOMINAL
       = 91) at depth 40, with the grants stopped for twelve whole frames
     - Blocks dropped only until the pulse that ends the first frame run on
       the drain count, each dropped block counted in RX_FIFO[15:0] and
       missing from the stream, and none after. The drain count after the
       frames with a full FIFO. In the nominal frame S falling by at least
       970 bits a frame while it is far above the depth. At depth 8 the
       pulse that ends the frame with the loss applies the nominal count on
       lanes 0 and 2, not the drain count that lanes 1 and 3 apply, and so
       does the next pulse. Lanes 0 and 2 then
       count no underrun and send replacement blocks only until their
       restart, with S within 170 bits of 65 x depth from the fourth pulse
       after the stop and the content bound once six frames are clean. With
       the loss inside the longer stop, the FIFO fills again after the flush,
       and every lane applies the drain count at the pulse that ends the
       frame, counts no underrun, and drops no block after the first frame on
       the drain count; lanes 0 and 2 send no replacement block. In
       the short frames S within 170 bits of 65 x depth from the fourth
       pulse after the grants return, and the content bound once six frames
       are clean
   * - refill_level
     - The nominal frame with DEPTH 100 for eight frames, then DEPTH 8 on
       every lane, and about three frames later a 100 ns loss of signal on
       lanes 0 and 2 at a random point of a frame. Then the nominal frame at
       depth 8 with ``otn_grant`` held low for 3,300 cycles in one frame and
       the same loss three frames later. Then DEPTH 8 raised to 197 and a
       loss on lanes 0 and 2 200 to 800 cycles into the first frame on
       nominal - 64, where the level is 101. Then DEPTH 240 on the nominal
       frame, and P = 1,601 with grants in cycles 0, 2, 5, 7 and 10 of every
       13 at DEPTH 200, each with a 3,300-cycle grant stop and a loss on
       lanes 0 and 2 2,700 to 4,000 cycles before the end of the frame on the
       drain count (1,280 and 1,333)
     - No underrun on any lane, the nominal count at the two pulses after the
       frame of the loss on lanes 0 and 2, no replacement block and no
       missing block after the restart, at least the refill level's blocks
       sent from the restart block on, and on lanes 1 and 3 the drain count,
       the drops counted in RX_FIFO[15:0] and S falling. Then P = 1,284
       (frames of 16,692 cycles) with CM_NOMINAL 1,281 at DEPTH 100 and a
       loss on every lane, then CM_NOMINAL 1,290 and SLOTS 1,300 written
       around a second loss: the pulse after each disturbed frame applies
       the nominal count clamped to P - 1 of the ending frame and of the next
       (1,281, then 1,283), and no lane underruns. In the last three parts,
       no block dropped after the restart (RX_FIFO[15:0]), no underrun, the
       restart at most 8 blocks above the level (10 in a frame's first data
       word), and S at the three pulses after the restart below
       65 x (level + 4) + 2 x 96 + 64 + 65 bits, plus 96 x (1 - E) where
       E <= 0, with the higher of two frames' levels when the restart falls
       in a frame's first data word. In every run, the nominal count at each
       pulse that ends a frame with three or more replacement blocks

The otn_release run relies on simulation having no metastability. With equal
clocks each lane's synchronizer of ``rst_otn_n`` then releases at the same
edge, and a write end that starts later than the others drops the block that
arrives in the first cycle after its release. The run compares the lanes with
each other, so a fault shared by all four would pass it.

Every trial of config_timing keeps to the rule's conditions. Each write comes
at least 100 ns after the last event that sent the same bundle (a write, the
domain's reset release or that of ``rst_cfg_n``), and the bench fails the run
if a write is not taken at its planned clk_cfg edge or a K28.5 or pulse is not
placed at its planned edge. Only two K28.5 are sent per trial, because a lane
that took the new length late would otherwise lock on the third. The bench
drives ``rxN_data`` and ``otn_frame`` at falling edges, so the block samples a
K28.5 or a pulse half a cycle after it is driven, and the test is that much
looser than the rule. In the errors run of the sign-off's bench check on commit
bea3d57, the first K28.5 of the 32 HF_LENGTH trials was driven 0.07 to 1.98 ns
after the bound and the pulse of the 12 DEPTH trials 0.06 to 0.91 ns after it.
The trials make no write within 100 ns of a reset release, and they run only
at the nominal clocks, for which the rule's figures are stated.

The stopped_clock run holds clk_otn stopped for about 270 us of simulated
time, because a 16-bit count needs 32,768 drops to set its top bit. The run
now simulates 294 us instead of 25 us, and otn_release adds 28 us, so the
twelve runs together simulate 1,292 us against 995 us before (sign-off bench
check on commit 975d5f6, in which stopped_clock took 4.8 s of the 30 s that
all runs took, four at a time). On the synthesized netlist of commit 916323e
the sign-off's gate-level check passed all twelve runs from each of its four
starts, with stopped_clock taking 43 to 49 s and otn_release about 6 s of
each start. The final netlist was not built for that check. The trials of
config_timing take the errors run from 16 us to 62 us, so the twelve runs
simulate 1,338 us. The sign-off's bench check
(``signoff run signoff/davangere_map.toml --only bench -j 4``) took 40 s on
commit bea3d57 against 36 s on commit a6e8e21. The gate-level check has not
been run with the new trials.

The runs rx_reset_comma, otn_reset_start, close_pulse and grant_stop check
the control law, the refill after a clk_otn reset and the first comma after
a clk_rx reset as mended after release 2.0. Run at the ends of errors,
otn_release, calendar and slots, they take the twelve runs from 2,293 us to
2,789 us of simulated time. Commit d3786f5 merged with commit 5321dac, which
brings the Cm vector files regenerated for the nominal bound and the
mapper's later revision, passed the sign-off's bench check (``signoff run
signoff/davangere_map.toml --only design,bench -j 4``) in 35 s, with the
runs taking 48 s in all, over the 40 s of its guide, and ``make
gating-bench`` passed all twelve runs with every gate checked. Alone, the
four runs take 0.7 to 5 s each. grant_stop follows the nominal frame for only three pulses after the
first frame on the drain count, because the content needs about eleven
nominal frames to fall from the top of the buffer to a depth of 100, and it
follows 16 frames of 1,205 cycles after the grants return, not 30. The
gate-level check has not been run with these runs.

The refill_level run checks the refill level and the count after a
disturbed frame. Run at the end of registers, the shortest run, it takes
that run from 539,371 to 823,170 clk_otn cycles with the three parts on the
level's top and on a count below the nominal, about 30 s to 44 s alone in a
Verilator build. On release 2.2's mapper those parts fail at 16 FIFO
entries: S reaches 256.1 to 256.8 blocks after the late restart at DEPTH
240, and 7 to 9 blocks are dropped per lane after the restart on
nominal - 64. ``make bench-run TEST=refill_level BENCH_FIFO_ENTRIES=4`` runs
the same parts at four entries, where release 2.2's mapper dropped a block
after the late restart in 9 of 12 seeds and the mended one none. On
release 2.1's mapper it fails with 34 errors, among them 3 or 4 underruns on
lanes 0 and 2 and ``Cm 1280 at the pulse that ends a disturbed frame,
expected the nominal count 1269``. The bench sees the blocks that it sent,
not the content at the slot that ends REFILL, so it checks the level as a
lower bound on the blocks sent from the restart block on, and the level plus
8 as an upper bound where grants run normally. The blocks sent count, on
top of the content at the restart, up to 2 blocks in the receive front and
the FIFO synchronizer and those that arrive while the restart block passes
the read pipeline. In 234 restarts of the mended mapper the blocks sent lay
3 to 6 above the level. A frame with fewer than three replacement blocks
is left out of the check of the count after a disturbed frame.

The part of grant_stop at depth 8, in which a loss of signal follows the
grant stop in the same frame, takes the slots run from 255 us to 471 us of
simulated time and the twelve runs to 3,005 us. ``make bench-run
TEST=grant_stop`` then takes 5 to 6 s. The sign-off's bench check passed with it in
39 s, the runs taking 52 s in all. Commit 3769d0a without it took 41 s and
65 s on the same machine just after, so the difference lies within the
machine's load. The slots run of ``make gating-bench`` passed with it, with
every gate checked, and the other eleven runs of that bench, which the part
does not change, were not run again. On the RTL of commit 8e13591, in which a flush did not clear
the full mark, the part fails: lanes 0 and 2 apply the drain count (Cm 1,280)
at the pulse that ends the frame and count two underruns each in the frames
after it. grant_stop has no such part in the frames of 1,205 cycles at depth
40. There the FIFO can fill only over two frames or more, so the count
computed at the start of the frame with the loss is already at the top of
the range (155), the same as the drain count. In three trial runs with the
loss after the FIFO had filled, which are not part of the bench, the RTL of
both commits underran once on each lane that lost its signal.

Lane alarm checks
-----------------

Release 1.1 adds its checks to four of the twelve runs, so the sign-off still
runs twelve. The change is a patch to the testbench of release 1.0, which
make applies to a copy. Every read of ALARM is compared in all 32 bits. The
reads and clearing writes of the timed checks are placed at planned clk_cfg
edges, and the bench fails the run if one is taken at another edge.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Run
     - Added stimulus
     - Added checks
   * - outage
     - Four losses of signal in LOCK on each lane in mid-traffic, each at
       one clk_cfg phase against the edge R1 at which the lane leaves LOCK.
       Then 32 pairs of losses on lane 1 at the 16-word hyperframe, 17 and
       18 clk_rx cycles apart, with the bit cleared between them
     - ALARM[8 + n] clear at the 3rd and 4th clk_cfg edge after R1 and set
       61 ns after it. A clear one edge after the setting edge clears the
       bit, and one at that edge leaves it set. One lock loss counted per
       loss. Writes clear exactly the bits written with 1. Two losses 18
       cycles apart set the bit again after the clear, and no pair 17
       cycles apart counts twice
   * - stopped_clock
     - Four stops of each clk_rx in LOCK with rx_los low, each at one
       clk_cfg and clk_otn phase, and a stop after a run of two to five
       clk_rx edges
     - ALARM[12 + n] clear at the 4th clk_cfg edge after the earliest flip
       and set 62 ns after the latest rise of clk_rx lost. The same clears
       as for lock losses. Set once per stop, not again while the clock
       stays stopped or when it starts, anew after a short run, and never
       ALARM[8 + n]
   * - errors
     - As before
     - ALARM[10] and ALARM[11] after the losses by loss of signal and by
       missing K28.5, and ALARM[8 + n] after the HF_LENGTH trials of lane n
   * - reset_all
     - 80 resets: each pin alone and all together at ten phase steps, with
       every clk_rx running and with one stopped. Events around the rise of
       ``rst_cfg_n`` and before the fall of ``rst_rxN_n`` and ``rst_otn_n``.
       A full reset with every clock running
     - No reset sets a bit, ``rst_rxN_n`` and ``rst_otn_n`` leave every bit
       and ``rst_cfg_n`` clears all. An access at the first edge after each
       release. A clock still stopped after ``rst_otn_n`` sets its bit anew.
       Events after the rise of ``rst_cfg_n``, and more than 50 ns before
       the fall of ``rst_rxN_n`` or ``rst_otn_n``, are reported. Clean output
       after the full reset

In each reset step the pin falls 0.5 to 9.5 ns after a clk_cfg edge in
steps of 1 ns and in a chosen quarter of a clk_rx cycle, and rises at
another clk_cfg phase and in a chosen quarter of a clk_otn cycle. A reset
held while a clk_rx was stopped does not reach that clock's domain, so the
bench resets that lane again with every clock running before the next step,
and the output checks pause during the sweep. Simulation has no
metastability and the bench sees no wire delay, so the bounds are checked
without either, and the events inside the stated windows are recorded but
not required. The stop phases of the lost-clock checks were chosen so that
every stop of a lane sets the bit at the same edge, and a change of the
RTL's timing may need them moved. The twelve runs simulate 1,593 us against
1,338 us before.

Checks for other mutant draws
-----------------------------

Two draws of mutants other than the sign-off's (``--seed 2`` and ``--seed
3``) left survivors in release 1.0 logic on the patched RTL. The checks below
were written for them from this specification and *Davangere-MAP
interface*, and added to the patch of the testbench. They read only the
ports and the registers. The sign-off still runs twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Run
     - Added stimulus
     - Added checks
   * - every run
     - None
     - Cm of every settled clean frame against the law with W taken exactly
       from OTN_LATENCY and the counts of the four frames before, and R of
       every frame against a whole number of 65-bit blocks with the carries
       that earlier frames leave possible
   * - ppm
     - Twelve frames of P = 200, then 500 frames of P = 84 in 336 cycles
       with a nominal Cm of 25, OTN_LATENCY read in each frame
     - The exact Cm and R checks above in each frame
   * - min_depth, calendar
     - 500 frames of P = 84 as in ppm
     - The same
   * - outage
     - Every clk_rx stopped for 100 ns after each of the four clk_rx edges
       of a block in turn, and ALARM[15:12] cleared after each stop
     - The content that the bench counts less OTN_LATENCY returns to its
       value from before the stops, within 32 bits
   * - slots
     - Dense frames at depth 8 with a nominal count of P - 1, about 150
       underruns per lane
     - The underrun count of OTN_EVENTS moves by the number of restarts,
       modulo 256
   * - stopped_clock
     - Twice, every clk_rx stopped for the last 100 ns of a ``rst_otn_n``
       pulse and started 5 ns after its release. Then the grants stopped
       for 3 us
     - No ALARM bit set and OTN_STATUS[15] clear after each reset.
       OTN_RESIDUE[23:16] counts exactly one full-FIFO event per lane while
       the grants are stopped
   * - errors
     - Two missing K28.5 on every lane, twice. A code violation and a
       disparity error at each of the eight symbols of a block on every
       lane. K28.5 of both running disparities at each of the 20 bit
       offsets on every lane, two per trial, each after DEPTH and SLOTS are
       written unchanged and a new HF_LENGTH two edges later
     - LOCK kept with no lock loss counted. RX_ERRORS against the errors
       sent and 16 error symbols delivered on each lane. LOCK at the
       offset of each trial
   * - registers
     - A status read of each domain of each lane alone, and two back to
       back with the second taken at the edge after the first's
       acknowledge. Two ``rst_cfg_n`` pulses after new depths
     - Each status read acknowledged at the 4th edge after its taking edge.
       DEPTH and the depth in OTN_STATUS back at the default two frames
       after the reset

The status read timing of the registers run counts edges at the nominal
clocks, where simulation has no metastability. A metastable stage of a
handshake's synchronizer would add one edge in silicon, which the interface
allows. The exact Cm check rests on W as the count words and OTN_LATENCY
give it, so it takes only settled frames with one configuration and every
grant. The twelve runs now simulate 2,293 us against 1,593 us before. Run
one after another on one core, they took 36.6 s in all. The sign-off's
bench check (``signoff run signoff/davangere_map_eco.toml --only
bench,coverage -j 4``), run beside a layout's sign-off, passed and noted
42 s, over the 40 s that its guide gives for all runs together. In the
ECO's whole sign-off at commit 1c73216 the gate-level check passed all
twelve runs from each of its four starts on the synthesized and the final
netlist, and reset_each took up to 470 s of CPU time on the final one.

Mutants
-------

The sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and a mutant is caught when some run fails on it. Four
survived the runs as they were before otn_release and the long stop of
clk_otn were added. With both, the mutant check on commit 975d5f6 caught 29
of 30 over all modules and 19 of 20 in control logic, and mutants 14 and 105
survived. With the trials of config_timing at the end of the errors run, the
mutant check on commit bea3d57
(``signoff run signoff/davangere_map.toml --only mutants -j 4``) catches 29
of 30 over all modules and 20 of 20 in control logic, and only mutant 14
survives.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Mutant
     - Change
     - Answer
   * - 14
     - Write enable of lane 0's east SRAM macro stuck at 1
     - Equivalent at the ports, see below
   * - 95
     - Lane 2's FIFO write end forgets a sighting of the read pointer at the
       base made during a hold, so it writes from one edge later after the
       release
     - Caught by otn_release
   * - 100
     - Bit 15 of lane 0's dropped-block count stuck at 0
     - Caught by stopped_clock
   * - 105
     - Lane 1's clk_rx bundle always pending, so the register file sends it
       again as soon as each transfer is acknowledged
     - Caught by the trials of config_timing in the errors run, see below

Mutant 14 is equivalent at the ports. The macro is enabled only in a cycle
that writes or reads. In a write cycle the stuck enable changes nothing. In a
read cycle the address register holds the read pointer, so the east macro also
writes the high half of the write data register at the address being read. The
macro returns the word stored before the write in a cycle that writes, so the
read itself returns the block that was written there. Only that entry is
overwritten, and no later read needs it. A read is made only while the fill
counts a block, the read pointer only moves forward (by a read or by a flush to
the write pointer), and an address is therefore read again only after the write
pointer has passed it and written both halves anew. A clk_otn reset clears the
pointers and the fill together, and a cause only flushes the buffer, so
neither breaks this order. No input at the ports, ``test_mode`` and ``scan_en`` included, can
make the lane read an entry whose last access was such a read. The mutant
check cannot prove this, because its proof cuts the macros out, so the mutant
stays a survivor in its report.

Mutant 105 keeps a transfer of lane 1's clk_rx bundle in flight at all times,
each carrying the unchanged HF_LENGTH. A new HF_LENGTH must wait for the
acknowledge of the transfer in flight, which the register file sees up to four
clk_cfg cycles after that transfer's toggle, instead of leaving at the first
edge after the taking edge. At most alignments of the write with that loop it
therefore reaches the lane one or more clk_cfg cycles after the send rule's
bound of 18.2 ns. The first K28.5 of the trial then starts a hyperframe of
the old length, VERIFY fails at its word 0, and without a third K28.5 the lane
does not reach LOCK. Only a write taken just as the acknowledge is seen leaves
at the next edge as it would without the mutant. In the mutant check on commit
bea3d57, six of lane 1's eight trials (1, 2 and 4 to 7) read RX_STATUS in
VERIFY or HUNT instead of LOCK, and the run failed.

On the patched RTL of release 1.1 the sign-off's mutant check (the same
default draw, run in the ECO's sign-off at commit 96e4645) caught 29 of 30
and 20 of 20, with mutant 14 again the only survivor. While the bench patch
was written, two other draws (``--seed 2`` and ``--seed 3``) were run once
on the bench before its last revision. They left survivors in release 1.0
logic (seed 2: 0, 18, 25, 26, 91, 92, 101 and 104; seed 3: 29, 94, 95, 96,
98, 101 and 110). After release 1.1 the checks of section Checks for other
mutant draws were added for them. With those checks the two draws, run
again on the patched RTL (``signoff run signoff/davangere_map_eco.toml
--only mutants --seed 2 -j 3``, and ``--seed 3``), caught every mutant but
two of seed 2, which are argued below. The mutant check proved three others
equivalent (seed 2: 90 and 96, seed 3: 10 and 90 in its numbering).

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - Draw
     - Mutant
     - Change
     - Answer
   * - 2
     - 0
     - Bit 0 of lane 1's fraction end stuck at 1 in the GMP mapper
     - Caught by the exact Cm law check (calendar). The mutant changes Cm
       only in about one frame in 650, so the catch rests on the 1,500
       dense frames of P = 84 and would be missed by a shorter run
   * - 2
     - 18
     - A code error on the 8th symbol of a block not marked in lane 0
     - Caught by the error symbols at each place (errors)
   * - 2
     - 25
     - Lane 3's buffer still written during a flush
     - Caught by the clk_rx stops of outage
   * - 2
     - 26
     - The OTN status address of lane 0 loaded one edge early and until
       the acknowledge
     - Equivalent at the ports, see below
   * - 2
     - 91
     - Lane 2's receive status responder ignores its reset for the seen
       request toggle
     - Equivalent at the ports for resets of the stated width, see below
   * - 2
     - 92
     - Lane 1 misses a comma of negative running disparity at bit offset 3
     - Caught by the comma trials of errors
   * - 2
     - 101
     - Bit 7 of lane 1's underrun count stuck at 0
     - Caught by the underrun count of slots
   * - 2
     - 104
     - The register file sends a spare status request at each acknowledge
     - Caught by the back-to-back status reads of registers
   * - 3
     - 29
     - Bit 1 of lane 1's residue carry inverted
     - Caught by the exact R check (slots)
   * - 3
     - 94
     - Lane 2 drops LOCK on a matching K28.5 after two missing ones
     - Caught by the missing K28.5 of errors
   * - 3
     - 95
     - Every lane register write also sends lane 2's HF_LENGTH
     - Caught by the comma trials of errors
   * - 3
     - 96
     - Lane 3's lost counter not reset by ``rst_otn_n``
     - Caught by the clk_otn resets with stopped clocks (stopped_clock)
   * - 3
     - 98
     - ``rst_cfg_n`` does not reset the clk_otn handshake ends
     - Caught by the clk_cfg resets of registers
   * - 3
     - 101
     - Bit 8 of lane 2's arrival count stuck at 0
     - Caught by the Cm law check in the frames of P = 200 (ppm)
   * - 3
     - 110
     - Lane 3's full-FIFO events never counted
     - Caught by the grant stop of stopped_clock

Mutant 26 of seed 2 loads lane 0's OTN status address at every edge at
which no request is outstanding, instead of at the edge that issues the
request. The address feeds only lane 0's OTN status responder, which copies
it once, when it sees a new request. A request is issued at least one edge
after its taking edge, and you hold ``cfg_addr`` from the taking edge until
the acknowledge (*Davangere-MAP interface*, section Register port), so the
register holds the same address at the issuing edge in both designs and
until the responder has copied it. A timed-out request may be copied later
with another address, but its reply is dropped (section Status reads). Only
a host that changes ``cfg_addr`` before the acknowledge can tell the two
apart, and the interface leaves that case undefined.

Mutant 91 of seed 2 keeps lane 2's receive status responder from clearing
its copy of the request toggle in reset. Both ends of that handshake are
reset by ``rst_rx2_n`` and ``rst_cfg_n``. The clk_cfg end holds the toggle
at 0 from at most 40 ns after the pin falls until at least 20 ns after it
rises, and the toggle reaches the clk_rx end within 6.1 ns, so after any
reset of 42 ns or more the copy is 0 at release in both designs. The
stated minimum width is 200 ns. A shorter pulse, or ``test_mode`` raised
while a reset pin is low, would show the mutant (a reply from RX_STATUS for
another register). The argument rests on those conditions of the interface
and was not checked by a tool.

Checks of release 1.2
---------------------

Release 1.2 must equal release 1.1 register by register in every cycle of
an RTL simulation (section Gating rule). The locked testbench checks the
bounds of *Davangere-MAP interface*, not that equality, so a register that
departs from release 1.1 passes every run as long as the change does not
reach a port. The checks below stand for the equality.

The control law, the refill before the first pulse and the first comma after
a clk_rx reset were mended after release 2.0 (sections Control law, Outages
and refill and Resets). The mend changed ``gmp_mapper``, ``lane_buffer``,
``lane`` and ``rx_front``, so the current mapper and lane buffer are no
longer equal to release 1.1's units, and no check compares them with release
1.1. The checks that compare with release 1.1 read those units and files
from release 2.0's RTL (``rtl/`` at commit a72719e, extracted into the build
folder), which is release 1.2's, so they still show what they showed for
release 1.2 and 2.0. Every unit and file that the mend did not touch is read
from the current RTL.

.. list-table:: RTL of each check of release 1.2
   :header-rows: 1
   :widths: 24 40 36

   * - Check
     - RTL that it reads
     - Compared with
   * - clock-gate assertion bench (``make gating-bench``)
     - the current RTL
     - release 1.1's next-state expressions, and those of section Control
       law for the mapper registers that the current law changed or added
   * - ``make equiv-release-units``
     - ``gearbox``, ``output_calendar`` and ``config_receiver`` from the
       current RTL, ``gmp_mapper`` and ``lane_buffer`` from release 2.0's
     - release 1.1's units, and the RTL that each unit was synthesized from
   * - ``make check-release-diff``
     - ``lane.sv``, ``rx_front.sv`` and ``transcoder.sv`` from release 2.0's
       RTL, the other eight files outside the proved units from the current
       RTL
     - release 1.1's files
   * - ``make check-macro-read``
     - the current ``lane_buffer``
     - the read-timing property alone

A mutant that only makes a gate open more often (an enable term, the reset
input or the test enable stuck at 1) changes power and nothing else, so it is
equivalent at the ports. At each extra edge the registers behind the gate
take their release 1.1 next state, which the rule makes equal to the value
that they hold, so every register and every port keeps its value in every
cycle. A survivor of that kind is answered by this argument. A mutant that
closes a gate where it must open, or changes what a register loads, changes a
register, and the testbench sees it only where the changed value reaches a
port.

The clock-gate assertion bench runs beside the locked testbench, on its
twelve runs and without changing it. It runs on the current RTL and checks
every register behind a gate against its ungated next-state expression in
every cycle of every run. That expression is release 1.1's where the current
control law kept it, and the one of section Control law for the mapper
registers that the law changed or added (section Clock gate assertions lists
them). The expressions are written again in the checkers, from release 1.1's
RTL and from this specification, not taken from the gated RTL, so that a
fault in the gated RTL is seen. A register that departs from its reference
fails the run even where no port shows it.

``make equiv-release-units`` proves with the equivalence checker each unit
that release 1.2 changed equal to release 1.1's unit (``rtl/`` at commit
548bbdd): ``gearbox``, ``gmp_mapper``, ``lane_buffer``, ``output_calendar``
and ``config_receiver`` with each of the two parameter sets that ``lane``
gives it. ``gearbox``, ``output_calendar`` and both receivers are taken from
the current RTL. ``gmp_mapper`` and ``lane_buffer`` are taken from release
2.0's RTL (commit a72719e), because the current ones carry the mend and are
not compared with release 1.1. Each unit is synthesized alone by the
project's synthesis script, without timing constraints, and its netlist goes
through two jobs:

- against release 1.1's unit, both designs started by four cycles of the
  unit's reset and then run on any inputs, with ``scan_en`` held low and
  each clock gate read as the load enable of the registers behind it. The
  checker pairs the registers itself (registers free): the reference writer
  numbers release 1.1's registers, so they do not pair by name, and the late
  copies ``emit_last``, ``read_last`` and ``slot_last`` have no partner. The
  control rule is on. Release 1.1's units have no ``scan_en`` input, so the
  exported copy of each gains an unread one, and the two receivers are read
  through a wrapper that gives them the lane's parameters. The two SRAM
  gates of ``lane_buffer`` are wired through in this job, because the macros
  are compared at their pins and a gated macro clock differs there by design;
- against the RTL that the unit was synthesized from, as ``make equiv`` does
  for the whole design, with the SRAM gates in place.

All twelve jobs ended equivalent, in about a minute at four threads, when
the target was added on top of commit 18df659 (the RTL of release 1.2);
continuous integration runs them on every commit. The first job ends not equivalent on each of three faulty copies (``make
fault-equiv-release-units``): the gearbox without the late term of its
gate, and mutants 14 and 106 of the sign-off's default draw made in every
receiver or lane (below). A case edits a copy of the RTL that its unit is
taken from, so mutant 106 is made in release 2.0's mapper. Four reset
cycles are needed: with one, the job on ``gmp_mapper`` ended without an
answer after 13 minutes of its 20-minute budget. Every reset pin stays low for at least 200 ns (section Minimum
reset length), which holds each changed unit's reset for about 98 cycles of
``clk_rx`` or 218 of ``clk_otn``, far more than four.

The two RTLs differ only in these units and in ``lane`` and
``davangere_map``, whose only change connects ``scan_en`` to the units, held
low in the functional mode. ``make check-release-diff`` checks that premise
on the files: every RTL file outside the proved units differs from release
1.1's only by an added ``scan_en`` input and ``.scan_en(scan_en)``
connections. It reads ``lane.sv`` and ``rx_front.sv``, which the mend
changed, and ``transcoder.sv``, whose byte places release 2.1 declares as a
packed register, from release 2.0's RTL, and the other eight files from the
current RTL. A file read from release 2.0 that the current RTL still has unchanged
fails the check, so that no file is read from release 2.0 without need. It
fails on release 2.0's ``lane`` with a link-state synchronizer that lost a
stage, and on the current ``davangere_map`` with a clk_otn reset
synchronizer that lost a stage (``make fault-release-diff``). Each changed unit of release 1.2 therefore acts
as release 1.1's at its ports in every cycle after its reset, and the unchanged
logic around the units is the same in both, so the block's ports agree cycle
for cycle after the resets. That step from the units to the block is argued here, on
the premise that the script checks, and not run by a tool; the unit netlists are synthesized alone, not cut from the
release's netlist; the release's placed netlist is proved equal to the
current RTL by ``make equiv``. The argument is that of release 1.2 and 2.0.
For the current RTL it covers the four units and eight files that are read
from it, and not the mended mapper, lane buffer, lane and receive front or
the transcoder, which rest on ``make equiv``, the testbench and the
assertion bench. What the
unit jobs leave out rests on other checks:

- the eight SRAM gates, wired through: the argument of section Macro gates,
  whose step on the lane buffer's read timing is proved by k-induction
  (``make check-macro-read``, below), the macro gate checkers of the
  assertion bench, and the four-state runs;
- the registers behind the gates in the runs of the locked testbench: the
  assertion bench checks each against its reference's next-state expression
  in every cycle, also where no port shows it.

``make equiv-release`` compares the whole synthesized netlist with release
1.1's RTL in one job, with the SRAM gates wired through, and gives no answer.
The checker starts both designs from an arbitrary state, and from such a
state a closed gate can hold a value that release 1.1 would replace: the
registers that load a constant when idle (``block``, ``parity_error``,
``word``, ``word_data``, ``word_double``, ``word_count``, ``operand`` and the
port registers) and those that follow other registers one cycle late
(``accumulator_less``, ``accumulator_more``, ``in_range``) are equal only in
the states that the design reaches from reset. With the SRAM gates wired
through and only ``scan_en`` held low (commit b3bb1e8), the checker refuted
``otn_data[10]`` from a start with ``test_mode`` high, in which the resets do
not reach the gates. With ``test_mode`` held low as well (commit c5d4dfa), it
gave no answer. A copy of its job with the six resets named and held for six
cycles, run by hand (commit 81a4664, three threads), spent its hour and left
47,878 compare points undecided. The same copy started from the resets
(mode reset, commit 18df659, four threads, 3,000 s budget) used up its search
at 2,242 s with 5,588 of release 1.1's registers unknown, and a job on one
whole ``lane`` from its six resets (commit 18df659, four threads) at 1,723 s
with four reset cycles and at 2,444 s with eight, all without an answer; so
did the lane with its FIFO as a black box, and the top with the four lanes as
black boxes ended not equivalent at a lane's input pin, which the checker
compares in every frame (*Tools*, section Make targets, gives the jobs). The whole-design job is not run by continuous
integration; the unit jobs stand for it as above. It still synthesizes the
current RTL, so on the current mapper and lane buffer it can only end not
equivalent, and it was not run after the mend.

The checks below were run by continuous integration at commit 88131c1, on
the RTL with the new gates on ``scan_en`` and the locked testbench
unchanged, unless the row names another run.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Check
     - Result
   * - ``signoff lock`` against the locked copy, and the sign-off's lock,
       design and bench checks (``--only lock,design,bench -j 4``)
     - lock passes, design 14 of 14, bench 20 of 20 with BENCH PASS in all
       twelve runs. The runs took 85 s against 54 s for release 1.1, with
       other work on the machine. Single runs repeated in turn took 1.0 to
       1.9 times the CPU time of release 1.1 (workload about the same, ppm
       the most; RTL of commit 97b3984)
   * - sign-off coverage
     - 99.70% of lines, 98.96% of branches. Release 1.1 gives 99.69% and
       99.15% in the same check. The one branch that is no longer covered
       is the step counter's hold (``step`` at 0 without a pulse), because
       the step gate is shut in exactly those cycles. No functional run can
       reach it, and it is left uncovered for that reason
   * - sign-off mutants (default draw)
     - 27 of 30 over all modules and 19 of 20 in control logic, one of each
       proved equivalent. Survivors 12, 13, 14 and 106 are answered below
   * - ``make equiv-release`` (commits b3bb1e8, c5d4dfa, 81a4664 and
       18df659)
     - no proof: refuted from a start in test mode, then no answer with
       ``test_mode`` held low, and no answer within an hour with the resets
       named, nor from the resets, as above
   * - ``make check-release-diff fault-release-diff`` (continuous
       integration)
     - the 11 files outside the proved units differ from release 1.1 only
       by ``scan_en`` (``lane`` 6 lines, ``davangere_map`` 5); the copy with
       a changed synchronizer fails
   * - ``make check-macro-read fault-macro-read`` (continuous integration)
     - proved by k-induction: every read of the macros' data follows an
       enabled read edge; the copy with the read one cycle early fails
   * - ``make equiv-release-units fault-equiv-release-units`` (continuous
       integration)
     - each of the six changed units equivalent to release 1.1's from four
       cycles of its reset, and to the current RTL; not equivalent on each
       of three faulty copies: the gearbox without its gate's late term, and
       mutants 14 and 106 (below)
   * - clock-gate assertion bench (``make gating-bench
       fault-gating-bench``)
     - all twelve runs pass with 38 gates checked and no miss; each of the
       nine faulty RTL copies fails for its stated reason
   * - scan capture through the gates on the final netlist of the release
       1.2 layout (``make check-scan-capture fault-scan-capture``, run on
       the layout of ccfaebc when the check was added)
     - eight random loads, each captured twice with ``scan_en`` low and
       ``test_mode`` high, once as built and once with the enable of every
       gate on ``scan_en`` forced low: all 7,959 flip-flops behind the 94
       register gates captured as their gate's enable said, with no unknown
       enable, and the forced enable changed captured bits behind each of
       the 30 gates on ``scan_en`` (36 to 771 bits a gate). The 64 FIFO
       entry gates take ``test_mode`` and are open in capture. The eight
       SRAM gates clock only their macros and are not judged. It fails on a
       gate with its enable tied low and on a gate with ``test_mode`` at its
       test enable

The four checks that compare with release 1.1 were run again on the mended
RTL at commit eb0e232, one target at a time at four threads, with the
results below, and the gating bench again on release 2.1's RTL and
testbench at commit 0e2d3b2. All eight targets in one make call took 164 s
at eb0e232.

.. list-table:: Checks of release 1.2 on the mended RTL (commits eb0e232 and 0e2d3b2)
   :header-rows: 1
   :widths: 44 56

   * - Check
     - Result
   * - ``make gating-bench`` (0e2d3b2)
     - passes: in all twelve runs 38 checkers were bound, every gate printed
       its line with no miss, and every run ended with ``BENCH PASS``
   * - ``make fault-gating-bench`` (0e2d3b2)
     - each of the 15 faulty RTL copies fails for its stated reason
   * - ``make gating-bench fault-gating-bench`` (release 2.2)
     - all twelve runs pass with no miss, and each of the 20 faulty RTL
       copies fails for its stated reason, among them the refill level on
       the slot clock, the level rounded down, REFILL ending at the depth,
       the computed count after a disturbed frame, and the nominal count
       instead of the drain count after a disturbed frame whose FIFO filled
       after the cause (in slots, from grant_stop's part with the loss
       inside the stop). No run has such a frame end at a close pulse
   * - ``make equiv-release-units`` (53 s)
     - all twelve jobs equivalent: ``gearbox``, ``output_calendar`` and both
       receivers of the current RTL, and ``gmp_mapper`` and ``lane_buffer``
       of release 2.0's RTL, each against release 1.1's unit from four
       reset cycles and against its own RTL
   * - ``make fault-equiv-release-units`` (15 s)
     - not equivalent against release 1.1 on each of the three faulty copies
   * - ``make check-release-diff fault-release-diff`` (2 s)
     - nine files of the current RTL and ``lane.sv`` and ``rx_front.sv`` of
       release 2.0 differ from release 1.1 only by ``scan_en``; both faulty
       copies fail. Since the transcoder's packed register (commit e967256)
       the check reads ``transcoder.sv`` from release 2.0 as well, and eight
       files of the current RTL
   * - ``make check-macro-read fault-macro-read`` (4 s)
     - proved by k-induction on the current ``lane_buffer``; the copy with the
       read one cycle early fails

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Mutant
     - Change
     - Answer
   * - 12
     - Test enable of lane 2's step gate stuck at 1
     - Equivalent at the ports, because it only opens a gate (see above)
   * - 13
     - Write enable of lane 0's east macro stuck at 1
     - Equivalent at the ports by the argument for mutant 14 of release 1.1
       (section Mutants). The gate passes the same edges at which the macro
       was enabled before, so the argument holds unchanged
   * - 14
     - Lane 2's clk_otn configuration copy loads when ``request_sync``
       equals ``seen`` instead of when it differs
     - Not equivalent. With the gate open only during a transfer, the copy
       takes the bundle one clk_otn edge late, which the 14.6 ns of the send
       rule still covers (*Davangere-MAP interface*, section Send rule), so
       the locked testbench passes it. The assertion bench catches it: the
       faulty copy ``config_loaded_late`` makes the same change in every
       configuration receiver, and the workload run fails on
       ``configuration`` after the edge
   * - 106 (107 in release 2.1's draw)
     - Lane 1's ``fraction_start`` loads at every edge of its gate, not only
       at the pulse
     - Not equivalent. The frame gate also opens while the frame is
       disturbed, so ``fraction_start`` changes then, and ``fraction_older``
       at the next pulse. In the twelve runs the change reached the sums of
       the Cm computation but not Cm or R. The assertion bench catches the
       same change made in every lane (faulty copy ``frame_block_always``),
       at the first register of the frame gate that departs
       (``disturbed``); that lane 1 alone is caught rests on the same check
       running in every lane

Both survivors change a register in a cycle in which its gate is open.
Mutant 14 stays inside the interface's bounds, so no check at the ports can
fail it. Mutant 106 (107 in release 2.1's draw of the mended RTL) changes
``fraction_start`` only in cycles in which the frame gate opens between
pulses, that is in a disturbed frame or one with a full FIFO. The count after
such a frame is the nominal count or is computed with the nominal count's W,
which takes no fraction, and the changed value leaves the fraction chain
before four clean frames bring back the summed W. Only a cause that starts
in the first three cycles after a pulse that ends a clean frame reaches the
fraction term of the count computed in that frame, by up to 260 bits of W or
about a word and a half of Cm, and no run of the testbench places a cause
so. Their test is the assertion bench's check after
each edge, which compares every gated register with its reference's next
state whether its gate was open or not.
The unit equivalence against release 1.1 also ends not equivalent on both
(``make fault-equiv-release-units``, cases ``config_loaded_late`` on the
receiver and ``frame_block_always`` on release 2.0's mapper). The sign-off's mutant
check runs neither (section Clock gate assertions), so it still counts both
as survivors.

Faults of the gating rule were planted one at a time in a copy of the RTL,
and the sign-off's bench check was run on each copy.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Fault
     - Runs that fail
   * - ``emit_last`` left out of ``pack_clock_enable``
     - 11 of 12, all but registers
   * - ``read_last`` left out of ``block_clock_enable``
     - 8 of 12: ppm, reset_each, outage, errors, min_depth, slots, calendar,
       stopped_clock
   * - ``otn_valid`` left out of ``port_clock_enable``
     - 12 of 12
   * - the configuration gates given no reset
     - reset_each
   * - ``slot_last`` reset to 0
     - none

The last fault leaves ``accumulator_less`` and ``accumulator_more`` at their
reset values after a reset until the first grant or pulse opens the slot
gate. No data or stuff decision reads them before the first pulse, so the
ports cannot show it. Only a check of every register, such as the assertion
bench, can see it, and this is why the rule is stated for every register and
not only for the ports.

The following have no result for release 1.2 in this specification. They
are made on the release 1.2 layout by the sign-off and by the project's own
checks, and their results are in the run record *Release 1.2 layout*:

- the equivalence of the placed netlist with the RTL (``make equiv``),
- the early sign-off on the placed design,
- the scan shift simulation through every chain,
- the four-state simulation,
- the gate-level runs of the testbench on the synthesized and final
  netlists,
- the clock-tree, clock-slew and offset checks,
- the port budgets, the hold-buffer share, the power and the IR drop.

No check in the project applies a capture with a new gate's enable forced
low. That the capture reaches the new enables (section Scan) rests on the
RTL's connection of ``scan_en`` to the gates' test enable alone.

Clock gate assertions
---------------------

The bench ``tb_gating`` checks the gating rule of section Power in every
cycle of the twelve runs. It instantiates ``tb_davangere_map`` unchanged and
binds a checker beside each gate of that section's table, in
``sram_256x34``, ``lane_buffer``, ``gearbox``, ``gmp_mapper``,
``config_receiver`` and ``output_calendar``. A checker reads the gate's
enable, the reset and ``scan_en`` that open it, the registers behind it
and the signals that the next-state expressions of those registers read.
Each register has one reference for its expression, written again in the
checker so that a changed expression in the gated RTL is seen as well. Where
the current control law kept release 1.1's expression, the checker takes it
from release 1.1's RTL. For the registers below, which the law changed or
added, it takes it from sections Control law and Outages and refill. There
the checker forms the frame marks, the nominal count's W, the range of the
next count, the drain count and the refill level itself, from the registers
that the law names, and not from the gated RTL's signals or enables.

.. list-table:: Registers checked against section Control law
   :header-rows: 1
   :widths: 22 30 48

   * - Gate
     - Registers
     - What the law changed
   * - ``u_mapper.u_slot_gate``
     - ``disturbed_frames``, ``refill``
     - A full FIFO no longer disturbs a frame. REFILL ends at the refill
       level, which the checker forms from the frame's Cm, nominal count and
       depth, so a data slot that read ``refill_level`` before step 3 would be
       seen
   * - ``u_mapper.u_frame_gate``
     - ``disturbed``, ``disturbed_last``, ``clean_frames``,
       ``full_seen`` (new)
     - The same, and a frame is clean only when it was neither disturbed nor
       full, held P slots and let the computation finish. ``full_seen``
       holds a full FIFO from the pulse to the next
   * - ``u_mapper.u_step_gate``
     - ``operand``, ``bounded``, ``cm_active``, ``refill_level`` (new)
     - After a frame that was not clean, W is 384 times the nominal count,
       entered as 256 and 128 times it at steps 4 and 5. The count is bounded
       to the nominal count's range held within a step of the present count.
       A pulse after a frame with a full FIFO since its last cause applies
       the top of that range, and a pulse after another disturbed frame the
       nominal count, each clamped to P - 1 of the ending frame and again at
       step 1. ``refill_level`` takes the excess words at step 2 and the
       level at step 3

Every other register behind the 38 gates, and the macros, are checked
against release 1.1. The current RTL has no ``cm_high`` or ``cm_low``, so
they are no longer checked.

At each rising edge of the free clock, with the gate's reset and
``scan_en`` low, a checker makes two immediate assertions for each register
behind its gate.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Check
     - Taken at
     - Assertion
   * - Closed gate
     - Every edge with the enable low
     - The reference's next state equals the register's value
   * - After the edge
     - Every edge that follows an edge out of reset, open or closed
     - The register holds the reference's next state formed before that
       edge

A macro has no register to compare. Its checker looks for the edge of the
macro's clock pin half a cycle after each free edge. An edge that is left
out must fall in a cycle with ``sram_enable`` low, because release 1.1's
macro, enabled by the same pin, would have written or read in it. The read
register's checker also asserts that ``sram_read`` follows an edge with
``sram_enable`` high, so that the read data it takes are those of release
1.1. Every enable must be known out of reset.

At the end of a run each checker prints one line with its gate, its
references, the cycles out of reset, the closed cycles that it checked, the
edges that it followed and its misses. A miss names the register, its value,
the reference and the reference's value (for example ``operand is 0, the
control law gives 4f00``). A gate that is never closed in the workload run fails that
run, because its closed-gate check would then have checked nothing. The
bench also counts its checkers, and a run in which fewer than the 38 new
gates got one fails, because a checker whose module is missing or renamed is
silently left out by elaboration.

``make gating-bench`` runs the twelve runs on the RTL in the simulator, one
after another, each with ``+period_ns=0.916`` last. A run passes only when
the simulator exits without an error, ``BENCH PASS`` is the testbench's last
line, no error line is printed and each of the 38 gates prints its line with
no miss. ``make fault-gating-bench`` edits copies of the RTL with the cases
below and expects a run to fail for the reason that each case states. That
run is the workload run, unless the case names another in a ``# run:``
line, because the FIFO fills and the drain count is applied only in a few
runs.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Case
     - Fault
     - Failure
   * - word_late_term_removed
     - ``pack_clock_enable`` without ``emit_last``
     - Closed gate, ``word`` keeps a data word where release 1.1 loads zero
   * - block_gate_always_open
     - ``block_clock_enable`` tied to 1
     - ``u_block_gate`` is never closed in the workload run
   * - macro_gate_on_write
     - The macro gates enabled by writes alone
     - Closed gate in a cycle with ``ce_in`` high
   * - port_half_shifted
     - ``otn_data[47:0]`` loaded one bit off
     - After the edge, the east half differs from release 1.1
   * - read_one_cycle_early
     - ``sram_read`` one cycle early
     - The read register takes the macro output after a disabled edge
   * - mapper_unbound
     - ``gmp_mapper`` renamed
     - 26 checkers bound for 38 gates
   * - config_loaded_late
     - Mutant 14 of the default draw in every configuration receiver: the
       copy loads when ``request_sync`` equals ``seen``
     - After the edge, ``configuration`` differs from release 1.1
   * - frame_block_always
     - Mutant 106 of the default draw in every lane: the frame block loads
       at every open edge of the frame gate
     - After the edge, ``disturbed`` differs from the control law
   * - frame_gate_full_removed (stopped_clock run)
     - ``frame_clock_enable`` without ``fifo_full``
     - Closed gate, ``full_seen`` stays 0 where the control law gives 1
   * - full_disturbs_frame (stopped_clock run)
     - ``disturbed_now`` takes ``fifo_full`` again, as in release 2.0
     - After the edge, ``disturbed`` is 1 where the control law gives 0
   * - nominal_rate_short
     - The nominal count's W loses its 128 part at step 5
     - After the edge, ``operand`` differs from the control law
   * - bound_without_nominal (ppm run)
     - The top of the count's range ignores the nominal count
     - After the edge, ``bounded`` differs from the control law
   * - drain_count_always
     - Every pulse applies the drain count
     - After the edge, ``cm_active`` differs from the control law
   * - drain_count_ignored (slots run)
     - A pulse after a frame with a full FIFO applies the computed count
     - After the edge, ``cm_active`` differs from the control law
   * - drain_count_bottom (slots run)
     - The drain count is the bottom of the count's range
     - After the edge, ``cm_active`` differs from the control law
   * - disturbed_frame_computed (outage run)
     - A pulse that ends a disturbed frame applies the count computed before
       the disturbance
     - After the edge, ``cm_active`` differs from the control law
   * - drain_count_disturbed_ignored (slots run)
     - A disturbed frame whose FIFO filled after the cause gets the nominal
       count instead of the drain count
     - After the edge, ``cm_active`` differs from the control law
   * - refill_exit_at_depth (min_depth run)
     - REFILL ends at the depth, as in release 2.1
     - After the edge, ``refill`` differs from the control law
   * - refill_level_half_floor
     - The level adds floor(E / 2) instead of ceil(E / 2)
     - After the edge, ``refill_level`` differs from the control law
   * - refill_level_on_slot_clock
     - ``refill_level`` behind the slot gate, which is shut at step 3
     - After the edge, ``refill_level`` keeps the excess words
   * - refill_excess_at_zero (ppm run)
     - The excess held at 0 below the nominal count, as in release 2.2
     - After the edge, ``refill_level`` is 0 where the law gives a signed
       excess
   * - refill_level_no_floor (ppm run)
     - The level without its floor of 8
     - After the edge, ``refill_level`` is below 8 or wraps where the law
       gives 8
   * - refill_level_logical_shift (errors run)
     - A logical shift in the half term of a negative excess
     - After the edge, ``refill_level`` leaves the law's value
   * - refill_level_top_256 (registers run)
     - The level's top at 256 blocks, as in release 2.2
     - After the edge, ``refill_level`` is 256 where the law gives 244

The testbench alone fails on every case but block_gate_always_open,
mapper_unbound and config_loaded_late (the last was seen passing the
testbench in the sign-off's mutant check, as mutant 14). The first only
opens a gate more often and so changes no register, and the second changes
no logic. The sixteen cases on the control law and the refill level were
not run against the testbench alone. The check that an
enable is known failed as well in macro_gate_on_write, where the unknown read
data reach the slot gate's enable.

The closed cycles below are those of the workload run of ``make
gating-bench`` at commit ee3613f, on the gated RTL of commit 97b3984. The
mended RTL gave the same counts in lane 0 at commit eb0e232. Lanes 1
to 3 are within 200 closed cycles of lane 0, and every gate had no miss in
each of the twelve runs. The twelve runs took 67 s in all, from 3 s
(registers and otn_release) to 9 s (reset_each).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Gate in lane 0
     - Closed cycles
     - Cycles counted
     - Open
   * - ``u_buffer.u_sram_low.u_clock_gate``, ``u_buffer.u_sram_high.u_clock_gate``
     - 130,913
     - 168,530
     - 22.3%
   * - ``u_buffer.u_block_gate``
     - 136,767
     - 168,254
     - 18.7%
   * - ``u_gearbox.u_pack_gate``
     - 129,761
     - 168,254
     - 22.9%
   * - ``u_mapper.u_slot_gate``
     - 141,548
     - 168,254
     - 15.9%
   * - ``u_mapper.u_frame_gate``
     - 166,720
     - 168,254
     - 0.9%
   * - ``u_mapper.u_step_gate``
     - 165,581
     - 168,254
     - 1.6%
   * - ``u_otn_config.u_config_gate``
     - 168,246
     - 168,254
     - 8 cycles
   * - ``u_rx_config.u_config_gate`` (clk_rx0)
     - 75,748
     - 75,752
     - 4 cycles
   * - ``u_calendar.u_port_high_gate``, ``u_calendar.u_port_low_gate``
     - 65,074
     - 168,254
     - 61.3%

The macro gates count every free edge with ``scan_en`` low, reset
included, and the other gates only the edges out of reset. The frame gate is open
through the refill after reset, which gives most of its 1,534 open cycles. In
the registers run the slot and frame gates of lanes 0, 1 and 3 are never
closed, because those lanes carry an idle line and never lock, so ``cause``
and ``refill`` are high in every cycle.

When the sign-off configuration lists ``tb_gating`` as an extra bench, its
coverage and mutant checks run it and its bench check does not. In a
coverage run at commit ee3613f with the bench listed (``signoff run
signoff/davangere_map.toml --only coverage -j 4``), Verilator built it, and
the twelve runs passed with all 38 checkers bound and no miss at any gate.
They took 136 s of CPU time with line coverage, against 87 s for the
testbench alone.

The mutant check simulates the design as the synthesis front end reads it,
flattened into one module, so no checker can bind there. At commit de257a0,
before the bench counted its checkers, the mutant check with the bench listed
passed (27 of 30 and 19 of 20 caught, in 24 minutes), while the runs of
``tb_gating`` in it checked no gate. At commit ee3613f the same check stops
with an error, because the run of ``tb_gating`` with no mutant on reports 0
checkers bound for 38 gates. The bench must therefore not be listed as an
extra bench of the sign-off, and ``make gating-bench`` runs it instead.

The bench cannot see the following:

- Only the states that the twelve runs reach are checked. This is
  simulation and not a proof.
- Nothing is checked while ``scan_en`` is high, and no run raises it, so
  scan shift and capture are not covered.
- The macros' read data are not compared. Release 1.1's model makes them
  unknown after a disabled edge, while release 1.2 holds the last word read.
  The bench checks only that the lane takes them after an enabled edge.
- It runs on the RTL. The clock-gating check of each enable, the gates in the
  netlist and the clock tree are left to static timing, the equivalence
  checker and the layout.
- It checks the registers that the table of section Power puts behind each
  gate. A register moved behind a gate without a change to the table is
  checked by the testbench alone, and the FIFO entry gates are left to the
  FIFO test (section Clock-crossing FIFO).
- Unknown values do not exist in the sign-off's two-state simulation, so
  there the check that each enable is known does nothing.
- It catches no mutant of the sign-off's mutant check, which runs a
  flattened design that no checker can bind to.
- The drain count is applied with a range wider than one count only in the
  grant_stop part of the slots run, so the cases on the drain count name
  that run.

Measured figures
================

.. list-table::
   :header-rows: 1
   :widths: 38 22 24 16

   * - Figure
     - Target
     - Run
     - Value
   * - lowest lane's blocks per 1,000 clk_rx cycles
     - 249.9 or more
     - workload
     - 249.99 (workload run of the clean sign-off, commit 36b8ac3)
   * - lost and repeated blocks
     - 0
     - workload, ppm, outage
     - 0 (workload, ppm, outage runs)
   * - held latency per lane (mean S, in bits and ns)
     - D within 65 bits
     - workload
     - 4,157.0 to 4,161.4 bits against 4,160, about 521 ns (workload run, commit 36b8ac3)
   * - largest deviation of S from D after settling
     - 65 bits
     - workload, ppm
     - 53 bits in the workload run, 55 in the ppm run
   * - per-block spread per frame
     - up to 5.6 block periods
     - workload
     - 3.51 block periods, 28.6 ns (workload run)
   * - standard-cell area after scan swap, placed instances
     - about 7,000 um2, about 50,000
     - trial synthesis
     - 7,228 um2; 47,871 placed instances with taps and macros (commit 36b8ac3)
   * - utilization
     - 52%
     - floorplan check
     - 52.04% at the floorplan, 54.00% after the ECO stage (commit 36b8ac3)
   * - insertion, skew and offsets per clock
     - see Targets
     - clock-tree skew script
     - clk_otn insertion 163.3 to 232.4 ps, skew beyond offsets 21.6 ps at SS; SRAM offsets -56.2 to -61.9 ps at SS against -60 ps; clk_rx skew 17.8 to 31.4 ps, clk_cfg 6.6 ps (commit 36b8ac3)
   * - clock-tree slew, every pin
     - 80 ps
     - clock-slew script, SS and FF, both modes
     - 75.0 ps at SS, at the clk_rx3 gate buffer's input (commit 36b8ac3)
   * - hold buffers
     - 8% of standard-cell area
     - hold-buffer script on the routed design
     - 0.42% (commit 36b8ac3)
   * - SLVT share
     - 32% of instances
     - SLVT script on the routed design
     - 0.77% (commit 36b8ac3)
   * - static drop per net
     - 2%
     - sign-off ir
     - VDD 1.31%, VSS 1.37% (commit 36b8ac3; estimated at the plan as 0.9%)
