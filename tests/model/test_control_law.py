# Control law, refill hold and reset checks

import sys
import unittest
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "model"))

import control_scenarios
import davangere_model
import gen_vectors
import line_code
import mapper
import receive
import transcode
from parameters import BLOCK_BITS, CM_STEP, REPLACEMENT_BLOCK, WORD_BITS


def quiet(*_):
    pass


def law_target(content, window, cm_active, depth):
    excess = 2 * content + window - 2 * WORD_BITS * cm_active - 2 * BLOCK_BITS * mapper.effective_depth(depth)
    return max(0, (excess + WORD_BITS) // (2 * WORD_BITS))


def merged_range(cm_active, cm_nominal):
    low = max(cm_active - CM_STEP, min(cm_nominal - CM_STEP, cm_active + CM_STEP))
    high = min(cm_active + CM_STEP, max(cm_nominal + CM_STEP, cm_active - CM_STEP))
    return low, high


class BoundsTest(unittest.TestCase):
    def test_cm_within_a_step_of_nominal(self):
        print("asking for counts far above and below a nominal count of 1269")
        self.assertEqual(mapper.next_cm(17809, 4 * 130000, 1300, 100, 1269, 1500, False), 1333)
        self.assertEqual(mapper.next_cm(0, 0, 1250, 100, 1269, 1281, False), 1205)
        self.assertEqual(mapper.next_cm(6500, 4 * 121850, 1269, 100, 1269, 1281, False), 1270)

    def test_step_bound_wins_where_ranges_miss(self):
        print("starting Cm more than 128 words from the nominal count")
        for content in (0, 6500, 40000):
            self.assertEqual(mapper.next_cm(content, 4 * 121850, 1000, 100, 1269, 1281, False), 1064)
        self.assertEqual(mapper.next_cm(40000, 4 * 130000, 1400, 100, 1269, 1500, False), 1336)
        self.assertEqual(mapper.next_cm(0, 0, 1400, 100, 1269, 1500, False), 1336)
        self.assertEqual(mapper.next_cm(0, 0, 30, 100, 1269, 1281, True), 94)

    def test_law_against_merged_range(self):
        generator = gen_vectors.XorShift(0x424F554E)
        cases = 0
        for _ in range(4000):
            slots = 1 + generator.below(1600)
            cm_nominal = generator.below(1600)
            cm_active = generator.below(1600)
            depth = generator.below(256)
            content = generator.below(40000)
            window = generator.below(4 * 160000)
            disturbed = generator.below(5) == 0
            target = cm_nominal if disturbed else law_target(content, window, cm_active, depth)
            low, high = merged_range(cm_active, cm_nominal)
            expected = min(max(min(max(target, low), high), 0), max(slots - 1, 0))
            got = mapper.next_cm(content, window, cm_active, depth, cm_nominal, slots, disturbed)
            self.assertEqual(got, expected, (content, window, cm_active, depth, cm_nominal, slots))
            cases += 1
        print(f"  {cases} random cases agree with the merged range")


def frame_lane(frames, skip_slot=None, short_pulses=()):
    # Run one lane on 1212-cycle frames of 101 slots with a block every 9 cycles
    lane = davangere_model.OtnLane(davangere_model.LaneConfig(24, 101, 91))
    pulses = {1212 * number for number in range(frames)}
    for start, gap in short_pulses:
        pulses = {pulse if pulse <= start else pulse + gap for pulse in pulses} | {start + gap}
    last = 0
    for cycle in range(max(pulses) + 1):
        if cycle in pulses:
            last = cycle
        slot = (cycle - last) % 12 == 0 and cycle != skip_slot
        arrival = cycle % 9 == 0
        word = transcode.fifo_word(cycle, False) if arrival else None
        lane.step(arrival, slot, cycle in pulses, False, word)
    return lane


def full_frames(bench):
    # Find the frames in which a block was dropped, which the FIFO was full for
    cycles = [pulse.cycle for pulse in bench.lane.pulses]
    return sorted({next(index for index, cycle in enumerate(cycles) if cycle >= drop)
                   for drop in bench.fifo_drops if drop <= cycles[-1]})


class WindowTest(unittest.TestCase):
    nominal_window = 4 * WORD_BITS * 91

    def assert_forms_after(self, lane, index):
        pulses = lane.pulses
        self.assertEqual(pulses[index].window, self.nominal_window)
        for later in range(index + 1, index + 4):
            self.assertEqual(pulses[later].window, 4 * pulses[later].arrivals)
        self.assertEqual(pulses[index + 4].window,
                         sum(pulse.arrivals for pulse in pulses[index + 1:index + 5]))

    def test_missing_grant_takes_nominal_window(self):
        print("leaving one grant out of frame 7")
        lane = frame_lane(14, skip_slot=7 * 1212 + 600)
        pulses = lane.pulses
        print(f"  W by pulse: {' '.join(str(pulse.window) for pulse in pulses)}")
        self.assertEqual(pulses[6].window, sum(pulse.arrivals for pulse in pulses[3:7]))
        self.assertEqual(pulses[8].slots, 100)
        self.assertFalse(pulses[8].disturbed)
        self.assert_forms_after(lane, 8)
        expected = mapper.next_cm(pulses[8].content, self.nominal_window, pulses[8].cm, 24, 91, 101,
                                  False)
        self.assertEqual(pulses[8].cm_next, expected)

    def test_short_frames_take_nominal_window(self):
        for gap in (40, 20):
            print(f"sending one pulse {gap} cycles after the one before")
            lane = frame_lane(14, short_pulses=((6 * 1212, gap),))
            pulses = lane.pulses
            self.assertEqual(pulses[7].cycle - pulses[6].cycle, gap)
            print(f"  W by pulse: {' '.join(str(pulse.window) for pulse in pulses)}")
            self.assertFalse(pulses[7].disturbed)
            self.assert_forms_after(lane, 7)
            if gap < 33:
                self.assertEqual(pulses[7].cm, pulses[6].cm)

    def test_full_fifo_does_not_disturb(self):
        print("stopping the grants until the FIFO fills")
        outcome = control_scenarios.grant_stop(control_scenarios.SHORT, 40, 3 * 1205, after=6,
                                               progress=quiet)
        pulses = outcome.bench.lane.pulses
        full = full_frames(outcome.bench)
        print(f"  blocks dropped at a full FIFO in the frames before pulses {full}")
        self.assertGreater(len(full), 1)
        for index in full:
            self.assertFalse(pulses[index].disturbed)
            self.assertEqual(pulses[index].window, 4 * WORD_BITS * 91)
        self.assertEqual(outcome.bench.lane.disturbed_frames, 2)


class DrainTest(unittest.TestCase):
    def test_drain_count(self):
        print("taking the highest count that the bounds allow")
        self.assertEqual(mapper.drain_count(1269, 1269, 1281), 1280)
        self.assertEqual(mapper.drain_count(1269, 1269, 1500), 1333)
        self.assertEqual(mapper.drain_count(91, 91, 301), 155)
        self.assertEqual(mapper.drain_count(1000, 1269, 1281), 1064)
        self.assertEqual(mapper.drain_count(1400, 1269, 1500), 1336)
        self.assertEqual(mapper.drain_count(5, 5, 0), 0)

    def test_pulse_after_full_frame_applies_drain_count(self):
        print("stopping the grants of 2600-cycle frames for 1900 cycles")
        frames = control_scenarios.MEDIUM
        outcome = control_scenarios.grant_stop(frames, 100, 1900, after=4, progress=quiet)
        pulses = outcome.bench.lane.pulses
        first = full_frames(outcome.bench)[0]
        print(f"  Cm {pulses[first - 1].cm} before the frame with a full FIFO, "
              f"{pulses[first - 1].cm_next} computed for the next, {pulses[first].cm} applied")
        self.assertLess(pulses[first - 1].cm_next, 259)
        self.assertEqual(pulses[first].cm, 259)
        self.assertEqual(pulses[first].cm, mapper.drain_count(pulses[first - 1].cm, 198, 260))


def hold_lane(depth=24, arrival_period=9, arrivals_until=None, cycles=3000):
    lane = davangere_model.OtnLane(davangere_model.LaneConfig(depth, 101, 91))
    contents = []
    arrived = []
    for cycle in range(cycles):
        arrival = cycle % arrival_period == 0 and (arrivals_until is None or cycle < arrivals_until)
        word = transcode.fifo_word(len(arrived), False) if arrival else None
        if arrival:
            arrived.append(cycle)
        lane.step(arrival, cycle % 12 == 0, False, False, word)
        contents.append((len(arrived), len(lane.fifo) + len(lane.buffer)))
    return lane, contents


class HoldTest(unittest.TestCase):
    def test_content_held_at_depth_before_first_pulse(self):
        print("bringing blocks for 3000 cycles before the first pulse")
        lane, contents = hold_lane()
        stored = [content for _, content in contents]
        print(f"  stored blocks from {min(stored[500:])} to {max(stored[500:])} after cycle 500")
        self.assertEqual((min(stored[500:]), max(stored[500:])), (24, 25))

        # Send from the oldest kept block at the pulse, then store past the depth once the
        # grants stop
        arrived = contents[-1][0]
        kept = stored[-1]
        sent = []
        for cycle in range(3000, 7000):
            arrival = cycle % 9 == 0
            word = transcode.fifo_word(arrived + (cycle - 3000) // 9, False) if arrival else None
            visible = lane.step(arrival, cycle < 3600 and cycle % 12 == 0, cycle == 3000, False,
                                word)
            if visible is not None and visible.kind == "data":
                sent.extend(visible.blocks)
        first = lane.pulses[0]
        print(f"  S - D at the first pulse {first.content - first.target} bits")
        self.assertLessEqual(0, first.content - first.target)
        self.assertLessEqual(first.content - first.target, 2 * BLOCK_BITS)
        print(f"  {len(sent)} blocks sent after it, from block {sent[0]} of {arrived} stored")
        self.assertEqual(sent, list(range(arrived - kept, arrived - kept + len(sent))))
        self.assertNotIn(REPLACEMENT_BLOCK, sent)
        stored = len(lane.fifo) + len(lane.buffer)
        print(f"  {stored} blocks stored 3400 cycles after the grants stopped")
        self.assertGreater(stored, 24 + 3300 // 9)

    def test_one_drop_every_other_cycle(self):
        print("bringing a block in every cycle for 120 cycles at depth 8")
        lane, contents = hold_lane(depth=8, arrival_period=1, arrivals_until=120, cycles=400)
        dropped = [arrived - stored for arrived, stored in contents]
        steps = [later - earlier for earlier, later in zip(dropped, dropped[1:])]
        cycles = [cycle for cycle, step in enumerate(steps, start=1) if step]
        print(f"  {dropped[-1]} blocks dropped, {contents[-1][1]} stored at the end")
        self.assertEqual(set(steps), {0, 1})
        self.assertEqual([later - earlier for earlier, later in zip(cycles, cycles[1:])
                          if later < 120], [2] * sum(cycle < 120 for cycle in cycles[1:]))
        self.assertGreater(dropped[119], 50)
        self.assertEqual(contents[-1][1], 8)


class FaultScenarioTest(unittest.TestCase):
    def assert_falls_to_depth(self, outcome, frames):
        bench = outcome.bench
        pulses = bench.pulses_after(outcome.end)
        drain = mapper.drain_count(bench.pulses_after(outcome.start)[0].cm, frames.cm_nominal,
                                   frames.slots)
        settled = next(index for index, pulse in enumerate(pulses)
                       if abs(pulse.error()) <= 2 * BLOCK_BITS)
        errors = [pulse.error() for pulse in pulses]
        print(f"  Cm after the return {[pulse.cm for pulse in pulses[:settled + 1]]}")
        print(f"  S - D after the return {errors}")
        self.assertTrue(pulses[0].full)
        self.assertEqual(pulses[0].cm, min(drain, frames.slots - 1))
        self.assertTrue(all(later < earlier for earlier, later in zip(errors, errors[1:settled + 1])))
        self.assertLessEqual(max(abs(error) for error in errors[settled + 6:]), BLOCK_BITS)

    def assert_no_late_drops(self, outcome):
        bench = outcome.bench
        second = bench.pulses_after(outcome.end)[1].cycle
        early = bench.drops_after(outcome.end) - bench.drops_after(second)
        print(f"  {len(bench.fifo_drops)} blocks dropped, {early} of them from the return to the "
              f"second pulse after it, {bench.drops_after(second)} later")
        self.assertEqual(bench.drops_after(second), 0)
        self.assertEqual(bench.gaps_after(second), 0)

    def test_grant_stop_short_frames(self):
        print("stopping the grants of 1205-cycle frames for 12 frames")
        frames = control_scenarios.SHORT
        outcome = control_scenarios.grant_stop(frames, 40, 12 * frames.cycles, after=24,
                                               progress=quiet)
        self.assert_no_late_drops(outcome)
        self.assert_falls_to_depth(outcome, frames)

    def test_grant_stop_nominal_frame(self):
        print("stopping the grants of the nominal frame for 3300 cycles")
        frames = control_scenarios.NOMINAL
        outcome = control_scenarios.grant_stop(frames, 100, 3300, after=18, progress=quiet)
        self.assert_no_late_drops(outcome)
        self.assert_falls_to_depth(outcome, frames)

    def test_cause_after_full_fifo(self):
        print("stopping the grants of the nominal frame at depth 8, then a cause in the same frame")
        frames = control_scenarios.NOMINAL
        outcome = control_scenarios.grant_stop_cause(frames, 8, 3300, 9000,
                                                     control_scenarios.CYCLES_PER_US // 2,
                                                     after=6, progress=quiet)
        bench = outcome.bench
        pulses = bench.lane.pulses
        ending = full_frames(bench)[0]
        before = pulses[ending - 1]
        drain = mapper.drain_count(before.cm, frames.cm_nominal, frames.slots)
        nominal = mapper.disturbed_count(frames.cm_nominal, frames.slots)
        print(f"  {len(bench.fifo_drops)} blocks dropped, Cm {before.cm} in the frame, "
              f"{pulses[ending].cm} applied at its end, drain count {drain}, "
              f"{pulses[ending + 1].cm} at the next pulse")
        self.assertEqual(full_frames(bench), [ending])
        self.assertTrue(pulses[ending].disturbed)
        self.assertNotEqual(nominal, drain)
        self.assertEqual(pulses[ending].cm, nominal)
        self.assertFalse(pulses[ending].full)
        self.assertEqual(pulses[ending + 1].cm, frames.cm_nominal)

        # No underrun, and replacement blocks only until the first client block after the cause
        reading = outcome.reading()
        late = [cycle for cycle in bench.replacements if cycle > reading]
        errors = [pulse.error() for pulse in bench.pulses[ending + 3:]]
        print(f"  {bench.lane.underruns} underruns, {len(bench.replacements) - len(late)} replacement "
              f"blocks before the first client block after the cause, {len(late)} after it, "
              f"S - D {errors}")
        self.assertGreater(len(bench.replacements), 0)
        self.assertEqual(late, [])
        self.assertEqual(bench.lane.underruns, 0)
        self.assertLessEqual(max(abs(error) for error in errors), BLOCK_BITS)

    def test_short_pulse(self):
        cases = ((control_scenarios.MEDIUM, 211, gap) for gap in (2, 20, 32, 40, 600))
        cases = list(cases) + [(control_scenarios.NOMINAL, 100, 20)]
        for frames, depth, gap in cases:
            outcome = control_scenarios.short_frame(frames, depth, gap, after=10, progress=quiet)
            bench = outcome.bench
            pulses = bench.pulses_after(outcome.end)
            lowest = min(pulse.cm for pulse in pulses)
            errors = [pulse.error() for pulse in pulses]
            print(f"pulse {gap} cycles after another in frames of {frames.cycles}: "
                  f"{len(bench.fifo_drops)} dropped, lowest Cm {lowest}, S - D {errors}")
            self.assertEqual(bench.fifo_drops, [])
            self.assertEqual(bench.gaps_after(0), 0)
            self.assertGreaterEqual(lowest, frames.cm_nominal - 1)
            self.assertLessEqual(max(abs(error) for error in errors[-4:]), BLOCK_BITS)

    def test_otn_reset(self):
        for lead in (3 * control_scenarios.CYCLES_PER_US // 2, 13 * control_scenarios.CYCLES_PER_US):
            outcome = control_scenarios.otn_reset(control_scenarios.NOMINAL, 64, lead, steady=1,
                                                  after=3, progress=quiet)
            bench = outcome.bench
            first = bench.pulses_after(outcome.end)[0]
            print(f"clk_otn reset released {lead} cycles before a pulse: S - D at it "
                  f"{first.error()} bits, {bench.drops_after(outcome.end)} dropped at the FIFO, "
                  f"{bench.reset_drops} in reset")
            self.assertEqual(bench.drops_after(outcome.end), 0)
            self.assertLessEqual(0, first.error())
            self.assertLessEqual(first.error(), 2 * BLOCK_BITS)
            self.assertEqual(bench.gaps_after(outcome.end), 0)
            self.assertEqual([cycle for cycle in bench.replacements if cycle > first.cycle], [])


def comma_after_reset(comma_group):
    # Leave the decoder at RD+ after D3.0 with the same word still held, reset, and bring the
    # comma to the first search. D21.5 is the same code group at either disparity.
    front = receive.ReceiveFront(64)
    flip_group, _ = line_code.encode(0x03, line_code.RD_MINUS)
    neutral_group, _ = line_code.encode(0xB5, line_code.RD_MINUS)
    front.step(flip_group | (neutral_group << 10))
    front.step(flip_group | (neutral_group << 10))
    before = front.decoder.rd
    front.reset()
    front.step(comma_group | (neutral_group << 10))
    front.step(neutral_group | (neutral_group << 10))
    return before, front


class ResetDisparityTest(unittest.TestCase):
    def test_first_comma_after_reset_checked_at_negative_disparity(self):
        minus_comma, _ = line_code.encode(line_code.K28_5, line_code.RD_MINUS)
        plus_comma, _ = line_code.encode(line_code.K28_5, line_code.RD_PLUS)
        self.assertEqual((minus_comma, plus_comma), (0x17C, 0x283))
        for group, expected in ((plus_comma, 1), (minus_comma, 0)):
            before, front = comma_after_reset(group)
            print(f"  K28.5 as 10'h{group:03X} with RD{'+-'[before == 0]} before the reset: "
                  f"{front.disparity_errors} disparity errors")
            self.assertEqual(before, line_code.RD_PLUS)
            self.assertEqual(front.lock_state, receive.VERIFY)
            self.assertEqual(front.disparity_errors, expected)


if __name__ == "__main__":
    unittest.main()
