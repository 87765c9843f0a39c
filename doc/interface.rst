=======================
Davangere-MAP interface
=======================

This document specifies what you see at the ports and registers of
``davangere_map``. It is written so that you can verify the block from it.
The function behind the ports, the sizes and the reset lengths are derived in
*Davangere-MAP specification*.

Release 1.2 gates clocks inside the block to draw less power than release
1.1 (*Davangere-MAP specification*, section Power), and changes nothing that
this document specifies. Its ports, pins and pin order, the port
budgets of its timing views, the register map and the reset values are those
of release 1.1. In RTL simulation, which has no wire delay and no
metastability, release 1.2 equals release 1.1 register by register in every
cycle for the same inputs. In the built block every bound of this document
holds as before. A synchronizer can take a change one edge later in one
build or chip than in another, as the bounds allow, so two builds need not
agree cycle for cycle at the ports. The timing and power of the release are
those that its sign-off shows (run record *Release 1.2 layout*).

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
   * - ``clk_otn``
     - in
     - 1
     - 916 ps
     - clock, south edge
   * - ``rst_otn_n``
     - in
     - 1
     - none
     - asynchronous, active low, 0.9 ns from the pin to its synchronizers
   * - ``otn_frame``
     - in
     - 1
     - clk_otn
     - input delay 460 ps max, 0 min
   * - ``otn_grant``
     - in
     - 1
     - clk_otn
     - input delay 460 ps max, 0 min
   * - ``otn_data``
     - out
     - 96
     - clk_otn
     - output delay 410 ps max, 0 min
   * - ``otn_lane``
     - out
     - 2
     - clk_otn
     - output delay 410 ps max, 0 min
   * - ``otn_valid``
     - out
     - 1
     - clk_otn
     - output delay 410 ps max, 0 min
   * - ``clk_rx0`` to ``clk_rx3``
     - in
     - 1 each
     - 2,034 ps
     - clock, north edge over its lane
   * - ``rst_rx0_n`` to ``rst_rx3_n``
     - in
     - 1 each
     - none
     - asynchronous, active low, 0.9 ns from the pin to its synchronizers
   * - ``rx0_data`` to ``rx3_data``
     - in
     - 20 each
     - own clk_rxN
     - input delay 810 ps max, 50 ps min
   * - ``rx0_los`` to ``rx3_los``
     - in
     - 1 each
     - own clk_rxN
     - input delay 810 ps max, 50 ps min
   * - ``clk_cfg``
     - in
     - 1
     - 10 ns
     - clock, west edge
   * - ``rst_cfg_n``
     - in
     - 1
     - none
     - asynchronous, active low, 0.9 ns from the pin to its synchronizers
   * - ``cfg_req``
     - in
     - 1
     - clk_cfg
     - input delay 5 ns max, 0 min
   * - ``cfg_write``
     - in
     - 1
     - clk_cfg
     - input delay 5 ns max, 0 min
   * - ``cfg_addr``
     - in
     - 16
     - clk_cfg
     - input delay 5 ns max, 0 min
   * - ``cfg_wdata``
     - in
     - 32
     - clk_cfg
     - input delay 5 ns max, 0 min
   * - ``cfg_rdata``
     - out
     - 32
     - clk_cfg
     - output delay 5 ns max, 0 min
   * - ``cfg_ack``
     - out
     - 1
     - clk_cfg
     - output delay 5 ns max, 0 min
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional mode, 1 in shift mode
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in functional mode, 1 in shift mode
   * - ``scan_in``
     - in
     - 10
     - shift
     - 3 ns in shift mode, on the clock of its chain
   * - ``scan_out``
     - out
     - 10
     - shift
     - 3 ns in shift mode, on the clock of its chain

Every input is driven by a BUFx4_ASAP7_75t_R and every output is loaded with
5 fF. Budgets count from the mean clock arrival at the registers. Every
output comes straight from a flip-flop, and ``rxN_los`` is registered at the
port like ``rxN_data``. Scan chain n runs from ``scan_in[n]`` to
``scan_out[n]``, and its clock is given in *Davangere-MAP specification*,
section Scan. In functional mode the value of ``scan_out`` has no meaning.

Receive input
=============

Bit order
---------

``rxN_data[0]`` is the earliest bit on the line. A 10-bit code group is sent
in the order abcdeifghj, with a first, so within a group bit 0 is a, bit 5 is
i, bit 6 is f and bit 9 is j. K28.5 is therefore 10'b0101111100 (0x17C) at
negative running disparity and 10'b1010000011 (0x283) at positive.

The front keeps a 40-bit window w of the current and the previous word, with
``w[19:0]`` the previous word and ``w[39:20]`` the current one. At offset o
(0 to 19) the aligned word is ``w[o+19:o]``, its first group (earlier in
time) is ``w[o+9:o]`` and its second group is ``w[o+19:o+10]``. At offset 0
each input word carries its first group in ``rxN_data[9:0]``. Any offset
works. After a lane reset the offset is 0.

Decoding
--------

Each group is decoded by the 8b/10b code tables of IEEE 802.3, Clause 36,
first group first. The running disparity is negative after a lane reset and
after each group takes the group's ending disparity. A group that is in the
table for neither disparity is a code violation, and its running disparity
becomes the group's own disparity when that is not zero, else it stays. A
valid group that is not valid at the current running disparity is a
disparity error. A symbol with either error is an error symbol. The twelve
valid control characters are K28.0 to K28.7, K23.7, K27.7, K29.7 and K30.7.
The groups at the held offset are decoded while the lane hunts as well, so
the comma that a search finds is checked against the disparity that they
left, and against negative disparity when the first search after a lane
reset finds it.

Lock
----

.. list-table::
   :header-rows: 1
   :widths: 14 8 78

   * - State
     - Code
     - Behaviour
   * - HUNT
     - 0
     - Every window is searched for K28.5 of either disparity. When one is
       found (the lowest offset wins if several are), the offset is set, the
       aligned word that starts with that K28.5 is word 0 of a hyperframe,
       and the state becomes VERIFY. The search starts with the window
       after the check that returned the lane to HUNT.
   * - VERIFY
     - 1
     - At the next word 0 the first symbol must be K28.5 (K flag 1, byte
       0xBC) without error. If it is, the state becomes LOCK, else HUNT.
   * - LOCK
     - 2
     - At each word 0 a match clears a miss counter and a mismatch
       increments it. Three mismatches in a row return the lane to HUNT and
       count a lock loss.

A hyperframe counter counts aligned words from 0 to HF_LENGTH - 1, where
HF_LENGTH is the register value with its two low bits taken as 0, and values
under 16 count as 16. A new HF_LENGTH is taken at the next wrap of the
counter, and at once in HUNT. ``rxN_los`` at 1 (as registered) forces HUNT at
once and counts a lock loss if the state was LOCK. It acts on the search and
the word-0 check of the window whose current word, w[39:20], was registered
with it. Outside HUNT the offset is held.

Words are grouped in fours from word 0 of each hyperframe, and each group is
one block. A block is delivered when the state is LOCK at its first word,
after that word's own check, so the block that confirms lock is delivered. A
block that starts in LOCK is completed even if lock is lost during its other
three words.

Blocks
------

Eight symbols s0 to s7 (s0 first in time) form one 65-bit block as in the
GFP-T 64B/65B code.

- If every symbol is a data symbol without error, ``block[64]`` is 0 and
  ``block[63:0]`` is the eight bytes in time order, s0 in bits 63 to 56.
- Otherwise ``block[64]`` is 1. The control and error symbols come first, in
  time order, each as the byte {more, pos[2:0], code[3:0]}. Here pos is the
  symbol's index from 0 to 7, code is from the table below, and more is 1 when
  another control byte follows and 0 on the last one. The data bytes follow in
  time order. Bytes fill ``block[63:56]`` first.

.. list-table::
   :header-rows: 1

   * - Character
     - Code
   * - K28.0 to K28.7
     - 0x0 to 0x7
   * - K23.7
     - 0x8
   * - K27.7
     - 0x9
   * - K29.7
     - 0xA
   * - K30.7
     - 0xB
   * - error symbol
     - 0xD

Codes 0xC, 0xE and 0xF are not used. For example, a block with K28.5 as s0
and data bytes 0x11 to 0x77 as s1 to s7 is 65'h1_0511223344556677. A block
with K28.5 as s2, K23.7 as s5 and data elsewhere starts with the bytes 0xA5
and 0x58. The replacement block, which stands in for a missing or corrupted
client block, is 65'h1_8D9DADBDCDDDED7D (eight error characters).

Output words
============

Slots
-----

``otn_frame`` high in a cycle starts a new frame in that cycle, and every such
cycle is a frame pulse. Each cycle with ``otn_grant`` high is a grant. Grants
are numbered from 0 at the frame pulse, and a grant in the cycle of the pulse
is grant 0 of the new frame. Grant k goes to lane k mod 4 and is that lane's
slot j = floor(k / 4). Slot 0 carries the lane's count word. Slots 1 to P - 1
carry data or stuff words by the rule of *Davangere-MAP specification*,
section Output slots and words, and slots beyond P - 1 carry stuff. After a
clk_otn reset the grants are numbered from the release until the first frame
pulse, and the word of every grant before that pulse is a stuff word.

The word for a grant in cycle t is on the output in cycle t + 8, with
``otn_valid`` = 1 and ``otn_lane`` = k mod 4. In every other cycle
``otn_valid``, ``otn_lane`` and ``otn_data`` are 0.

Count word
----------

``otn_data[95]`` is the first bit.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 95:82
     - Cm, the data words of this frame (14 bits)
   * - 81:74
     - CRC-8 of Cm
   * - 73:64
     - residue count R (10 bits)
   * - 63:59
     - CRC-5 of R
   * - 58:0
     - zero

The CRCs are defined in *Davangere-MAP specification*, section Output slots
and words. Check values are CRC-8 = 0xF4 for Cm = 1,269 and 0xE3 for 1,270,
and CRC-5 = 0x00 for R = 0, 0x03 for R = 1 and 0x0F for R = 5. The count word
for Cm = 1,269 and R = 0 is 96'h13D7D0000000000000000000, and for Cm = 1,270
and R = 5 it is 96'h13DB8C057800000000000000.

Data and stuff words
--------------------

The 65-bit blocks of a lane form one bit stream, bit 64 of each block first.
Each data word takes the next 96 bits of the lane's stream, the first of them
on ``otn_data[95]``. Replacement blocks enter the stream as whole blocks, so
client blocks always start on a 65-bit boundary of it. A stuff word is 96
zero bits and does not advance the stream. After a clk_otn reset every slot
carries a stuff word until the first frame pulse, so each lane's stream
starts with bit 64 of a block in the first data word after that pulse.

Register port
=============

Protocol
--------

The register file samples ``cfg_req``, ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` at each rising edge of clk_cfg.

1. You start an access by raising ``cfg_req`` with ``cfg_write`` (1 for a
   write), ``cfg_addr`` (a register index) and, for a write, ``cfg_wdata``.
   Hold ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` until you see
   ``cfg_ack``.
2. The port takes a request at an edge that samples ``cfg_req`` high, provided
   an edge has sampled it low since the last request was taken. After a
   clk_cfg reset it counts as having seen ``cfg_req`` low. A write and a read
   of a register held in clk_cfg are done at that edge. A read of a lane's
   status uses ``cfg_addr`` at every edge until its acknowledge, which is why
   the fields must be held.
3. ``cfg_ack`` is high for exactly one cycle per access. ``cfg_rdata`` holds
   the read value in that cycle and is 0 in every other cycle and for writes.
4. For writes, for reads of registers held in clk_cfg and for reads answered
   at once because the domain is in reset, the taking edge itself drives
   ``cfg_ack`` high, so it is high in the cycle after that edge.
5. For reads of a lane's status, ``cfg_ack`` is driven high by the edge that
   takes the reply, the reset answer or the timeout, at the latest the 64th
   edge after the taking edge (section Status reads).
6. Drop ``cfg_req`` after ``cfg_ack``. The next access is taken only after an
   edge has sampled ``cfg_req`` low. A request dropped before its
   acknowledge still completes and is still acknowledged, and its fields
   must still be held until then.
7. While the clk_cfg logic is in reset, ``cfg_ack`` and ``cfg_rdata`` are 0
   and no request is taken.

Register map
------------

``cfg_addr`` is a 16-bit register index. Lane n (0 to 3) has its registers at
base (n + 1) x 0x0100, so 0x0100, 0x0200, 0x0300 and 0x0400.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 12 48

   * - Address
     - Name
     - Access
     - Held in
     - Content
   * - 0x0000
     - ID
     - RO
     - clk_cfg
     - 0x4D415034
   * - 0x0001
     - PARAMS
     - RO
     - clk_cfg
     - [4:0] FIFO_ENTRIES of the build
   * - 0x0002
     - RESET_STATE
     - RO
     - clk_cfg
     - [0] clk_otn logic in reset, [4:1] clk_rx0 to clk_rx3 logic in reset
   * - 0x0003
     - ALARM
     - RW1C
     - clk_cfg
     - [3:0] receive status timeouts of lanes 0 to 3, [7:4] OTN status
       timeouts of lanes 0 to 3, [11:8] lock losses of lanes 0 to 3,
       [15:12] clk_rx lost of lanes 0 to 3
   * - base + 0x00
     - DEPTH
     - RW
     - clk_cfg
     - [7:0] depth in blocks
   * - base + 0x01
     - SLOTS
     - RW
     - clk_cfg
     - [13:0] P, slots per frame
   * - base + 0x02
     - CM_NOMINAL
     - RW
     - clk_cfg
     - [13:0] nominal data count
   * - base + 0x03
     - HF_LENGTH
     - RW
     - clk_cfg
     - [15:0] clk_rx cycles (aligned words) per hyperframe
   * - base + 0x10
     - RX_STATUS
     - RO
     - clk_rxN
     - lock, loss of signal, offset, lock losses, hyperframes
   * - base + 0x11
     - RX_ERRORS
     - RO
     - clk_rxN
     - code violations, disparity errors
   * - base + 0x12
     - RX_FIFO
     - RO
     - clk_rxN
     - dropped and written blocks
   * - base + 0x20
     - OTN_STATUS
     - RO
     - clk_otn
     - Cm, refill, clk_rx lost, effective depth
   * - base + 0x21
     - OTN_LATENCY
     - RO
     - clk_otn
     - stored content at the last pulse, slots in the last frame
   * - base + 0x22
     - OTN_EVENTS
     - RO
     - clk_otn
     - underruns, parity errors, slot mismatches, disturbed frames
   * - base + 0x23
     - OTN_RESIDUE
     - RO
     - clk_otn
     - residue count, full-FIFO events

Every other address reads 0. Writes to them, and to RO registers, are
ignored. Both are acknowledged. Unused bits read 0 and ignore writes. The
configuration registers read back the clk_cfg copy, without a handshake.
Every event counter is 8 or 16 bits wide and wraps.

Fields
------

Reset values are those after the reset of the domain that holds the field.

.. list-table::
   :header-rows: 1
   :widths: 18 10 36 36

   * - Register
     - Bits
     - Field
     - Reset value
   * - ID
     - 31:0
     - identifier
     - 0x4D415034
   * - PARAMS
     - 4:0
     - FIFO_ENTRIES
     - the build's value (16)
   * - RESET_STATE
     - 0
     - 1 while ``rst_otn_n``, synchronized into clk_cfg, is low
     - follows the pin
   * - RESET_STATE
     - 4:1
     - bit n + 1 is 1 while ``rst_rxN_n``, synchronized into clk_cfg, is
       low
     - follows the pins
   * - ALARM
     - 3:0
     - bit n set by a timeout of a receive status read of lane n, cleared
       by writing 1
     - 0
   * - ALARM
     - 7:4
     - bit 4 + n set by a timeout of an OTN status read of lane n, cleared by
       writing 1
     - 0
   * - ALARM
     - 11:8
     - bit 8 + n set by each lock loss that RX_STATUS[15:8] of lane n
       counts, cleared by writing 1
     - 0
   * - ALARM
     - 15:12
     - bit 12 + n set when the clk_otn side finds clk_rx of lane n lost
       (section Lane alarms), cleared by writing 1
     - 0
   * - DEPTH
     - 7:0
     - depth in blocks as written, used clamped to 8 .. 240
     - 100 (0x64)
   * - SLOTS
     - 13:0
     - P, used as 1 when written as 0
     - 1,281 (0x501)
   * - CM_NOMINAL
     - 13:0
     - data count after a disturbed frame and during refill
     - 1,269 (0x4F5)
   * - HF_LENGTH
     - 15:0
     - hyperframe length in aligned words
     - 32,768 (0x8000, 65,536 code groups)
   * - RX_STATUS
     - 1:0
     - lock state (0 HUNT, 1 VERIFY, 2 LOCK)
     - 0
   * - RX_STATUS
     - 2
     - loss of signal as registered
     - follows the pin
   * - RX_STATUS
     - 7:3
     - comma offset (0 to 19)
     - 0
   * - RX_STATUS
     - 15:8
     - lock losses
     - 0
   * - RX_STATUS
     - 23:16
     - hyperframes that start in LOCK after the check of their word 0,
       so the one that confirms lock and those whose K28.5 is missed while
       lock holds
     - 0
   * - RX_ERRORS
     - 15:0
     - code violations, counted on the words that the hyperframe counter
       counts (from the word that starts VERIFY, never in HUNT or while
       ``rxN_los`` is 1)
     - 0
   * - RX_ERRORS
     - 31:16
     - disparity errors, counted on the same words as code violations
     - 0
   * - RX_FIFO
     - 15:0
     - blocks dropped because the FIFO was full
     - 0
   * - RX_FIFO
     - 31:16
     - blocks written into the FIFO
     - 0
   * - OTN_STATUS
     - 13:0
     - Cm of the current frame
     - 1,269, the default nominal count
   * - OTN_STATUS
     - 14
     - 1 in REFILL
     - 1
   * - OTN_STATUS
     - 15
     - clk_rx of the lane lost
     - 0
   * - OTN_STATUS
     - 23:16
     - effective depth of the current frame
     - 100
   * - OTN_LATENCY
     - 15:0
     - stored content S at the last frame pulse, in bits
     - 0
   * - OTN_LATENCY
     - 29:16
     - slots the lane got in the last frame, saturating at 16,383 (at the
       first pulse after a clk_otn reset, the slots since the reset). [29:16]
       changes at the lane's frame strobe and [15:0] four clk_otn cycles
       later, so a read in between returns the new slot count with the S of
       the pulse before.
     - 0
   * - OTN_EVENTS
     - 7:0
     - underruns
     - 0
   * - OTN_EVENTS
     - 15:8
     - blocks read with a parity error
     - 0
   * - OTN_EVENTS
     - 23:16
     - frames whose slot count differed from P
     - 0
   * - OTN_EVENTS
     - 31:24
     - disturbed frames, with refill, a cause or a reset in them (the
       part-frame before the first pulse after a clk_otn reset counts as
       one)
     - 0
   * - OTN_RESIDUE
     - 9:0
     - R sent in the current frame's count word (0 in the first two
       frames after a clk_otn reset)
     - 0
   * - OTN_RESIDUE
     - 23:16
     - times the read side saw the FIFO become full
     - 0

The RX_FIFO counters belong to the FIFO's write end, which is held by either
``rst_rxN_n`` or ``rst_otn_n``, so both resets clear them. ``rst_cfg_n`` does
not. A block delivered while the write end is held, or after its release
before it has seen the read pointer at the base, is neither written nor
counted.

Program CM_NOMINAL to the whole part of the client's mean data count (1,269
at the nominal rates), and change DEPTH by at most 189 blocks in one write.
*Davangere-MAP specification*, section Depth range, gives the reasons.

With a steady client, OTN_LATENCY[15:0] stays within 65 bits (one block) of
65 x the effective depth at every pulse whose six frames before it were
clean, once the content has settled after a disturbance or a change of
depth. A disturbed frame is one with refill, a cause or a reset in it, and
OTN_EVENTS[31:24] counts them. The two frames after a disturbed frame run on
the nominal count, each on the one that the pulse before its own applied,
unless the FIFO filled after the frame's cause, in which case the drain
count follows. After
a cause or an underrun a lane's data slots carry replacement blocks until its
content reaches the refill level, the depth moved by 1.5 blocks for each word
by which the frame's count lies above or below the nominal count, within 8
to 244 blocks. The nominal count there, and at the pulse that ends a
disturbed frame, is the one that the pulse that starts the frame applied.
From the restart until the next cause the lane neither underruns nor drops
a block, at every depth, where CM_NOMINAL is the whole part of the client's
mean count, P - 1 is at least that mean, the frame's count lies within 157
words of CM_NOMINAL, and the grants spread the lane's P slots over the
frame, with no more grants than P in a frame, and run on from the cause to
the restart (*Davangere-MAP specification*, section Outages and refill). A frame that is disturbed, saw a full FIFO, got a slot
count other than P or was shorter than 33 cycles is not clean. After such a
frame the rate is taken as the nominal count's until a clean frame has been
measured, and then from the last frame alone until four clean frames have
passed, so the content is held less closely in that time. The count stays
within 64 words of CM_NOMINAL, except while it steps toward a new CM_NOMINAL
more than 64 words away and where P - 1 is lower. *Davangere-MAP specification*, section Data
count control, gives the law and the bound.

Configuration
=============

A write to a configuration register updates the clk_cfg copy and is
acknowledged. The register file then sends the whole configuration of that
domain as one bundle by a toggle handshake with held data. The clk_otn bundle
of a lane holds DEPTH, SLOTS and CM_NOMINAL, and the clk_rx bundle holds
HF_LENGTH. A bundle reaches its domain within 100 ns of the acknowledge while
the domain's clock runs and it is not in reset.

- The lane takes the clk_otn bundle at its frame strobe, two edges after a
  frame pulse, all three fields at once. A bundle that reaches the lane by
  then takes effect at that pulse. It is therefore in use from the first
  frame pulse that comes 100 ns or more after the acknowledge. A pulse within
  100 ns of the acknowledge may or may not apply it.
- HF_LENGTH takes effect at the next wrap of the hyperframe counter after it
  reaches the lane, and at once in HUNT.
- Writes to one domain that follow each other faster than the handshake are
  all acknowledged, and the domain receives the latest bundle. An
  intermediate bundle may be skipped.
- A write to a domain in reset, or whose clock is stopped, is stored and
  acknowledged, and its bundle is sent when the domain leaves reset or its
  clock runs again.
- When a domain leaves reset the register file sends it its whole
  configuration again.
- ``rst_cfg_n`` returns the lanes' own copies to the defaults at once, and
  after the release the register file holds the defaults and sends them to
  every domain again. You must program the lanes again.

Send rule
---------

The register file sends each domain's bundles by an exact rule, as it sends
status requests (section Status reads), and handles each domain of each lane
on its own.

- It sends a domain a bundle only after a write to that domain's registers,
  when the domain leaves reset as RESET_STATE shows it, and after the release
  of ``rst_cfg_n``. It never sends a bundle again unasked, and a write to one
  domain sends nothing to any other.
- It toggles the domain's request, with the held bundle, at the first clk_cfg
  edge after the taking edge. If the domain's previous bundle is still
  unacknowledged, it toggles instead at the first edge at which it sees that
  acknowledge through its two-stage synchronizer, with the configuration as
  it stands at that edge.
- The domain sees the toggle through a synchronizer of S stages (two in
  clk_rx, three in clk_otn), takes the bundle at its next edge and toggles
  its acknowledge one edge later.

At the nominal clocks (clk_cfg 10 ns, clk_rx 2.03 ns, clk_otn 0.92 ns) a
bundle is therefore acknowledged, as the register file sees it, within four
clk_cfg cycles of its toggle. A write that comes 100 ns or more after the
previous write to the same domain of the same lane, 100 ns or more after that
domain left reset and 100 ns or more after the release of ``rst_cfg_n``, finds
no bundle of that domain unacknowledged. Its bundle then reaches the domain
within one clk_cfg cycle and S + 2 cycles of the domain's clock after the
taking edge, one cycle more than the rule needs: 18.2 ns for the clk_rx bundle
and 14.6 ns for the clk_otn bundle. In HUNT, a K28.5 that enters ``rxN_data``
at that time or later starts a hyperframe of the new HF_LENGTH. A frame pulse
at that time or later applies the new clk_otn bundle.

Status reads
============

A read of a lane's status register is served by the domain that holds it.
The register file toggles the domain's request with the held 2-bit register
offset at the first edge after the taking edge, or later while an earlier
request is still outstanding (see below). The domain takes the offset in
the cycle in which it sees the toggle. In the next cycle it loads the
addressed 32-bit word into a held reply register and toggles its
acknowledge. The register file puts the reply on ``cfg_rdata`` and raises
``cfg_ack``. The reply is one snapshot of the word from that cycle.

- If RESET_STATE shows the domain in reset when the read is taken, the read is
  answered 0 at once, without a handshake and without ALARM.
- If the domain enters reset while the read waits for its reply, the read is
  answered 0 in the cycle in which the register file sees the reset, without
  ALARM.
- If the reply has not arrived by the 64th edge after the taking edge, that
  edge answers 0xFFFFFFFF and sets the domain's ALARM bit.
- A request that timed out stays outstanding and is never toggled again. A
  later read of that domain first waits for the outstanding acknowledge. If
  it arrives, the stale reply is dropped and the read makes its own request.
  The 64 edges count from the taking edge and cover both waits, so a stale
  acknowledge that arrives late leaves the new request less time.
- When the same edge sees the domain in reset, the reply and the timeout,
  the reset answer wins, and a reply wins over the timeout.

A read therefore never hangs the port. When a lane's clk_rx has stopped, each
read of its receive status takes 64 cycles and returns 0xFFFFFFFF with the
ALARM bit set, and its OTN status shows clk_rx lost.

Lane alarms
===========

ALARM[15:8] tells software that a lane went down without a read of each
lane's status through its handshake. Bit 8 + n is set by every lock loss of
lane n that RX_STATUS[15:8] counts. Bit 12 + n is set when lane n's clk_otn
side finds its clk_rx lost, which OTN_STATUS[15] shows. Each bit stays set
until software writes 1 to it or ``rst_cfg_n`` clears ALARM, so a set bit
means at least one event since the last clear. RX_STATUS[15:8] gives the
count of lock losses. A read returns ALARM[7:0] and ALARM[15:8] from the
same taking edge, and bits 31:16 read 0. ALARM[15:8] is part of release
1.1. Release 1.0 reads these bits as 0.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - ALARM bit
   * - RX_STATUS[15:8] of lane n counts at a clk_rxN edge
     - Bit 8 + n reads 1 in every read taken 61 ns or more after that edge
   * - clk_rx of lane n is found lost: OTN_STATUS[15] rises at a clk_otn
       edge, and the clock has given at least two edges since it was last
       found lost, or ``rst_otn_n`` came in between
     - Bit 12 + n reads 1 in every read taken 62 ns or more after that
       edge

The bounds hold with clk_cfg at 100 MHz, for any phase of the clocks and
with the crossing's wire delay. Two lock losses of one lane come at least
18 clk_rx cycles apart, and each sets its bit again, so a clear between them
never hides the second. Two findings of a lost clock come at least 32
clk_otn cycles apart, and each sets its bit, however short the outage. A
clock that gives a single edge between two stops makes no new finding,
because the clk_otn side sees it run only from the second edge.

Bit 12 + n reports a stopped clk_rx once. If ``rst_rxN_n`` is pulsed while
the clock stays stopped, OTN_STATUS[15] falls during the reset and rises
again after it, but the bit is not set again, because the clock has not run
in between. After ``rst_otn_n`` the clk_otn side starts afresh: a clock that
is still stopped 32 clk_otn cycles after the clk_otn logic runs again
(about 33 ns after the pin rises) is found lost again, and that sets bit
12 + n as a new event.

No reset sets a bit by itself, whether it comes alone or with others, at
any phase of the clocks, and with any clk_rx running or stopped. The new
finding after ``rst_otn_n`` above is the one event that can follow a reset.
``rst_rxN_n`` and ``rst_otn_n`` leave the bits as they are. ``rst_cfg_n``
clears them.

Events close to a reset can be missing from ALARM, as the table below
states. Every other event is reported.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - Events that may be missing from ALARM
   * - ``rst_cfg_n``
     - Lock losses and lost clocks of every lane from 50 ns before the pin
       falls until it rises. They are counted in RX_STATUS and shown in
       OTN_STATUS. The reset clears ALARM in this time anyway.
   * - ``rst_rxN_n``
     - Lock losses of lane N from 50 ns before the pin falls. The reset
       clears their count too. No loss can come during the reset or in the
       first hyperframe after it, because the lane hunts.
   * - ``rst_otn_n``
     - Lost clocks of every lane from 50 ns before the pin falls. The reset
       clears OTN_STATUS[15] too.

*Davangere-MAP specification*, section Lane alarms, shows the crossings and
the resets cycle by cycle.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - An SRAM read and write in one cycle
     - The read wins. The write waits in the FIFO, at most two cycles, and no
       block is lost.
   * - A register write while its domain is in reset
     - Stored and acknowledged. Sent and applied when the domain leaves
       reset.
   * - A status update during a read
     - The reply is one snapshot taken in the domain's cycle that sees the
       request. Counters may move afterwards.
   * - A configuration change in mid-frame
     - Applied at the next frame pulse after the bundle reaches the lane.
       HF_LENGTH is applied at the next hyperframe boundary.
   * - A bundle reaching the lane in the cycle of a frame pulse
     - The order is free. It is applied at that pulse or at the next.
   * - A grant in the cycle of ``otn_frame``
     - It is grant 0 of the new frame and carries lane 0's count word.
   * - More grants than P in a frame
     - Slots beyond P - 1 carry stuff words (``otn_valid`` = 1). One slot
       mismatch is counted at the closing pulse. The frame is not clean, so
       its arrivals stay out of the rate.
   * - Fewer grants than P in a frame
     - The frame ends short and the data words of the missing slots are not
       sent. One slot mismatch is counted at the closing pulse. The stored
       content rises by the words not sent, and the control removes it in
       the following frames. The frame is not clean, so its arrivals stay
       out of the rate, and the next computation takes the nominal count's
       arrivals instead.
   * - Grants stopped for about (256 + FIFO_ENTRIES - depth) x 8.14 ns or
       more (1.4 us at the default depth and 16 entries)
     - The buffer and then the FIFO fill, and the FIFO drops blocks
       (RX_FIFO[15:0]). The pulse that ends a frame with a full FIFO applies
       the drain count, and the content falls back to the depth without
       dropping more. For two frames after a late restart on a count E
       words above the nominal count, the content stands up to 1.5 x E
       blocks above the depth, and the stop that fills the FIFO is that much
       shorter (*Davangere-MAP specification*, section Outages and refill).
   * - Two accesses back to back
     - The second is taken only after an edge has sampled ``cfg_req`` low.
   * - A read of a domain while another read to it is outstanding
     - The new read waits for the outstanding acknowledge, then makes its own
       request. If its reply has not arrived by the 64th edge after the
       taking edge, it is answered 0xFFFFFFFF with ALARM.
   * - DEPTH written outside 8 .. 240
     - Clamped. DEPTH reads back the written value and OTN_STATUS shows the
       effective one from the pulse that applies it.
   * - SLOTS written as 0 or 1
     - 0 is used as 1. With P = 1 a frame holds only the count word and Cm
       is 0.
   * - Frame pulses less than 33 cycles apart
     - Each pulse starts a new frame, with count words, new slot numbers and
       the slot comparison. At 33 cycles or more the next Cm and R are the
       computed values. Closer than that, the lane keeps the current Cm and
       R, and the frame whose count was cut short is left out of R. A frame
       shorter than 33 cycles is never clean, so its arrivals stay out of
       the rate, and the next computation takes the nominal count's arrivals
       instead.
   * - A lane's count slot in the last four cycles before its next frame
       strobe
     - The count word can carry Cm and R of the next frame. That slot is then
       the lane's only one in its frame, so no data slot depends on it.
   * - ``otn_frame`` high in several cycles in a row
     - Each such cycle is a frame pulse.
   * - A lane event and a clearing write of the same bit of ALARM[15:8] in
       one clk_cfg cycle
     - The bit stays set, so no event is lost to a clear.
   * - Two lock losses of one lane close together
     - Each sets ALARM[8 + n] again, however close they come (18 clk_rx
       cycles at the 16-word minimum hyperframe), so a clear between them
       never hides the second.
   * - A timeout and a clearing write of the same ALARM bit
     - They cannot meet, because the port serves one access at a time. The
       timeout sets the bit at the end of its own read, and a clearing write
       is a later access.
   * - A configuration write while the domain's bundle is being resent
       after a reset
     - The domain receives the latest copy, in the resent bundle or in the
       next one.
   * - A grant while the lane has a cause or is refilling
     - Its data slots carry replacement blocks. The count word and the slot
       numbering are unchanged.

Resets at the ports
===================

Each reset pin must be held low for the minimum length of *Davangere-MAP
specification*, section Resets, which also says what each reset does inside.
A transfer sampled at the first edges after the pin falls may still be taken
until the reset takes effect.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Pin
     - While in reset
     - First transfer taken after the pin rises
   * - ``rst_otn_n``
     - ``otn_data``, ``otn_lane`` and ``otn_valid`` are 0. Grants and frame
       pulses are ignored. OTN status reads are answered 0 while RESET_STATE
       bit 0 is 1.
     - A grant or frame pulse sampled at the 4th clk_otn edge (5th if the
       first stage goes metastable). Grants are numbered from the release
       as if a frame had started there, so the first grant gives a word
       tagged lane 0. Until each lane's first frame pulse its words are
       stuff words (``otn_valid`` = 1), while the lane holds the blocks that
       arrive at its configured depth and drops the oldest beyond it. The
       first pulse is not compared with P, its frame runs on the nominal
       count, and its first data slot reads client blocks if the depth's
       blocks have arrived by then (*Davangere-MAP specification*, section
       Outages and refill).
   * - ``rst_rxN_n``
     - ``rxN_data`` and ``rxN_los`` are ignored and lane N delivers no
       block. Receive status reads of lane N are answered 0 while RESET_STATE
       bit N + 1 is 1. Lane N's data slots carry replacement blocks.
     - Input words are sampled at every edge, in reset too. The lock state
       runs from the 3rd clk_rxN edge (4th if metastable) and starts in
       HUNT. Its first comma search takes the words sampled two and three
       edges earlier. A comma found there only starts VERIFY. Its copy of
       HF_LENGTH returns to 32,768 until the register file's resend reaches
       it, so a K28.5 found before then starts a hyperframe of 32,768 words.
   * - ``rst_cfg_n``
     - ``cfg_ack`` and ``cfg_rdata`` are 0 and no request is taken. ALARM
       is cleared, and lane events in this time may be missing from
       ALARM[15:8] (section Lane alarms).
     - A request sampled at the 3rd clk_cfg edge (4th if metastable), with
       ``cfg_req`` counted as having been low.

The register file sees each pin through its own synchronizer into clk_cfg, so
RESET_STATE changes up to 40 ns after a pin changes. A read taken while
RESET_STATE still shows a domain in reset is answered 0, even if the domain
itself already runs.
