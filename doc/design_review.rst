===========================
Davangere-MAP design review
===========================

Before design work started, the first version of the specification was read
against the requirements, working concrete cases through it, and only faults
that a failing case could show were reported. Findings R1 to R11 came from that review. R12 to R16 were
found by a second reading of the same version. Every fix below is in the design and in *Davangere-MAP
specification*, and the last column names the testbench run or the flow or
sign-off step that covers it.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 28 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1. Gray pointers break at depths that are not a power of two.
     - With 12 entries the pointer counts modulo 24. The wrap from
       Gray(23) = 11100 to 00000 changes three bits, so clk_otn can capture
       01100, which decodes to 8, and the reader copies 8 stale entries with
       good parity into the buffer.
     - high
     - Only even depths from 4 to 16, a Gray range symmetric about
       2^(k-1) for depths that are not a power of two, and a check that
       fails elaboration on any other value.
     - FIFO depth test at every allowed depth with random clock ratios,
       checking that no word is lost or repeated.
   * - R2. A reset of one domain does not empty the FIFO.
     - ``rst_rx0_n`` alone returns the write pointer to 0 while the read
       pointer stays at R, so the reader sees (0 - R) mod 16 entries and
       delivers blocks a second time. ``rst_otn_n`` alone lets the writer
       run past a pointer that the reader no longer has.
     - high
     - Each end is held by its own reset or the other's synchronized reset,
       and both stay at the base until both synchronized pointers read it.
       The minimum reset length covers this flush.
     - reset_each (each reset alone at every pointer value in
       mid-traffic), reset_all.
   * - R3. An outage puts stuff in slots declared as data, and the next Cm
       is far too low.
     - A 10 us ``rst_rx0_n`` in mid-frame empties the buffer. The stuff
       words that follow shift the far end's 65-bit boundary by 31 bits for
       good. The next Cm, from a count of about 646 blocks, allows about 394
       words against 1,269 needed, so about 1,000 blocks overflow.
     - high
     - A data slot with no block takes the replacement block. After a
       disturbed frame Cm comes from the nominal count, with a bounded step
       per frame. The stream restarts on a block boundary.
     - outage (a 10 us reset and a loss of signal in mid-frame, with a
       demapper model that checks each frame's data words against its Cm).
   * - R4. Handshakes and configuration copies fall out of step when one
       side is reset.
     - After a write, request and acknowledge are both 1. ``rst_otn_n``
       alone clears the lane's acknowledge toggle, so a write during the
       reset is acknowledged but never made, and the lane later repeats the
       last transfer. Its copies of depth and P return to defaults while the
       register file still reads back the programmed values.
       ``rst_cfg_n`` alone does the reverse and pushes address 0 and data 0
       into a lane.
     - high
     - Both ends of every handshake are reset by both resets. Every domain's
       reset state is synchronized into clk_cfg, and an access to a domain in
       reset gets a defined answer. The whole configuration is sent again
       when a domain leaves reset.
     - reset_each (each reset alone at every phase of a handshake),
       registers (read-back of every register after each reset, and an
       access in the first cycle after each reset).
   * - R5. The reset ports had interface budgets that their crossing bound
       cannot meet.
     - ``rst_cfg_n`` stood under the 5 ns west budget, so its 0.9 ns
       maximum delay read about -4.1 ns, and the input delay made it a
       clocked port whose hold check stayed.
     - high
     - The six reset ports are asynchronous, with no input delay, and are
       bounded only from the pin to a synchronizer placed at the pin.
     - sign-off early run on the placed design, clean on the reset ports.
   * - R6. clk_otn skew goes over 80 ps with its own trunk and gated leaves.
     - Free branches of about 1,000 registers under a tap take 110 to 125 ps
       at SS and gated ones 70 to 85 ps. The end taps are about 60 um further
       from the root than the middle ones, which adds 35 to 45 ps. The sum is
       75 to 100 ps before OCV.
     - high
     - A trunk with equal delay to all four lane taps, and every gated net
       brought level with its tap's free leaves by buffer insertion after
       the tree is built.
     - clock-tree skew script, per tap at SS and FF, from the first
       clock-tree run.
   * - R7. Single blocks cannot all have the same latency, and a small depth
       reads unwritten addresses.
     - Slot spacing, two-block words, stuff slots and Cm rounding spread
       the latency of single blocks over several block periods in a frame.
       With a depth under about 8 blocks the second read of a two-block
       word reaches an address that has not been written, and the stale
       block passes parity.
     - medium
     - The held latency is the stored content sampled at each frame pulse,
       held at the depth. The spread of single blocks is derived and stated
       as a separate figure. The depth is clamped to at least 8 blocks.
     - workload (reports both figures per lane), min_depth (the smallest
       depth, with every block checked).
   * - R8. The throughput figure depended on where its window started.
     - Over 8,000 blocks the bound of 249.9 allows a shortfall of 3 blocks,
       while the stored content swings by 5 to 6, so a correct design could
       read 249.875.
     - medium
     - The window runs from one frame pulse to another, starts after the
       content has settled and holds at least 16,000 blocks per lane. Lost
       and repeated blocks are counted separately and must be zero.
     - workload (its FIGURE line and block counts).
   * - R9. Registers behind a clock gate were not reset.
     - ICGx1 passes edges only while ENA or SE is 1, and SE is 0 in a
       functional reset. A gate whose enable is itself reset closes at the
       first reset edge, and the registers behind it keep their power-on
       values.
     - medium
     - The ``clock_gate`` wrapper enables its clock while its domain's
       synchronized reset is asserted. The FIFO storage, which has no reset,
       gives its gates no reset term, because an open gate during a reset of
       the write end would overwrite entries that the read end can still pop.
     - four-state simulation from an all-unknown start, reset_all (resets
       from random start states).
   * - R10. One feed point per bump gives about 2.9% static drop.
     - About 30 mW on 18,400 um2 is 1.6 W/mm2 on average and 5.3 W/mm2 over
       each macro pair. One source point per bump at a 50 um pitch gave
       2.7% at that density, plus the block's own 0.2%.
     - medium
     - A bump map with a VDD and a VSS bump over each lane's macro pair and
       the rest on a regular pitch, each bump fed as several points on the
       M9 straps under its pad.
     - sign-off ir run with those sources, with the drop per net recorded.
   * - R11. The first outline gave 55% utilization, not 52%.
     - 7,000 um2 of cells, 3,000 of macros and about 150 of taps on
       270 x 68 um is 55.3%.
     - medium
     - The core area is (cells + taps + macros) / 0.52 from the first
       synthesis after the scan swap, with width 2 sqrt(A) and height
       sqrt(A) / 2, rounded to rows and sites. The first estimate is
       279.45 x 69.93 um.
     - floorplan check in CI, which reads the utilization.
   * - R12. After an outage the client blocks came back with replacement
       blocks between them.
     - Once blocks arrived again, each data word that found the buffer
       short took a replacement block, so the stream ran B0 R B1 B2 R B3.
       The far end lost the hyperframe, and the content restarted near zero
       instead of at the depth.
     - high
     - The lane stays in REFILL, sending only replacement blocks, until the
       stored content reaches the programmed depth. From then on it sends
       client blocks without a gap.
     - outage (the demapper model checks the block order after the restart
       and the content against the depth).
   * - R13. The sampled content could not always be held within one block.
     - Arrivals move the content in 65-bit steps and Cm in 96-bit steps, so
       a block due near the closing frame pulse can land on either side of
       it. For 30 of the 96 possible remainders the sampled content is then
       more than 65 bits from the depth.
     - medium
     - The fraction of the next block that has already arrived, timed in
       clk_otn cycles, is added to the sampled content and to the rate
       measurement, and the rate term is averaged over the last four clean
       frames. The remaining error is bounded by about 61 bits, inside one
       block. With the rate of the last frame alone the bound was 72 bits,
       and a sweep of client offsets found pulses beyond 65.
     - workload and ppm (the deviation at every pulse, checked against the
       bound, with the count beyond 65 bits).
   * - R14. A stopped recovered clock hung the register port and hid the
       loss of signal.
     - A status read of a lane whose clk_rx had stopped waited for a
       handshake that never completed, so every later access hung. The
       lane's loss of signal and its reset reached clk_otn only through the
       stopped clock.
     - high
     - A clk_cfg timeout of 64 cycles on every status handshake, answered
       with 0xFFFFFFFF and an ALARM bit. A clk_rx-lost detector in clk_otn.
       Every reset pin synchronized directly into clk_cfg and clk_otn.
     - stopped_clock.
   * - R15. The programmed depth had no upper limit.
     - A depth near 256 blocks leaves no room in the buffer for the rise of
       the content within a frame and the control error, so blocks are lost
       continuously.
     - medium
     - The effective depth is clamped to at most 240 blocks.
     - registers (clamping, read-back of the written value and the
       effective depth in OTN_STATUS).
   * - R16. It was not defined whether a grant in the frame-pulse cycle
       belongs to the new frame.
     - The lanes and the far end could number the slots of a frame one grant
       apart, which moves every count word to the wrong lane and slot.
     - medium
     - A grant in the cycle of the frame pulse is grant 0 of the new frame.
     - calendar (with and without a coincident grant), slots.

Release 1.1: lane alarms
========================

The plan of the release 1.1 change (ALARM[15:8], made as an ECO) was read
against the requirements and the released interface, specification and RTL,
and three faults were shown (E1 to E3). The changed interface and
specification were then read by a reader who had not written them, with the
requirements and those documents only, and eight more faults were shown (E4
to E11). Each fix is in *Davangere-MAP specification*, section Lane alarms,
and in *Davangere-MAP interface*, section Lane alarms.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 28 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1. A new clk_rx flip-flop on a gated leaf misses the event.
     - Near the receive front most clk_rx3 sinks are FIFO entries behind
       their clock gates, which open once in 64 cycles in LOCK and never in
       HUNT. A flip-flop on such a leaf catches the one-cycle event with a
       probability of 1/64, and equivalence fails on an enable that the RTL
       lacks.
     - high
     - The ECO clocks each new flip-flop from the nearest leaf that no clock
       gate controls, checked together with the leaf's slew.
     - The ECO's check of each clock connection, which fails on a gated
       leaf (make fault-eco-gated-leaf); equivalence of the ECO netlist;
       lock losses in the testbench on the ECO netlist (gate simulation).
   * - E2. ``rst_cfg_n`` loses counted losses, and with a stopped clk_rx it
       sets the bit.
     - A loss in the middle of a 200 ns ``rst_cfg_n`` is counted but never
       crosses. With clk_rx3 stopped and the far end holding an odd count, a
       clk_cfg end reset to 0 sees a change on release and sets ALARM[11].
     - medium
     - The clk_cfg end loads its reference from the synchronized far-end
       value at every edge, in reset too, and the window of events that may
       be missing is stated.
     - The bench's reset runs, each reset alone at every phase with each
       clk_rx running and stopped.
   * - E3. A clk_rx that stops in LOCK is never reported.
     - The SerDes stops clk_rx2 without raising ``rx2_los``. The front
       stays in LOCK, so no loss is counted, while the clk_otn side finds
       the clock lost after 32 cycles. ALARM stays 0.
     - medium
     - ALARM[15:12] is set when the clk_otn side finds clk_rx lost.
     - The bench's stopped clock in LOCK with ``rx_los`` low.
   * - E4. A short clk_rx outage was lost.
     - The first form crossed the held lost level into clk_cfg as a level.
       A clock that returns just after the 32-cycle finding leaves the level
       high for one to three clk_otn cycles, which no clk_cfg edge samples,
       while the lane refills.
     - high
     - The clk_otn side flips a toggle at each finding, and the toggle
       crosses through three stages like the lock-loss toggle.
     - The bench's short outage just longer than the detection time.
   * - E5. The reset list put the synchronizer stages in reset.
     - Stages reset by ``rst_cfg_n`` read 0 on release while a stopped far
       end holds 1, so ``rst_cfg_n`` alone set bits 8 and 12.
     - medium
     - The stages and references have no reset, as every synchronizer of
       the block. The specification says so.
     - The bench's ``rst_cfg_n`` with a stopped clk_rx.
   * - E6. ``rst_cfg_n`` set bit 8 + n when clk_rxN stopped or started
       during the pulse.
     - The first form reset the lock-loss toggle by ``rst_cfg_n`` as clk_rx
       saw it. A clock that stops after taking the low pin, or starts late
       in the pulse, resets the toggle after the clk_cfg end runs again.
     - medium
     - ``rst_cfg_n`` moves no toggle. Each toggle is reset by its own
       domain's reset only, and the clk_cfg end takes no event while it
       sees that reset.
     - The bench's reset runs with a clock stopped before, during and
       after the reset.
   * - E7. ALARM[8 + n] stayed unknown in a four-state simulation when
       clk_rxN did not run during the reset.
     - The toggle, reset only from clk_rx by ``rst_cfg_n``, stayed unknown,
       and so did its stages, its reference and the bit.
     - low
     - The toggle is reset by the lane's own reset, which the minimum reset
       length holds while its clock runs. The four-state simulation runs
       every clock during the resets.
     - The four-state simulation of the ECO netlist.
   * - E8. The documents gave opposite outcomes for a lost clock after
       ``rst_rxN_n``.
     - The field table said bit 12 + n follows every rise of OTN_STATUS[15],
       and the text said a lane reset with the clock still stopped does not
       set it again.
     - low
     - The field table and the event table now define the finding by the
       held level, as the text does.
     - The bench's ``rst_rxN_n`` with a stopped clock.
   * - E9. The edge counts of the bound failed with wire delay.
     - A clk_cfg edge within the 0.9 ns crossing delay samples the old
       value cleanly, so the bit came one edge later than the interface
       stated without any metastability.
     - low
     - The bounds are given in ns from the far-end edge, with the crossing
       delay and a metastable stage included (61 and 62 ns).
     - The bench's bound checks in mid-traffic.
   * - E10. Two sections disagreed on the ``rst_cfg_n`` window.
     - One said events up to 10 ns after the rise are not reported, the
       other that they may be missing, and some are reported.
     - low
     - One table of windows in the interface, derived in the specification.
     - The bench's reset runs.
   * - E11. ``cfg_rdata[15:8]`` no longer came straight from a flip-flop.
     - The first form ORed a reply register into the port, against the
       interface's rule for every output.
     - low
     - ALARM[15:8] is read through the register file's read data register,
       whose D logic the ECO replaces for bits 15:8.
     - Equivalence and the rtl check of the ECO netlist, the registers run.

The same reading noted that software cannot tell release 1.1 from release
1.0 by a register. No field was added, because the change request keeps the
register map apart from ALARM. The integration notes give the release of
each build.

Release 1.2: power recovery
===========================

The plan of release 1.2 (clock gates for the macros and the wide clk_otn
registers, the same function cycle for cycle) was read against the
requirements, the released RTL of the lane buffer, mapper, gearbox and
calendar, the macro's models and Liberty, and the constraints, and four faults
and one risk were shown (P1 to P5). The changed specification and interface
were then read by a reader who had not written them, with the requirements,
those documents and the run record *Power of release 1.1* only, and eleven
more findings were shown (R1 to R11). The fixes are in *Davangere-MAP
specification*, section Power, unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 28 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1. A read block register gated by ``sram_read`` keeps the last
       client block.
     - ``block`` loads the replacement block in every cycle without a read.
       Gated by ``sram_read`` alone, every data slot of an outage or refill
       repeats the last block read, and ``parity_error`` stays high after one
       bad read, so the mapper counts an error in every cycle.
     - high
     - A register whose idle next state is a constant is gated by its load
       condition or that condition one cycle late (``sram_read | read_last``
       for the read register).
     - The locked testbench's outage, reset and error runs on the gated RTL;
       the clock-gate assertions in every cycle of every run.
   * - P2. A gated gearbox word register sends the last data word in a stuff
       slot.
     - ``word`` loads zero in every cycle without a word. Gated by the emit
       terms alone, the 10 or 11 stuff slots of a frame carry the previous
       data word with ``otn_valid`` high.
     - medium
     - The rule of P1: the gearbox gate also opens in the cycle after each
       word (``emit_last``).
     - The workload run's comparison of every port word; the clock-gate
       assertions.
   * - P3. Holding the south port register at its D input changes the port.
     - The port registers load zero in every cycle without a tagged grant.
       Holding them at their D input would show the last word in 69% of
       cycles and repeat words with ``otn_valid``.
     - medium
     - No port register is held at its D input. The port registers are
       clock-gated by the rule of P1 (tag valid or ``otn_valid``).
     - The locked testbench's calendar and slot runs, which compare every
       port cycle; the clock-gate assertions.
   * - P4. Gated clk_otn configuration copies miss the ``rst_cfg_n`` reset.
     - ``rst_cfg_n`` alone returns the copies to their defaults while
       ``rst_otn_n`` is released and no handshake loads. With the gate shut, a
       frame pulse inside that reset applies the programmed values.
     - medium
     - Each gate opens on every reset of the registers behind it: the
       configuration gates on ``rst_cfg_n`` as seen in their clock too.
     - The locked testbench's reset runs (``rst_cfg_n`` alone across a frame
       pulse in mid-traffic); the four-state simulation.
   * - P5. The macro gate may not drive the macro clock pin inside the slew
       limit and the offset.
     - ICGx1 reaches 80 ps of slew at about 6.6 fF and the pin is 25 fF. A
       gate behind its own buffer brought the pin 25 ps later than its
       -60 ps offset even from the lane's tap.
     - risk
     - A strong gate (ICGx8DC, sized by the tree step) beside the macro's
       pin, hung on a tap of its lane's trunk branch that feeds the two
       SRAM gates alone, so that the tree above the gate realizes the offset
       (*Davangere-MAP specification*, section Trees).
     - The clock-tree check with its offset table (within 15 ps of the
       schedule at SS and FF) and the clock-slew check in both modes.
   * - R1. Nothing in the project showed release 1.2 equal to release 1.1
       cycle for cycle.
     - The locked testbench checks the interface's bounds, not equality.
       A ``slot_last`` reset to 0, mutant 14 (a configuration copy loaded one
       edge late) and mutant 106 (``fraction_start`` loaded at every opening
       of its gate) pass all its runs.
     - high
     - An assertion bench beside the locked testbench checks every gated
       register in every cycle of every run, and the synthesized netlist is
       proved against release 1.1's RTL where the equivalence checker can.
     - The clock-gate assertion bench, which also catches mutants 14 and
       106 made in every lane or receiver. ``make equiv-release-units``
       proves each changed unit, synthesized alone, equal to release 1.1's
       unit from its reset (SRAM gates wired through) and to the current
       RTL, and fails on a gearbox without its gate's late term and on
       mutants 14 and 106; continuous
       integration runs it. The SRAM gates, which it wires through, rest on
       the k-induction proof of the lane buffer's read timing (``make
       check-macro-read``). ``make equiv-release``, on the whole netlist,
       ends without an answer. What neither shows is listed in
       *Davangere-MAP specification*, section Checks of release 1.2, and in
       the README.
   * - R2. The interface promised timing and power that no run had shown.
     - The ports' timing, the power and every layout check of release 1.2
       rested on no run when the documents were read.
     - medium
     - The interface states them as requirements of the release, which its
       sign-off shows; the integration notes give release 1.2's figures with
       their run.
     - The sign-off of the release 1.2 layout and the project's own checks
       on it (run record *Release 1.2 layout*).
   * - R3. The macro gates conflicted with the tree rules that build the SRAM
       offset.
     - If the gate-to-pin net were levelled like other gated nets, the offset
       would be lost and hold into the SRAM inputs at FF would fail by 12.5
       to 20.4 ps.
     - medium
     - The tree step takes each SRAM gate's clock input off the tree, leaves
       the gate-to-pin net out of the levelling and realizes the offset by the
       gate's net and size; the offset table names the gate as the pin's
       driver and derates it for the zero-offset case.
     - The clock-tree check's offset table on the release 1.2 layout.
   * - R4. With ``test_mode`` at their test enable, scan could not test any
       new gate's enable.
     - A defect holding an enable low freezes the registers behind the gate,
       and every capture still passes because the gate is open in capture.
     - medium
     - The new gates take ``scan_en`` at their test enable: open in shift,
       on their enables in capture.
     - The scan-shift simulation through every chain on the stitched and
       final netlists, and the scan capture check on the final netlist
       (``make check-scan-capture``): every flip-flop behind a gate captures
       as the gate's enable says, and an enable forced low changes captured
       bits behind each of the 30 gates on ``scan_en`` in eight random loads.
       The eight SRAM gates are not judged by it.
   * - R5. The clk_rx configuration gate had no stated place in the clk_rx
       tree.
     - A gate left on the tree builder's tree comes out about 55 ps late and
       took clk_rx skew to 67 to 78 ps in an earlier layout.
     - medium
     - Every clk_rx gate hangs below the port's gate buffer, which drives two
       or three buffers that split the gates from west to east when one
       would pass the slew aim, and the branches are levelled.
     - The clock-tree check's clk_rx skew and the clock-slew check.
   * - R6. Path 1 runs between gated and free clock branches.
     - The decision registers move behind the slot gate while the read
       pointer and SRAM address register stay on free leaves, so skew between
       the branches eats the path's slack.
     - risk
     - The tree step levels each gated branch with the free leaves of its
       tap; the slack is read at the tree step and in sign-off.
     - The sign-off's setup at SS with OCV; the hold-buffer check.
   * - R7. Gating the south port registers puts the port budgets at risk.
     - The port registers must stay near the mean clk_otn arrival, and two
       gated branches may not.
     - risk
     - The two port gates are levelled with the shared tap's free leaves.
     - The sign-off's port timing at SS and FF.
   * - R8. The reset values of the constant-idle registers and of the late
       flip-flops were not given.
     - After a reset the gate closes, and a register whose reset value
       differed from its idle constant would keep it.
     - low
     - The gate table gives each reset value; each equals the idle constant,
       and ``slot_last`` resets to 1 so that the slot gate opens after a
       reset.
     - The clock-gate assertions in the first cycles after each reset
       (``reset_each``, ``reset_all``).
   * - R9. The argument for ``slot_last`` seemed to leave out ``cause``.
     - If the accumulator loaded on a one-cycle cause, its prepared next
       values would be stale at the next data-slot decision.
     - low
     - Only ``refill`` loads on ``cause``, and ``cause`` is a term of the slot
       gate's enable; the accumulator loads only at the frame pulse and in
       numbered slots.
     - The clock-gate assertions on the slot gate in the outage runs.
   * - R10. The power claim was not derived for the gates specified, and most
       of the saving rests on the macro model.
     - The run record priced 121 gates; release 1.2 has 38, and 18.2 mW of
       the saving comes from the kit's SRAM Liberty view.
     - low
     - The power of the release 1.2 layout is measured by the sign-off and
       split by part; the macro share is marked as a model figure.
     - The sign-off's power check on the release 1.2 layout, split with
       ``make power-parts``.
   * - R11. "Every output equals release 1.1 in every cycle" cannot hold
       across builds at the clock-domain crossings.
     - Where a synchronizer sees a change depends on wire delay and
       metastability, so two layouts can differ by a cycle at a crossing.
     - low
     - The interface limits the statement to RTL simulation; in the built
       block every bound of the interface holds as before.
     - The assertion bench in RTL simulation; the gate-level runs of the
       sign-off on the release 1.2 netlists.

Release 2.0: compact derivative
===============================

The plan of release 2.0 (release 1.2's function in an outline sized at 65%
utilization, with spare-cell islands) was read against the requirements, the
flow's scripts, the project's own checks and the sign-off's checks, and five
faults were shown (D1 to D5). The fixes are in *Davangere-MAP
specification*, section Release 2.0: compact derivative.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 28 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1. The flow's placement density and the own checks' bounds reject
       the 65% outline.
     - At 65% the rows outside the macros hold about 60% of cells before
       the clock tree and 68% after it. Global placement ran at a density
       of 0.60, and the placed-design check failed any utilization over 62%
       and any sizing but 52% within 0.5 points.
     - high
     - The outline is tried first with the netlist and the spares at 65%,
       at a placement density of 0.70; the placed-design and utilization
       checks take the target of 65% from the floorplan and a ceiling of
       70%, the placer's density. The goal of 18,100 um2 stays.
     - The trial placement and global route (run record *Derivative outline
       trial*: no overflow, setup +79.3 ps at SS); ``make check-placed``
       and ``make check-utilization`` with their bad inputs.
   * - D2. Spare flip-flops and clock gates with tied clock pins are
       unclocked registers.
     - About 100 register clock pins without a clock fail the sign-off's
       constraints check, and their data and enable pins are unconstrained
       endpoints that the flow's design check fails at global placement.
     - high
     - Every spare flip-flop and clock gate takes its domain's clock, and
       the tree builder hangs it on the nearest leaf of the domain's free
       tree; data, enable and scan inputs are tied.
     - The flow's design check at global placement (it failed on 76
       unclocked spare clock pins until the spare stage connected them);
       the sign-off's constraints and clocks groups; the clock-tree and
       clock-slew checks, which count the spares.
   * - D3. The scan capture check fails on the first spare clock gate.
     - It takes every clock gate, and a spare gate has a tied test enable
       and an open output.
     - medium
     - The scan capture and placed-design checks count the spares apart,
       check their tie-offs and clocks, and fail on a spare that is used or
       untied.
     - ``make check-scan-capture`` and ``make check-placed`` on the
       derivative, each with a bad input of a spare with a floating input
       and of a spare wired into the logic.
   * - D4. Spare flip-flops with asynchronous reset cannot be used under the
       project's ECO rule.
     - The kit's asynchronous-reset flip-flop has no scan input, so a fix
       using it would add a register that no chain reaches, and the
       placed-design check counts only scan flip-flops.
     - medium
     - The spares are the design's own scan flip-flop (SDFHx1) with scan
       enable and scan input tied, placed so that a fix can link them into
       their column's chain.
     - The placed-design check's count of spare scan flip-flops by island.
   * - D5. ``spare_*`` in ``except`` with ``base_layers`` kept fails a true
       metal-only change.
     - ``base_layers`` compares masters and places, which a metal-only use
       of spares does not change, so the exception matches nothing and the
       frozen check fails on it.
     - medium
     - A metal-only change keeps ``base_layers`` with no exception;
       ``spare_*`` goes into ``except`` only beside a kept item that the
       rewiring changes, such as ``netlist``.
     - Section Spare cells states the rule. No metal-only change has been
       made yet, so the frozen check of one has not run.

The changed specification, integration notes, run record *Derivative outline
trial* and the generated tables were then read by a reader who had not
written them, with the requirements and those documents only, and ten more
findings were shown (R1 to R10). Each is fixed in the documents or listed as
open in the README with its reason.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 28 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1. The register file column is placed above the placer's target
       density.
     - The column is sized from its 341.9 um2 of cells after the scan swap
       at 65%, without its three spare islands (6.3 um2), its taps and its
       repair cells. In the trial it holds 375.0 um2 on 527.7 um2 of rows,
       71.1%, above the target density of 0.70.
     - medium
     - Open for the next layout: size the column from its cells, spares
       and taps, and bound each region's density in the placed-design
       check, not only the core's. The column's paths run on clk_cfg with
       over 300 ps to spare, and it routed without overflow, so release 2.0
       keeps it.
     - The trial's density table; the sign-off's timing and routing of the
       release 2.0 layout. Listed in the README.
   * - R2. The own checks reject every fix that uses a spare.
     - A metal-only fix that wires ``spare_lane2_south3_nand1`` into the
       logic fails the placed-design and scan capture checks, which fail on
       a used spare by design (D3).
     - high
     - Fixed: both checks take the list of used spares (``USED_SPARES``,
       empty for the base release) and judge the listed ones as design
       cells. A listed flip-flop must be on its domain's chain in its lane,
       and a listed clock gate must take ``scan_en`` and pass the capture
       simulation. The checks still fail on a used spare that is not
       listed, and also on a name outside the spare plan and on a listed
       spare left unused. Section Spare cells says what is and is not
       checked.
     - The new bad cases of ``make check-placed-faults`` and ``make
       fault-scan-capture``, and ``make check-placed-used-spare`` and
       ``make check-scan-capture-used-spare``, which pass a sample fix with
       its spares listed and fail it without. No real fix has used a spare
       yet.
   * - R3. The rule for using a spare was ambiguous for scan, and the
       written ECO flow would break ``base_layers``.
     - A lane column holds chain N (clk_rxN) and chain 4+N (clk_otn), so
       "its column's chain" can mix domains. A used spare gate's test enable
       left tied stops shift behind it. The repair step of the ECO flow
       resizes and moves cells, which ``base_layers`` forbids.
     - medium
     - Section Spare cells: a used flip-flop joins the chain of its own
       clock domain in that lane, a used gate's test enable goes to
       ``scan_en``, and a metal-only fix routes without the repair step.
     - The own checks enforce the rule on listed spares: the placed-design
       cases ``check_placed_used_flop_wrong_chain`` and
       ``check_placed_used_flop_unchained`` and the scan capture case
       ``used_gate_test_enable_tied`` fail on it. No metal-only fix has been
       made yet, so the routing of one without the repair step has not run
       (README, Open).
   * - R4. The integration notes presented release 2.0 as ready.
     - The DRC row covered 42 of 208 windows, a marker was left in the
       file, no release commit was named, and the hold-buffer share and the
       clk_otn skew beyond offsets were missing.
     - medium
     - The notes say what is signed off and give the missing figures; the
       README's Status gives the release's state.
     - The README and the integration notes.
   * - R5. Two bumps of release 2.0 are closer than the others.
     - The register file's lower VDD pad and lane 0's lower VSS pad are
       16.0 um apart centre to centre, where 16 um pads touch; every other
       pair is 18 um or more apart. (The reading measured from the straps
       under the pads; the generator's pad centres were 17.3 um apart, a gap
       of 1.3 um.)
     - risk
     - The bump map generator keeps at least 2 um between every two pads and
       stops on a closer pair. It places the register file's pads 18 um west
       of lane 0's, at x = 9.469 um. They cover the same straps as before, so
       the feed points and the sign-off's drop figures are unchanged.
     - ``make fault-bump-map`` (a south band pitch of 17 um, which the
       generator must refuse); the bump map rebuilt by the floorplan stage
       equals the committed one (the sign-off's rebuilt check).
   * - R6. The density figures behind the 70% ceiling disagreed, and D2
       miscounted the clock pins.
     - D1 said 60% before the tree; the trial measured 65.6% of the rows
       after detailed placement. D2 said about 100 pins; the spares have
       114 (76 flip-flops and 38 gates).
     - low
     - The ceiling bounds the placed utilization that ``make check-placed``
       prints (cells, taps and macros over the core); D1 and D2 keep the
       plan's estimates, and the trial's measured figures stand in its run
       record.
     - ``make check-placed``; the run record.
   * - R7. The trial record's claims went beyond its figures.
     - It reported a hotspot at 115% beside "no overflow", a core row that
       double-counts nothing only because the shared region lies in the
       lane 1 and 2 south bands, and compared ideal-clock slack with a
       routed one.
     - low
     - The record states what each figure measures.
     - The run record *Derivative outline trial*.
   * - R8. "Cycle for cycle as in release 1.2" lacked its condition.
     - Two layouts can differ by a cycle at a clock-domain crossing.
     - low
     - The statement holds in RTL simulation; in the built block every
       bound of the interface holds.
     - Section Release 2.0: compact derivative.
   * - R9. Release 1.2's test patterns cannot be reused.
     - The chains are stitched by placement, so their order differs.
     - low
     - The integration notes say to generate patterns from release 2.0's
       netlist and chain list.
     - The integration notes, section Scan.
   * - R10. The utilization checks read their target from the floorplan
       that they check.
     - An edited ``FLOORPLAN_UTILIZATION`` moves the outline and the check
       together.
     - risk
     - The utilization check and the placed-design check take the
       specification's 65% and 70% from constants of their own, no longer
       from ``FLOORPLAN_UTILIZATION`` and ``PLACEMENT_DENSITY``. The
       placed-design check also fails when the floorplan was sized at
       another target. The die area goal of 18,100 um2 bounds the outline
       from above as before.
     - ``make fault-utilization`` builds a floorplan of the same netlist at
       0.70, which the utilization check fails at 70.13%; the placed-design
       case ``check_placed_sizing_at_70`` fails on a floorplan sized for
       70%.

Release 2.1: control law and start-up repairs
=============================================

Release 2.1 mends four faults of release 2.0's RTL that were seen at the
ports (L1 to L4) and lays the block out again in release 2.0's outline. The
changed control law is part of the plan, so the mended *Davangere-MAP
specification* and *Davangere-MAP interface* and the mended RTL were then
read against the requirements by a reader who had not written them, working
concrete cases in a simulation of the RTL, and ten more findings were shown
(V1 to V10).

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 28 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1. A lane whose buffer has filled stays at the top and keeps
       dropping blocks.
     - Nominal frame at DEPTH 100, grants held low for 3,300 cycles: the
       frames after the stop all see the FIFO full, so each is disturbed and
       the next runs on the nominal count, which never lowers the content.
       S stayed near 17,500 bits against 6,500, and more blocks were dropped
       3 to 14 frames later; with 1,205-cycle frames the state was
       permanent.
     - high
     - A full FIFO no longer disturbs a frame. Only a clean frame (not
       disturbed, no full FIFO, P slots, 33 cycles or more) enters W, and
       after one that is not clean W is the nominal count's arrivals. The
       pulse after a frame with a full FIFO applies the drain count, and the
       count stays within 64 words of the nominal count so that it can come
       back to the client's rate in one step (section Control law).
     - The grant_stop run (nominal and 1,205-cycle frames); the model's
       control-law tests; the gating bench's cases on the full mark, the
       nominal W and the drain count.
   * - L2. One short frame drops the count for three frames and overflows
       the buffer.
     - A pulse 2 to 32 cycles after the one before, or a frame of 3,060 to
       7,257 cycles: its few arrivals entered W as a clean frame, the count
       fell by 64 words three times and 87 to 677 blocks were dropped.
     - high
     - A frame with a slot count other than P or shorter than 33 cycles is
       not clean, so its arrivals stay out of W.
     - The close_pulse run (close pulse, short frame and 2,600-cycle
       frames); the model's control-law tests.
   * - L3. After ``rst_otn_n`` a lane fills its buffer before its first
       pulse.
     - DEPTH 64 with the first pulse 1.5 to 15 us after the release: S was
       11,830 bits against 4,160 at the pulse, or the buffer and FIFO filled
       and 237 to 1,549 blocks were dropped at the FIFO.
     - high
     - Until its first pulse the lane holds its content at the configured
       depth by dropping the oldest buffered block (section Outages and
       refill).
     - The otn_reset_start run; otn_release's restart checks; the model's
       hold tests.
   * - L4. The first comma after ``rst_rxN_n`` is checked at a disparity
       left from a word taken in reset.
     - A K28.5 sent as 10'h283 where the first search finds it was not
       counted as a disparity error on some lanes, and 10'h17C was.
     - medium
     - The running disparity is held negative at the first edge out of
       reset as well. No other register of the receive front leaves reset
       ahead of its data: the error and event flags of that edge are not
       counted.
     - The rx_reset_comma run.
   * - V1. The drain count was applied after a flush.
     - DEPTH 8, a grant stop fills the FIFO, then a 100 ns LOS in the same
       frame: the lane refilled to its depth, the pulse still applied the
       drain count, and the next frame underran twice.
     - medium
     - A cause clears the full mark, since the buffer then refills only to
       the depth.
     - grant_stop's part with a LOS after a full FIFO, which failed on the
       RTL before the fix; a model test; the gating bench's checker of
       ``full_seen``.
   * - V2. The new bound logic adds a long path into ``bounded``.
     - A stand-in synthesis of the mapper alone with Yosys and ABC, timed
       with an ideal clock at SS, left the path 136 ps short of 916 ps.
     - risk
     - None needed: the project's synthesis and layout met setup at every
       corner, +90.3 ps at SS in functional mode (sign-off of the release
       2.1 layout).
     - The sign-off's slack check.
   * - V3. "The first data slot reads client blocks" was stated without its
       condition.
     - DEPTH 240 with the first pulse 1.5 us after the release, a LOS ending
       just before the pulse, or a DEPTH write shortly before it: the lane
       is still below the depth at the first data slot.
     - medium
     - The documents state the condition: the first pulse at least depth x
       8.14 ns and about 0.1 us after the release, with no cause and no
       DEPTH change, else REFILL goes on as after an outage.
     - Section Outages and refill; interface, Resets at the ports.
   * - V4. The integration notes and the specification still gave release
       2.0's RTL as the current one.
     - Release 2.0 fails the mended interface's rules (L1 to L4).
     - medium
     - The mended RTL is release 2.1, and the documents tie release 2.0's
       statements to its commit.
     - The README, the integration notes and section Release 2.1.
   * - V5. Falls of the depth settle far slower than three pulses.
     - DEPTH 240 to 51 took 14 pulses at the nominal frame, where P - 1
       allows about 16 blocks a frame.
     - low
     - Section Depth range gives the settling time of a fall from the
       highest count.
     - Section Depth range.
   * - V6. "Grants stopped for about 2 us" overstated the stop that fills
       the buffer.
     - At DEPTH 240 a stop of 260 cycles filled the FIFO.
     - low
     - The documents give (272 - depth) block periods.
     - Sections Clock-crossing FIFO and Depth range; interface, Where
       requests meet.
   * - V7. "The count stays within 64 words of CM_NOMINAL" had exceptions.
     - A change of CM_NOMINAL by more than 128 words, and P - 1 below the
       nominal count's range.
     - low
     - The exceptions are stated, and the drain count is said to use the
       nominal count of the pulse before.
     - Sections Control law and Depth range; interface, OTN registers.
   * - V8. OTN_STATUS showed the drain count above P - 1 for one cycle.
     - At the nominal frame it read 1,333 with P - 1 = 1,280 for the cycle
       after the pulse.
     - low
     - The drain count is clamped to P - 1 like a computed count.
     - The gating bench's check of ``cm_active`` after every edge.
   * - V9. The first comma after a lane reset is checked at negative
       disparity only if the first search finds it.
     - A comma that a later search finds is checked against the disparity
       of the groups decoded while hunting, and RX_ERRORS[31:16] counted 1
       in some resets of a clean client.
     - low
     - Interface, Decoding, states the rule; the behaviour is release 2.0's.
     - Interface, Decoding.
   * - V10. A cause while the count is raised after a grant stop costs an
       underrun.
     - 1,205-cycle frames at DEPTH 40: a LOS while the lane drains at 155
       words, and the pulse after the LOS's frame still applies the count
       computed before it, so the next frame underruns once.
     - risk
     - Mended in release 2.2 (finding L5 below): the pulse after a
       disturbed frame applies the nominal count, and REFILL ends at the
       refill level.
     - The refill_level run (release 2.2).

Release 2.2: refill after a raised count
========================================

Release 2.2 mends one more fault of the control law (L5) and lays the block
out again in the same outline. The mended *Davangere-MAP specification* and
RTL were then read against the specification's own requirements by a reader
who had not written them, working concrete cases in simulations of the RTL
and in the reference model, and eight more findings were shown (W1 to W8).
R11 records what the mend costs in the frozen outline.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 28 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L5. A cause while the count is raised leaves the lane short after
       its refill.
     - Nominal frame, DEPTH 100 lowered to 8 (Cm 1,280), or DEPTH 8 after a
       3,300-cycle grant stop (the drain count, 1,280), and a 100 ns loss of
       signal on lanes 0 and 2 three frames later: each lane refilled to 8
       blocks and counted 3 or 4 underruns, because the rest of the frame
       ran on 1,280 and the pulse that ended it applied 1,280 again, the
       count computed before the loss.
     - high
     - A pulse that ends a disturbed frame applies the nominal count,
       clamped to P - 1, and REFILL ends at the refill level, min(depth + E
       + ceil(E / 2), 256) with E = Cm - nominal of the frame (sections
       Control law and Outages and refill).
     - The refill_level run, which fails on release 2.1's mapper; the
       model's tests in ``tests/model/test_restart.py``; the gating bench's
       cases on the refill level and the count after a disturbed frame.
   * - W1. A disturbed frame kept the drain count from a FIFO that filled
       after the cause.
     - Nominal frame at DEPTH 8, grants held low for 5,200 cycles and a
       100 ns loss of signal 300 cycles into the stop: the lane refilled
       while the grants were stopped, the FIFO filled again, and the pulse
       applied the nominal count, so the FIFO dropped one or two blocks per
       lane after the restart.
     - high
     - The drain count comes before the nominal count after a disturbed
       frame, also at a close pulse; the refill level covers its excess.
     - The grant_stop run's part with the loss inside the stop; the model
       test of a full FIFO after a cause.
   * - W2. The two frames after a disturbed frame need not run on the
       nominal count.
     - In the case of W1 the second frame carries the drain count.
     - low
     - The documents state the exception.
     - Specification, Outages and refill; interface, section Fields.
   * - W3. Statements on the drain count were stale.
     - The interface and section Depth range said the drain count follows
       every frame with a full FIFO, which the first reading of L5's mend
       broke for disturbed frames.
     - low
     - W1's fix makes them true again.
     - As W1.
   * - W4. The content can stand above the depth for two frames after a
       refill.
     - DEPTH 239 on the drain count and a loss late in a frame: S at the
       next three pulses was 256.3 to 256.7 blocks, 17.7 above the depth,
       which leaves about 15 blocks before the FIFO fills instead of 33.
     - risk
     - Release 2.3 holds the level at 244 blocks, so the content stays
       below 255.4 blocks after a refill (finding L6). At DEPTH 239 on the
       drain count the level is 244, so a grant stop that fills the FIFO
       finds about 24 blocks of room instead of 33 for two frames (X1).
     - Specification, Depth range and Outages and refill.
   * - W5. The refill level is ready exactly at the earliest numbered slot.
     - The register holds the excess words for the cycle before step 3 ends;
       a numbered slot comes at least four cycles after the strobe, and 500
       slots of one run came exactly then.
     - risk
     - Section Read pipeline gives the argument. The gating bench forms the
       level itself, so a slot that read the register early would be seen.
     - Specification, Read pipeline; gating bench.
   * - W6. The interface left out the conditions of the no-underrun rule.
     - A depth at which depth + 1.5 x E passes 256, a nominal count above
       the client's mean, and the nominal count of the pulse before.
     - low
     - The interface states them.
     - Interface, OTN registers.
   * - W7. The verification text described the old count after the loss.
     - The grant_stop row said the pulse applies the count computed at the
       frame's start.
     - low
     - The rows of grant_stop and refill_level state the mended checks.
     - Specification, Verification.
   * - W8. The level covers the whole frame's excess wherever REFILL ends.
     - At DEPTH 8 with E = 11 the lane sends about 17 more replacement
       blocks than a level for the rest of the frame would, and the content
       stays up to 25 blocks for two frames.
     - risk
     - Kept: a level for the rest of the frame needs a second accumulator,
       81 flip-flops a lane, which the frozen outline has no room for (R11).
       Since release 2.3 the level is signed and held within 8 to 244
       blocks, so a late restart leaves the content up to 1.5 x \|E\| blocks
       above or below the depth, at most 248 at the restart, for two frames.
       Above the depth that takes room from a grant gap (finding X1). The
       specification states the cost.
     - Specification, Outages and refill.
   * - R11. The mend fills the frozen outline past its 65% band.
     - Release 2.2's netlist fills release 2.0's outline to 65.75% as
       sized, above 65% within 0.5 points; growing the outline by one row
       or column passes the die goal of 18,100 um2.
     - risk
     - A kept outline may be filled from 64.5% up to the placement ceiling
       of 70%, and both utilization checks read from the floorplan's size
       record whether the outline was kept. The layout places at 66.81% and
       routes without overflow once the pin-access reserve stops two cell
       rows below the north edge.
     - ``make check-utilization``, ``make check-placed`` and their bad
       inputs (a kept outline at 72.34% and 77.19%).

Release 2.3: refill level within the buffer
===========================================

Release 2.3 mends two faults of release 2.2's refill level (L6 and L7) and
lays the block out again in the same outline. The mended *Davangere-MAP
specification* and RTL were then read against the specification's own
requirements by a reader who had not written them, working concrete cases
in simulations of the RTL and in the reference model, and five more
findings were shown (X1 to X5). The first mend held the level at 248
blocks, and X2 brought it to 244. A second reading of the documents for the
top of 244, by arithmetic and against the RTL, corrected bounds and wording
in sections Clock-crossing FIFO, Depth range and Outages and refill, in the
interface and in rows W4, W8 and X1.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 28 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L6. A late restart on a raised count fills a FIFO of four entries.
     - Nominal frame at DEPTH 240, a 3,300-cycle grant stop, and a 100 ns
       loss of signal on lanes 0 and 2 2,700 to 4,000 cycles before the end
       of the frame on the drain count (1,280): REFILL ended at the level of
       256 blocks shortly before the pulse, S stood at 256.1 to 256.8 blocks
       at the next pulses, and with ``FIFO_ENTRIES`` = 4 a client block was
       dropped after the restart in 9 of 12 seeds.
     - high
     - The level's top is 244 blocks, which leaves the rise after a restart
       below the buffer's 256 (section Outages and refill).
     - The refill_level parts on the level's top at DEPTH 240 and at P
       1,601, DEPTH 200 (S bound at 16 entries; drops at 4 entries with
       ``make bench-run BENCH_FIFO_ENTRIES=4``); the model's content
       scenarios; the gating bench's case refill_level_top_256.
   * - L7. A restart on a count below the nominal count overfills the
       buffer.
     - DEPTH 8 raised to 197, so that the law runs the lane at nominal - 64,
       and a loss of signal early in that frame: REFILL ended at the depth,
       the rest of the frame read about 95 blocks fewer than arrived, and 7
       to 9 blocks a lane were dropped after the restart with the build's 16
       entries (18 to 21 with four).
     - high
     - The excess is signed, held within -255 to 255, and a negative one
       lowers the level, no lower than 8 blocks.
     - The refill_level part on a count below the nominal; the model's
       scenario on a DEPTH rise; the gating bench's cases
       refill_excess_at_zero, refill_level_no_floor and
       refill_level_logical_shift.
   * - X1. After a raised-level restart a grant gap has less room.
     - Frames of 16,783 cycles with P 1,601 and grants in 5 of every 13
       cycles, so that more grants than P come and the lane's slots end
       about 130 cycles before the pulse, CM_NOMINAL 1,279 against a mean of
       1,279.17, DEPTH 200 and E = 64: after a
       late restart at the top the content rose by the gap's arrivals and a
       block was dropped at four entries; with a 300-cycle gap 5 blocks
       were dropped at 16 entries.
     - low
     - The guarantee names its condition: the grants spread the lane's P
       slots over the frame, with no more grants than P, as section Depth
       range assumes. Such a gap raises the content in RUN too. After a
       late restart the room for it is 256 + ``FIFO_ENTRIES`` minus the
       level instead of minus the depth, for two frames (W8).
     - Specification, Outages and refill; interface, section Fields.
   * - X2. The bound on the content after a restart left out two terms.
     - At the restart the content can be up to 4 blocks above the level,
       after a count slot and a stuff slot, and REFILL that goes on past a
       pulse adds a third frame on the nominal count. With the level's top
       at 248 a lane restarted at 252 blocks and held the buffer at its top
       for 6 cycles (P 1,315, DEPTH 240, E = 12), and another reached 255.
     - low
     - The top is 244: 244 + 4 + 3 x 1.48 + 2.94 = 255.4 blocks. The
       no-underrun condition becomes \|E\| <= 157.
     - Specification, Outages and refill; the refill_level parts' S bound
       takes the level plus 4.
   * - X3. A grant stop during REFILL was not left out of the guarantee.
     - W1's case: grants held low for 5,200 cycles and a loss 300 cycles
       into the stop. REFILL ends at the first data slot after the grants
       return with the FIFO full, and 2 or 3 blocks a lane are dropped
       after the restart.
     - low
     - The guarantee needs the grants to run on from the cause to the
       restart. The drops end at the pulse that ends the frame on the drain
       count, as grant_stop checks.
     - Specification, Outages and refill; grant_stop.
   * - X4. The conditions left out P - 1 below the client's mean count.
     - P - 1 = 1,264 against CM_NOMINAL 1,269: the lane cannot carry the
       client, and every frame raises the content by 7.8 blocks, in RUN as
       well.
     - low
     - The condition is stated.
     - Specification, Outages and refill; interface, section Fields.
   * - X5. Statements were stale.
     - The grant stop that fills the FIFO was given as (272 - depth) block
       periods, true only of 16 entries; W4's fix and the Depth range gave
       the old top; the interface left out the nominal count of the frame's
       own pulse and the P - 1 condition.
     - low
     - The statements now give 256 + ``FIFO_ENTRIES`` - depth, the top of
       244 and the conditions. W4 and W8 state the mended RTL.
     - Specification, Clock-crossing FIFO, Depth range; interface.
