# Davangere-MAP reference model

import argparse
import sys
from collections import deque
from dataclasses import dataclass, field, replace

from parameters import (BLOCK_BITS, BUFFER_BLOCKS, CLK_OTN_KHZ, CLK_RX_KHZ, CM_LATENCY,
                        CM_NOMINAL_DEFAULT, DEPTH_DEFAULT, FIFO_ENTRIES, HF_LENGTH_DEFAULT,
                        REPLACEMENT_BLOCK, SLOTS_DEFAULT, WORD_BITS)
import demapper
import line_code
import mapper
import output_calendar
import receive
import transcode

RUN = 0
REFILL = 1
LANES = output_calendar.LANES

# Flops on the write pointer into clk_otn
SYNC_STAGES = 3

# Slot count at which the lane stops counting
SLOTS_SATURATED = (1 << 14) - 1

# Cycles from a count slot's decision to the gearbox reading Cm and R
COUNT_WORD_DELAY = 4


@dataclass
class LaneConfig:
    depth: int = DEPTH_DEFAULT
    slots: int = SLOTS_DEFAULT
    cm_nominal: int = CM_NOMINAL_DEFAULT


@dataclass
class LaneWord:
    kind: str
    value: int
    slot: int = None
    blocks: tuple = ()


@dataclass
class PulseRecord:
    cycle: int
    content: int
    target: int
    arrivals: int
    window: int
    blocks: int
    cm: int
    cm_next: int
    residue: int
    disturbed: bool
    slots: int
    state: int
    full: bool = False
    clean: bool = False


class OtnLane:
    """One lane of the clk_otn side, stepped once per clk_otn cycle."""

    def __init__(self, config=None, fifo_entries=FIFO_ENTRIES, source=None):
        self.reset_config = config if config is not None else LaneConfig()
        self.fifo_entries = fifo_entries
        self.source = iter(source) if source is not None else None
        self.reset()

    def reset(self):
        # Run on the defaults until the first pulse applies the configuration sent after reset
        self.config = LaneConfig()
        self.pending_config = replace(self.reset_config)
        self.cycle = 0

        # Storage and read side
        self.fifo = deque()
        self.buffer = deque()
        self.gearbox = mapper.Gearbox()
        self.accumulator = mapper.SlotAccumulator()
        self.second_read_pending = False
        self.state = REFILL
        self.previous_cause = False
        self.previous_full = False
        self.previous_content = 0
        self.depth_bound = mapper.effective_depth(DEPTH_DEFAULT)
        self.trim_last = False

        # Start one below zero, so that the first cycle after reset counts 0 as the RTL does
        self.cycles_since_arrival = -1

        # Frame state
        self.framed = False
        self.pulse_cycle = 0
        self.slot_index = 0
        self.slots_in_frame = 0
        self.slots_last = 0
        self.arrivals_in_frame = 0
        self.fraction_at_pulse = 0
        self.clean_arrivals = deque(maxlen=mapper.WINDOW_FRAMES)
        self.disturbed = True
        self.full_seen = False
        self.cm = self.config.cm_nominal
        self.cm_next = self.cm
        self.excess = 0
        self.drain_next = 0
        self.residue = 0
        self.residue_next = None
        self.residue_count = mapper.ResidueCount()
        self.carry_next = 0
        self.content = 0

        # Event counters
        self.underruns = 0
        self.parity_errors = 0
        self.slot_mismatches = 0
        self.disturbed_frames = 0
        self.overflow_full = 0

        self.output_line = output_calendar.DelayLine(output_calendar.LANE_WORD_DELAY)
        self.count_words = []
        self.pulses = []
        self.restarts = []

    def configure(self, config):
        self.pending_config = replace(config)

    def step(self, arrival=False, slot=False, frame=False, cause=False, word=None):
        """Return the lane word register seen in this cycle, or None."""
        # Take the arriving block into the FIFO
        if arrival:
            if word is None and self.source is None:
                raise ValueError("an arrival needs a word or a block source")
            if word is None:
                word = next(self.source)
            self.fifo.append(word)
            self.arrivals_in_frame += 1
            self.cycles_since_arrival = 0
        else:
            self.cycles_since_arrival = min(15, self.cycles_since_arrival + 1)
        fraction = mapper.fraction_bits(self.cycles_since_arrival)
        fifo_count = len(self.fifo)

        # Note the conditions that disturb a frame, and a full FIFO
        full = fifo_count >= self.fifo_entries
        if full and not self.previous_full:
            self.overflow_full = (self.overflow_full + 1) & 0xFF
        self.previous_full = full
        disturbed_now = self.state == REFILL or cause

        # A cause flushes the buffer and so forgets a full FIFO
        full_frame = (self.full_seen or full) and not cause
        if frame:
            self.frame_pulse(fifo_count, fraction, disturbed_now, full_frame)
        else:
            self.disturbed |= disturbed_now
            self.full_seen = full_frame

        content_before = self.previous_content
        decided = None
        reads = 0
        if slot:
            decided, reads = self.decide_slot(cause, content_before)
        self.previous_content = fifo_count + len(self.buffer)

        # Drop the oldest block while the content waits above the depth for the first pulse
        trim = (not self.framed and not frame and not cause and not self.trim_last
                and len(self.buffer) > 0 and content_before > self.depth_bound)
        self.trim_last = trim
        held = self.pending_config if self.pending_config is not None else self.config
        self.depth_bound = mapper.effective_depth(held.depth)

        # Move the FIFO head into the buffer unless the SRAM reads in this cycle
        read_cycle = reads > 0 or self.second_read_pending
        self.second_read_pending = reads == 2
        move = not read_cycle and len(self.buffer) < BUFFER_BLOCKS
        if trim:
            self.buffer.popleft()
        if self.fifo:
            if cause:
                self.fifo.popleft()
            elif move:
                self.buffer.append(self.fifo.popleft())

        # Flush the buffer when a cause starts
        if cause and not self.previous_cause:
            self.buffer.clear()
        self.previous_cause = cause
        if cause:
            self.state = REFILL

        # Fill each count word with Cm and R as they stand four cycles after its decision
        waiting = []
        for word, cycles in self.count_words:
            if cycles == 0:
                word.value = mapper.count_word(self.cm, self.residue)
            else:
                waiting.append((word, cycles - 1))
        self.count_words = waiting

        self.cycle += 1
        return self.output_line.shift(decided)

    def slots(self):
        # Take P of 0 as 1
        return max(1, self.config.slots)

    def frame_pulse(self, fifo_count, fraction, disturbed_now, full_frame):
        ending_disturbed = self.disturbed or disturbed_now
        cm_ending = self.cm
        blocks = self.arrivals_in_frame
        arrivals = BLOCK_BITS * blocks + fraction - self.fraction_at_pulse
        if ending_disturbed:
            self.disturbed_frames = (self.disturbed_frames + 1) & 0xFF

        # Compare the slots of the ending frame with P, except after reset
        if self.framed and self.slots_in_frame != self.slots():
            self.slot_mismatches = (self.slot_mismatches + 1) & 0xFF
        self.slots_last = self.slots_in_frame

        # Measure the client only over a frame that nothing disturbed, without a full FIFO,
        # with its P slots and long enough for its computation to finish
        finished = self.cycle - self.pulse_cycle > CM_LATENCY
        clean = (not ending_disturbed and not full_frame and self.slots_in_frame == self.slots()
                 and finished)

        # Apply the configuration at the pulse
        ending = self.config
        if self.pending_config is not None:
            self.config = self.pending_config
            self.pending_config = None

        # Switch to the counts of the ending frame, then keep Cm within the new frame
        if not self.framed:
            self.cm = self.config.cm_nominal
        else:
            self.cm = self.pulse_count(ending, ending_disturbed, finished, full_frame)
            if finished and self.residue_next is not None:
                self.residue = self.residue_next
                self.residue_count.carry = self.carry_next
        self.cm = min(self.cm, self.slots() - 1)
        self.excess = mapper.frame_excess(self.cm, self.config.cm_nominal)

        # Keep the arrivals of the clean frames since the last frame that was not clean
        law_disturbed = ending_disturbed or self.state == REFILL
        if clean:
            self.clean_arrivals.append(arrivals)
        else:
            self.clean_arrivals.clear()
        window = mapper.arrival_window(self.clean_arrivals, self.config.cm_nominal)

        # Latch the stored content and compute the next frame's counts
        self.content = (BLOCK_BITS * (fifo_count + len(self.buffer)) + self.gearbox.fill
                        + fraction)
        self.cm_next = mapper.next_cm(self.content, window, self.cm, self.config.depth,
                                      self.config.cm_nominal, self.slots(), law_disturbed)
        self.drain_next = mapper.drain_count(self.cm, self.config.cm_nominal, self.slots())

        # Count the residue only over whole frames, which start at a pulse
        self.residue_next = None
        if self.framed:
            byte_count, self.carry_next = self.residue_count.bytes_and_carry(blocks)
            self.residue_next = mapper.next_residue(self.residue, byte_count, cm_ending)

        self.pulses.append(PulseRecord(self.cycle, self.content,
                                       BLOCK_BITS * mapper.effective_depth(self.config.depth),
                                       arrivals, window, blocks, self.cm, self.cm_next,
                                       self.residue, ending_disturbed, self.slots_last,
                                       self.state, full_frame, clean))

        # Start the new frame
        self.framed = True
        self.pulse_cycle = self.cycle
        self.slot_index = 0
        self.slots_in_frame = 0
        self.arrivals_in_frame = 0
        self.fraction_at_pulse = fraction
        self.disturbed = False
        self.full_seen = False

    def pulse_count(self, ending, disturbed, finished, full_frame):
        """Cm that a pulse after the first applies, before the clamp to the new P - 1."""
        # A full FIFO since the last cause leads to the drain count, also in a disturbed frame
        if full_frame and (finished or disturbed):
            return self.drain_next

        # The count computed during the ending frame predates the disturbance, so it is not used
        if disturbed:
            return mapper.disturbed_count(ending.cm_nominal, max(1, ending.slots))
        if not finished:
            return self.cm
        return self.cm_next

    def decide_slot(self, cause, content_before):
        # Count every slot, but send stuff until the first frame pulse after reset
        self.slots_in_frame = min(self.slots_in_frame + 1, SLOTS_SATURATED)
        if not self.framed:
            return LaneWord("stuff", mapper.STUFF_WORD), 0
        slot = self.slot_index
        self.slot_index += 1

        if slot == 0:
            self.accumulator.start()
            word = LaneWord("count", mapper.count_word(self.cm, self.residue), 0)
            self.count_words.append((word, COUNT_WORD_DELAY - 1))
            return word, 0
        if slot > self.slots() - 1:
            return LaneWord("stuff", mapper.STUFF_WORD, slot), 0
        if not self.accumulator.decide(self.cm, self.slots()):
            return LaneWord("stuff", mapper.STUFF_WORD, slot), 0

        # Leave REFILL at a data slot once the refill level was stored in the cycle before
        if self.state == REFILL and mapper.refill_ends(cause, content_before, self.config.depth,
                                                       self.excess):
            self.state = RUN
            self.restarts.append((self.cycle, content_before,
                                  mapper.refill_level(self.config.depth, self.excess)))

        # Read the blocks of this word, or put replacement blocks in their place
        needed = mapper.blocks_for_word(self.gearbox.fill)
        blocks = []
        reads = 0
        for _ in range(needed):
            if self.state == RUN and not cause and self.buffer:
                blocks.append(self.read_block())
                reads += 1
                continue
            if self.state == RUN and not cause:
                self.underruns = (self.underruns + 1) & 0xFF
                self.state = REFILL
            blocks.append(REPLACEMENT_BLOCK)

        for block in blocks:
            self.gearbox.push(block)
        return LaneWord("data", self.gearbox.take_word(), slot, tuple(blocks)), reads

    def read_block(self):
        block, _, parity_ok = transcode.split_fifo_word(self.buffer.popleft())
        if not parity_ok:
            self.parity_errors = (self.parity_errors + 1) & 0xFF
            return REPLACEMENT_BLOCK
        return block

    def status(self):
        return {
            "cm": self.cm,
            "refill": self.state == REFILL,
            "effective_depth": mapper.effective_depth(self.config.depth),
            "content": self.content & 0xFFFF,
            "slots_last": self.slots_last,
            "residue": self.residue,
            "underruns": self.underruns,
            "parity_errors": self.parity_errors,
            "slot_mismatches": self.slot_mismatches,
            "disturbed_frames": self.disturbed_frames,
            "overflow_full": self.overflow_full,
        }


class ClkOtnSide:
    """Four lanes and the output calendar, stepped once per clk_otn cycle."""

    def __init__(self, configs=None, fifo_entries=FIFO_ENTRIES):
        configs = configs if configs is not None else [LaneConfig() for _ in range(LANES)]
        self.lanes = [OtnLane(configs[lane], fifo_entries) for lane in range(LANES)]
        self.calendar = output_calendar.OutputCalendar()

    def reset(self):
        for lane in self.lanes:
            lane.reset()
        self.calendar.reset()

    def step(self, otn_frame=False, otn_grant=False, arrivals=None, causes=None, words=None):
        """Return (otn_data, otn_lane, otn_valid) as seen at the port in this cycle."""
        arrivals = arrivals if arrivals is not None else [False] * LANES
        causes = causes if causes is not None else [False] * LANES
        words = words if words is not None else [None] * LANES
        frame_strobe, slot_strobes, port = self.calendar.outputs()
        lane_words = []
        for lane in range(LANES):
            visible = self.lanes[lane].step(arrivals[lane], slot_strobes[lane], frame_strobe,
                                            causes[lane], words[lane])
            lane_words.append(visible.value if visible is not None else 0)
        self.calendar.clock(otn_frame, otn_grant, lane_words)
        return port


class LaneReceive:
    """Receive front and transcoder of one lane, stepped once per clk_rx cycle."""

    def __init__(self, hf_length=HF_LENGTH_DEFAULT):
        self.front = receive.ReceiveFront(hf_length)

    def step(self, rx_data, rx_los=False):
        output = self.front.step(rx_data, rx_los)
        if output.block is None:
            return output, None
        symbols, marker = output.block
        return output, transcode.fifo_word(transcode.encode_block(symbols), marker)


# Keep K28.5 out of the client's data, because HUNT would align to it
OTHER_CONTROLS = tuple(symbol for symbol in line_code.CONTROL_SYMBOLS if symbol != line_code.K28_5)


def client_blocks(count, hf_length, lane):
    """Return the block symbol lists of a test client, with K28.5 opening each hyperframe."""
    blocks_per_hyperframe = receive.effective_hyperframe_length(hf_length) // 4
    blocks = []
    for number in range(count):
        value = ((number + (lane << 40)) * 0x9E3779B97F4A7C15) & ((1 << 64) - 1)
        symbols = [((value >> (56 - 8 * index)) & 0xFF, False) for index in range(8)]
        if number % blocks_per_hyperframe == 0:
            symbols[0] = (line_code.K28_5, False)
        elif number % 7 == 3:
            symbols[5] = (OTHER_CONTROLS[number % len(OTHER_CONTROLS)], False)
        blocks.append(symbols)
    return blocks


def client_words(blocks, bit_offset, lead_words=8):
    """Encode blocks after an idle lead-in into 20-bit words, earliest bit in bit 0."""
    encoder = line_code.Encoder()
    idle = 0xB5
    symbols = [idle] * (2 * lead_words)
    for block in blocks:
        symbols.extend(symbol for symbol, _ in block)

    stream = 0
    length = bit_offset
    for symbol in symbols:
        stream |= encoder.encode(symbol) << length
        length += 10
    return [(stream >> (20 * index)) & 0xFFFFF for index in range(length // 20)]


def arrival_cycle(rx_cycle, phase):
    """clk_otn cycle in which a block written at the end of clk_rx cycle rx_cycle is seen."""
    return ((rx_cycle + 1) * CLK_OTN_KHZ + phase) // CLK_RX_KHZ + SYNC_STAGES


def rx_cycle_at(otn_cycle, phase):
    return ((otn_cycle - SYNC_STAGES) * CLK_RX_KHZ - phase) // CLK_OTN_KHZ


@dataclass
class Scenario:
    frames: int = 40
    slots: int = 101
    grant_period: int = 12
    grant_offsets: tuple = (0, 3, 6, 9)
    depth: int = 24
    cm_nominal: int = None
    hf_length: int = 64
    fifo_entries: int = FIFO_ENTRIES
    first_frame: int = 400
    outages: tuple = ()
    configs: list = None

    def frame_cycles(self):
        return self.grant_period * self.slots

    def nominal_cm(self):
        if self.cm_nominal is not None:
            return self.cm_nominal
        bits = self.frame_cycles() * CLK_RX_KHZ * BLOCK_BITS / (4 * CLK_OTN_KHZ)
        return round(bits / WORD_BITS)


@dataclass
class ScenarioResult:
    scenario: Scenario
    side: ClkOtnSide
    references: list
    receive_fronts: list
    trace: list = field(default_factory=list)
    arrivals: list = field(default_factory=list)
    causes: list = field(default_factory=list)
    words: list = field(default_factory=list)
    far_end: demapper.Demapper = None


def run_scenario(scenario, progress=print):
    frame_cycles = scenario.frame_cycles()
    total = scenario.first_frame + (scenario.frames + 1) * frame_cycles + 16
    rx_total = total * CLK_RX_KHZ // CLK_OTN_KHZ + 8
    configs = scenario.configs or [LaneConfig(scenario.depth, scenario.slots, scenario.nominal_cm())
                                   for _ in range(LANES)]
    progress(f"scenario: {scenario.frames} frames of {frame_cycles} cycles, P {scenario.slots}, "
             f"Cm nominal {configs[0].cm_nominal}, depth {configs[0].depth}")

    # Run the receive side of every lane
    arrival_words = [dict() for _ in range(LANES)]
    causes = [[False] * total for _ in range(LANES)]
    references = []
    fronts = []
    for lane in range(LANES):
        phase = lane * CLK_RX_KHZ // 5
        blocks = client_blocks(rx_total // 4 + 8, scenario.hf_length, lane)
        words = client_words(blocks, (7 * lane + 3) % 20)
        chain = LaneReceive(scenario.hf_length)
        states = []
        delivered = []
        for rx_cycle in range(rx_total):
            los = any(outage_lane == lane and start <= rx_cycle < end
                      for outage_lane, start, end in scenario.outages)
            output, fifo_word = chain.step(words[rx_cycle], los)
            states.append(output.lock_state == receive.LOCK and not los)
            if fifo_word is not None:
                delivered.append(fifo_word)
                arrival_words[lane][arrival_cycle(rx_cycle, phase)] = fifo_word
        for cycle in range(total):
            rx_cycle = rx_cycle_at(cycle, phase)
            causes[lane][cycle] = rx_cycle < 0 or not states[min(rx_cycle, rx_total - 1)]
        references.append([transcode.split_fifo_word(word)[0] for word in delivered])
        fronts.append(chain.front)
        progress(f"lane {lane}: {len(delivered)} blocks delivered, lock state "
                 f"{receive.STATE_NAMES[chain.front.lock_state]}")

    # Step the clk_otn side and demap its port
    side = ClkOtnSide(configs, scenario.fifo_entries)
    result = ScenarioResult(scenario, side, references, fronts)
    far_end = demapper.Demapper([config.slots for config in configs], references)
    frames_at = []
    for cycle in range(total):
        offset = cycle - scenario.first_frame
        active = 0 <= offset < (scenario.frames + 1) * frame_cycles
        frame = active and offset % frame_cycles == 0
        grant = active and offset % scenario.grant_period in scenario.grant_offsets
        arrivals = []
        words = []
        for lane in range(LANES):
            word = arrival_words[lane].get(cycle)
            arrivals.append(word is not None)
            words.append(word)
        lane_causes = [causes[lane][cycle] for lane in range(LANES)]
        port = side.step(frame, grant, arrivals, lane_causes, words)
        frames_at.append(frame)
        result.trace.append((frame, grant, port))
        result.arrivals.append(arrivals)
        result.causes.append(lane_causes)
        result.words.append(words)
        if cycle >= output_calendar.PORT_LATENCY and frames_at[cycle - output_calendar.PORT_LATENCY]:
            far_end.frame()
        data, lane, valid = port
        if valid:
            far_end.word(lane, data)
        if cycle and cycle % 20000 == 0:
            progress(f"cycle {cycle} of {total}")
    result.far_end = far_end
    return result


def settled_errors(lane, settle_frames, tolerance=BLOCK_BITS):
    """Return the pulses after settling whose stored content is off the depth by more than tolerance."""
    return [pulse for pulse in lane.pulses[settle_frames:]
            if abs(pulse.content - pulse.target) > tolerance]


def summarize(result, progress=print):
    for lane, report in enumerate(result.far_end.reports()):
        otn_lane = result.side.lanes[lane]
        contents = [pulse.content - pulse.target for pulse in otn_lane.pulses]
        progress(f"lane {lane}: frames {report.frames}, blocks {report.blocks}, replacement "
                 f"{report.replacement_blocks}, lost {report.lost}, repeated {report.repeated}, "
                 f"errors {report.errors() or 'none'}")
        progress(f"lane {lane}: Cm {report.cm_values[-6:]}, content minus depth "
                 f"{contents[-6:]}, status {otn_lane.status()}")


# Replay format: one line per clk_otn cycle, "frame grant cause_mask word0 word1 word2 word3",
# frame and grant 0 or 1, cause_mask one hex digit with lane 0 in bit 0, each word a 68-bit FIFO
# word in hex or "-" when that lane has no arrival. The output has "valid lane data" per cycle.
def replay(lines, configs, fifo_entries=FIFO_ENTRIES):
    side = ClkOtnSide(configs, fifo_entries)
    for line in lines:
        line = line.split("//")[0].split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 3 + LANES:
            raise ValueError(f"cannot read replay line: {line}")
        cause_mask = int(fields[2], 16)
        words = [None if text == "-" else int(text, 16) for text in fields[3:]]
        port = side.step(fields[0] == "1", fields[1] == "1", [word is not None for word in words],
                         [bool((cause_mask >> lane) & 1) for lane in range(LANES)], words)
        data, lane, valid = port
        yield f"{int(valid)} {lane} {data:024x}"


def trace_lines(result):
    for (frame, grant, _), causes, words in zip(result.trace, result.causes, result.words):
        mask = sum(1 << lane for lane in range(LANES) if causes[lane])
        texts = ["-" if word is None else f"{word:017x}" for word in words]
        yield f"{int(frame)} {int(grant)} {mask:x} " + " ".join(texts)


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Davangere-MAP reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    run_parser = commands.add_parser("run", help="run a scenario and demap the port")
    run_parser.add_argument("--frames", type=int, default=40)
    run_parser.add_argument("--slots", type=int, default=101)
    run_parser.add_argument("--grant-period", type=int, default=12)
    run_parser.add_argument("--depth", type=int, default=24)
    run_parser.add_argument("--hf-length", type=int, default=64)
    run_parser.add_argument("--trace", help="write the port inputs in replay format")
    replay_parser = commands.add_parser("replay", help="replay a clk_otn trace")
    replay_parser.add_argument("trace")
    replay_parser.add_argument("output")
    replay_parser.add_argument("--depth", type=int, default=DEPTH_DEFAULT)
    replay_parser.add_argument("--slots", type=int, default=SLOTS_DEFAULT)
    replay_parser.add_argument("--cm-nominal", type=int, default=CM_NOMINAL_DEFAULT)
    replay_parser.add_argument("--fifo-entries", type=int, default=FIFO_ENTRIES)
    options = parser.parse_args(arguments)

    if options.command == "run":
        scenario = Scenario(frames=options.frames, slots=options.slots,
                            grant_period=options.grant_period, depth=options.depth,
                            hf_length=options.hf_length)
        result = run_scenario(scenario)
        summarize(result)
        if options.trace:
            with open(options.trace, "w") as trace:
                trace.write(f"// depth {scenario.depth} slots {scenario.slots} cm_nominal "
                            f"{scenario.nominal_cm()}\n")
                for line in trace_lines(result):
                    trace.write(line + "\n")
            print(f"wrote {options.trace}")
        failed = any(report.errors() for report in result.far_end.reports())
        return 1 if failed else 0

    configs = [LaneConfig(options.depth, options.slots, options.cm_nominal) for _ in range(LANES)]
    count = 0
    with open(options.trace) as trace, open(options.output, "w") as output:
        for line in replay(trace, configs, options.fifo_entries):
            output.write(line + "\n")
            count += 1
    print(f"replayed {count} cycles into {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
