# Lane control scenarios

import argparse
import random
import sys
from dataclasses import dataclass

from parameters import (BLOCK_BITS, BUFFER_BLOCKS, CLK_OTN_KHZ, CLK_RX_KHZ, FIFO_ENTRIES,
                        REPLACEMENT_BLOCK)
import davangere_model
import output_calendar
import transcode

# clk_otn cycles between client blocks at the nominal rates
BLOCK_PERIOD = 4 * CLK_OTN_KHZ / CLK_RX_KHZ

# A 200 ns clk_otn reset
RESET_CYCLES = 218

# clk_otn cycles in one microsecond
CYCLES_PER_US = CLK_OTN_KHZ // 1000

# A 100 ns cause
CAUSE_CYCLES = 110


@dataclass(frozen=True)
class Frames:
    """Frame length, the lane's grants as offsets in each period from the pulse, P and Cm nominal."""
    cycles: int
    period: int
    offsets: tuple
    slots: int
    cm_nominal: int


# Lane 0 at the nominal frame, grants at 0, 3, 6 and 9 of every 13
NOMINAL = Frames(16653, 13, (0,), 1281, 1269)

# Lane 1 with a grant in every cycle
SHORT = Frames(1205, 4, (1,), 301, 91)

# Lane 0 with grants at 0, 2, 5 and 7 of every 10
MEDIUM = Frames(2600, 10, (0,), 260, 198)


# Lane 1 of the nominal frame with P 1,601, when grants at 0, 2, 5, 7 and 10 of every 13 go to
# the four lanes in turn
WIDE = Frames(16653, 52, (2, 13, 23, 33, 44), 1601, 1269)


@dataclass
class PulseSeen:
    cycle: int
    content: int
    target: int
    cm: int
    full: object
    clean: object

    def error(self):
        return self.content - self.target


class LaneBench:
    """One lane behind a FIFO whose write end drops a block that finds it full."""

    def __init__(self, frames, depth, fifo_entries=FIFO_ENTRIES):
        self.frames = frames
        self.lane = davangere_model.OtnLane(davangere_model.LaneConfig(depth, frames.slots,
                                                                       frames.cm_nominal),
                                            fifo_entries)
        self.cycle = 0
        self.next_block = 0.0
        self.block_number = 0
        self.fifo_drops = []
        self.reset_drops = 0
        self.cause_losses = 0
        self.pulses = []
        self.numbers = []
        self.contents = []
        self.fills = []
        self.full = []
        self.sent = []
        self.replacements = []
        self.numbered_from = None
        self.held = False
        self.release = None
        self.underrun_cycles = []

    def step(self, frame=False, grants=True, reset=False, cause=False):
        cycle = self.cycle
        self.cycle += 1

        # Bring the next client block
        arrival = cycle >= self.next_block
        word = None
        if arrival:
            self.next_block += BLOCK_PERIOD
            self.block_number += 1
            word = transcode.fifo_word(self.block_number, False)
        self.numbers.append(self.block_number)

        # Lose what arrives while the receive front is out of lock
        if cause and arrival:
            self.cause_losses += 1
            arrival, word = False, None

        # Hold the lane in reset, and drop what arrives meanwhile
        if reset:
            self.held = True
            self.reset_drops += arrival
            self.contents.append(0)
            self.fills.append(0)
            self.full.append(False)
            return
        if self.held:
            self.held = False
            self.lane.reset()
            self.numbered_from = cycle
            self.release = cycle
        if arrival and len(self.lane.fifo) >= self.lane.fifo_entries:
            self.fifo_drops.append(cycle)
            arrival, word = False, None

        # Number the grants from the pulse, or from the release
        if frame:
            self.numbered_from = cycle
        slot = (grants and self.numbered_from is not None
                and (cycle - self.numbered_from) % self.frames.period in self.frames.offsets)
        underruns = self.lane.underruns
        visible = self.lane.step(arrival, slot, frame, cause, word)
        if self.lane.underruns != underruns:
            self.underrun_cycles.append(cycle)
        self.contents.append(len(self.lane.fifo) + len(self.lane.buffer))
        self.fills.append(len(self.lane.buffer))
        self.full.append(self.lane.previous_full)

        if frame:
            record = self.lane.pulses[-1]
            self.pulses.append(PulseSeen(cycle, record.content, record.target, record.cm,
                                         getattr(record, "full", None),
                                         getattr(record, "clean", None)))
        if visible is not None and visible.kind == "data":
            when = cycle - output_calendar.LANE_WORD_DELAY
            for block in visible.blocks:
                if block == REPLACEMENT_BLOCK:
                    self.replacements.append(when)
                else:
                    self.sent.append((when, block))

    def drops_after(self, cycle):
        return sum(drop >= cycle for drop in self.fifo_drops)

    def first_read_after(self, cycle):
        return next((when for when, _ in self.sent if when >= cycle), self.cycle)

    def gaps_after(self, cycle):
        """Blocks missing from the sent stream among those that arrived from cycle on."""
        oldest = self.numbers[cycle] if cycle < len(self.numbers) else self.block_number
        numbers = [block for _, block in self.sent if block >= oldest]
        return sum(max(0, later - earlier - 1) for earlier, later in zip(numbers, numbers[1:]))

    def pulses_after(self, cycle):
        return [pulse for pulse in self.pulses if pulse.cycle >= cycle]

    def peak_after(self, cycle):
        """Largest FIFO count plus buffer fill from cycle on."""
        return max(self.contents[cycle:], default=0)

    def top_cycles_after(self, cycle):
        """Cycles from cycle on in which the buffer held its whole size."""
        return sum(fill >= BUFFER_BLOCKS for fill in self.fills[cycle:])

    def full_cycles_after(self, cycle):
        """Cycles from cycle on in which the FIFO was full."""
        return sum(self.full[cycle:])


def pulse_cycles(first, frames, count, short_after=None, gap=None):
    """Pulse cycles of a frame plan, with one pulse gap cycles after pulse short_after."""
    cycles = [first + number * frames.cycles for number in range(count)]
    if short_after is None:
        return cycles
    short = cycles[short_after] + gap
    return cycles[:short_after + 1] + [short + number * frames.cycles
                                       for number in range(count - short_after - 1)]


@dataclass
class Outcome:
    name: str
    bench: LaneBench
    start: int
    end: int

    def reading(self):
        """The first cycle after the event that sends a client block."""
        return self.bench.first_read_after(self.end)

    def lines(self):
        bench = self.bench
        after = bench.pulses_after(self.end)
        reading = self.reading()
        yield (f"{self.name}: {len(bench.fifo_drops)} blocks dropped at the FIFO, "
               f"{bench.drops_after(self.end) - bench.drops_after(reading + 1)} from cycle "
               f"{self.end} to the first block sent at {reading}, "
               f"{bench.drops_after(reading + 1)} after it, {bench.gaps_after(reading + 1)} "
               f"missing from the sent stream after it")
        yield (f"{self.name}: Cm at the pulses after it "
               f"{' '.join(str(pulse.cm) for pulse in after[:12])}")
        yield (f"{self.name}: S - D in bits at those pulses "
               f"{' '.join(str(pulse.error()) for pulse in after[:12])}")
        if after:
            yield f"{self.name}: S - D at the last pulse {after[-1].error()} bits"


def grant_stop(frames, depth, stopped_cycles, steady=5, after=14, progress=print):
    """Stop the grants inside frame steady + 1 for stopped_cycles, the pulses going on."""
    first = 100
    pulses = set(pulse_cycles(first, frames, steady + after + 1))
    start = first + steady * frames.cycles + frames.cycles // 4
    end = start + stopped_cycles
    progress(f"grant stop: {stopped_cycles} cycles in frame {steady} of {frames.cycles} cycles, "
             f"P {frames.slots}, Cm nominal {frames.cm_nominal}, depth {depth}")
    bench = LaneBench(frames, depth)
    for cycle in range(max(pulses) + 1):
        bench.step(cycle in pulses, not start <= cycle < end)
    return Outcome("grant stop", bench, start, end)


def grant_stop_cause(frames, depth, stopped_cycles, cause_at, cause_cycles, steady=5, after=6,
                     later=0, fifo_entries=FIFO_ENTRIES, progress=print):
    """Stop the grants as grant_stop does, then hold a cause from cycle cause_at of the frame later
    frames on."""
    first = 100
    pulses = set(pulse_cycles(first, frames, steady + later + after + 1))
    frame_start = first + steady * frames.cycles
    start = frame_start + frames.cycles // 4
    end = start + stopped_cycles
    cause_start = frame_start + later * frames.cycles + cause_at
    cause_end = cause_start + cause_cycles
    progress(f"grant stop and cause: {stopped_cycles} cycles without grants from cycle "
             f"{frames.cycles // 4} of frame {steady} and a cause of {cause_cycles} cycles from "
             f"cycle {cause_at} of frame {steady + later}, P {frames.slots}, Cm nominal "
             f"{frames.cm_nominal}, depth {depth}, {fifo_entries} FIFO entries")
    bench = LaneBench(frames, depth, fifo_entries)
    for cycle in range(max(pulses) + 1):
        bench.step(cycle in pulses, not start <= cycle < end,
                   cause=cause_start <= cycle < cause_end)
    if later:
        return Outcome("grant stop and later cause", bench, cause_start, cause_end)
    return Outcome("grant stop and cause", bench, start, cause_end)


def restart_lines(outcome):
    """Report the underruns, the counts around the cause and the replacement blocks after it."""
    bench = outcome.bench
    reading = outcome.reading()
    late = [cycle for cycle in bench.replacements if cycle > reading]
    early = sum(outcome.start <= cycle <= reading for cycle in bench.replacements)
    underruns = [cycle for cycle in bench.underrun_cycles if cycle >= outcome.start]
    cycles = [pulse.cycle for pulse in bench.pulses]
    index = next(number for number, cycle in enumerate(cycles) if cycle > outcome.start) - 1
    restart = next(((cycle, blocks, level) for cycle, blocks, level in bench.lane.restarts
                    if cycle >= outcome.end), None)
    yield (f"{outcome.name}: cause from cycle {outcome.start - cycles[index]} of frame {index}, "
           f"{len(underruns)} underruns after it, {len(bench.underrun_cycles)} in all")
    first = max(0, index - 2)
    around = bench.pulses[first:index + 5]
    yield (f"{outcome.name}: Cm of frames {first} to {first + len(around) - 1} "
           f"{' '.join(str(pulse.cm) for pulse in around)}")
    if restart is not None:
        yield (f"{outcome.name}: REFILL ended at cycle {restart[0] - cycles[index]} of frame "
               f"{index} with {restart[1]} blocks against a level of {restart[2]}")
    yield (f"{outcome.name}: {early} replacement blocks from the cause to the first client block "
           f"at cycle {reading}, {len(late)} after it")


def content_lines(outcome):
    """Report the restart's level and the content, the buffer's top and the FIFO after it."""
    bench = outcome.bench
    restart = next(((cycle, blocks, level) for cycle, blocks, level in bench.lane.restarts
                    if cycle >= outcome.end), None)
    if restart is None:
        yield f"{outcome.name}: REFILL did not end after cycle {outcome.end}"
        return
    cycle, blocks, level = restart
    yield (f"{outcome.name}: REFILL ended at cycle {cycle} with {blocks} blocks against a level "
           f"of {level}, {bench.lane.fifo_entries} FIFO entries")
    yield (f"{outcome.name}: after it the content peaks at {bench.peak_after(cycle)} blocks, the "
           f"buffer is at its top in {bench.top_cycles_after(cycle)} cycles, the FIFO full in "
           f"{bench.full_cycles_after(cycle)}, {bench.drops_after(cycle)} blocks dropped, "
           f"{sum(when >= cycle for when in bench.underrun_cycles)} underruns")


def depth_change_cause(frames, cause_at, before, after, steady=8, wait=3, frames_after=5,
                       fifo_entries=FIFO_ENTRIES, progress=print):
    """Change the depth from before to after at pulse steady, then hold a 100 ns cause from cycle
    cause_at of the frame wait frames later."""
    first = 100
    cycles = pulse_cycles(first, frames, steady + wait + frames_after + 1)
    pulses = set(cycles)
    change = cycles[steady] - frames.cycles // 2
    start = cycles[steady + wait] + cause_at
    end = start + CAUSE_CYCLES
    name = "depth fall and cause" if after < before else "depth rise and cause"
    progress(f"{name}: depth {before} for {steady} frames, then {after}, and a cause of "
             f"{CAUSE_CYCLES} cycles from cycle {cause_at} of frame {steady + wait}, frames of "
             f"{frames.cycles} cycles, P {frames.slots}, Cm nominal {frames.cm_nominal}, "
             f"{fifo_entries} FIFO entries")
    bench = LaneBench(frames, before, fifo_entries)
    for cycle in range(max(pulses) + 1):
        if cycle == change:
            bench.lane.configure(davangere_model.LaneConfig(after, frames.slots, frames.cm_nominal))
        bench.step(cycle in pulses, cause=start <= cycle < end)
    return Outcome(name, bench, start, end)


def depth_fall_cause(frames, cause_at, high=100, low=8, steady=8, wait=3, after=5, progress=print):
    """Lower the depth from high to low at pulse steady, then hold a 100 ns cause from cycle
    cause_at of the frame wait frames later."""
    return depth_change_cause(frames, cause_at, high, low, steady, wait, after, progress=progress)


def short_frame(frames, depth, gap, steady=6, after=12, progress=print):
    """Send one pulse gap cycles after the one before, then frames of the usual length."""
    first = 100
    cycles = pulse_cycles(first, frames, steady + after + 1, steady, gap)
    pulses = set(cycles)
    short = cycles[steady + 1]
    progress(f"short frame: one pulse {gap} cycles after the one before, frames of "
             f"{frames.cycles} cycles, P {frames.slots}, Cm nominal {frames.cm_nominal}, "
             f"depth {depth}")
    bench = LaneBench(frames, depth)
    for cycle in range(max(pulses) + 1):
        bench.step(cycle in pulses)
    return Outcome("short frame", bench, short, short)


def otn_reset(frames, depth, lead_cycles, steady=3, after=4, progress=print):
    """Release a 200 ns clk_otn reset lead_cycles before a pulse, the pulses going on."""
    first = 100
    cycles = pulse_cycles(first, frames, steady + after + 1)
    pulses = set(cycles)
    release = cycles[steady] - lead_cycles
    start = release - RESET_CYCLES
    progress(f"clk_otn reset: released {lead_cycles} cycles "
             f"({lead_cycles / CYCLES_PER_US:.1f} us) before a pulse, frames of {frames.cycles} "
             f"cycles, depth {depth}")
    bench = LaneBench(frames, depth)
    for cycle in range(max(pulses) + 1):
        bench.step(cycle in pulses, reset=start <= cycle < release)
    return Outcome("clk_otn reset", bench, start, release)


def refill_content(progress=print):
    """Restart after a cause late in a frame on the drain count (4 FIFO entries) and early in a
    frame below the nominal count after a rise of the depth, and fail on content at 255 blocks
    or more, a full buffer, a drop or an underrun after the restart."""
    outcomes = [
        grant_stop_cause(NOMINAL, 240, 3300, NOMINAL.cycles - 3300, CAUSE_CYCLES, steady=8,
                         after=4, later=1, fifo_entries=4, progress=progress),
        grant_stop_cause(WIDE, 200, 3300, WIDE.cycles - 3300, CAUSE_CYCLES, steady=8, after=4,
                         later=1, fifo_entries=4, progress=progress),
        depth_change_cause(NOMINAL, 300, 100, 200, wait=1, frames_after=4, progress=progress),
        depth_change_cause(NOMINAL, 300, 100, 240, wait=1, frames_after=4, progress=progress),
    ]
    failed = 0
    for outcome in outcomes:
        for line in content_lines(outcome):
            progress(line)
        bench = outcome.bench
        restart = next((cycle for cycle, _, _ in bench.lane.restarts if cycle >= outcome.end),
                       None)
        if restart is None:
            failed += 1
            continue
        failed += (bench.peak_after(restart) >= 255 or bench.top_cycles_after(restart) > 0
                   or bench.drops_after(outcome.end) > 0
                   or any(cycle >= outcome.start for cycle in bench.underrun_cycles))
    progress(f"{failed} of {len(outcomes)} restarts reached 255 blocks, the buffer's top, a drop "
             f"or an underrun")
    return 1 if failed else 0


def main(arguments=None):
    parser = argparse.ArgumentParser(description="run one lane through a grant stop, a short "
                                                 "frame, a clk_otn reset and causes after a fall "
                                                 "of the content")
    parser.add_argument("--nominal", action="store_true",
                        help="use the nominal frame for the grant stop and the short frame")
    parser.add_argument("--seed", type=int, default=1,
                        help="seed of the cycles at which the causes start in their frames")
    parser.add_argument("--causes", type=int, default=1,
                        help="cause cycles to draw for each of the two cause scenarios")
    parser.add_argument("--refill-content", action="store_true",
                        help="only restart late in a frame on the drain count and early in one "
                             "below the nominal count, and report the content after it")
    options = parser.parse_args(arguments)
    if options.refill_content:
        return refill_content()
    if options.nominal:
        outcomes = [grant_stop(NOMINAL, 100, 3300), short_frame(NOMINAL, 100, 20)]
    else:
        outcomes = [grant_stop(SHORT, 40, 12 * SHORT.cycles, after=30),
                    short_frame(MEDIUM, 211, 20)]
    outcomes += [otn_reset(NOMINAL, 64, 3 * CYCLES_PER_US // 2),
                 otn_reset(NOMINAL, 64, 13 * CYCLES_PER_US)]
    for outcome in outcomes:
        for line in outcome.lines():
            print(line)
    for outcome in outcomes[-2:]:
        first = outcome.bench.pulses_after(outcome.end)[0]
        print(f"clk_otn reset: S - D at the first pulse {first.error()} bits "
              f"({first.content} against {first.target})")

    # Restart after a cause while Cm lies above the nominal count
    draw = random.Random(options.seed)
    underruns = 0
    for _ in range(options.causes):
        cause_at = draw.randrange(NOMINAL.cycles)
        for outcome in (depth_fall_cause(NOMINAL, cause_at),
                        grant_stop_cause(NOMINAL, 8, 3300, cause_at, CAUSE_CYCLES, later=3)):
            for line in restart_lines(outcome):
                print(line)
            underruns += len(outcome.bench.underrun_cycles)
    print(f"{underruns} underruns in the cause scenarios")
    return 1 if underruns else 0


if __name__ == "__main__":
    sys.exit(main())
