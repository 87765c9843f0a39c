# Restart after a disturbed frame

import contextlib
import random
import sys
import unittest
from pathlib import Path
from unittest import mock

REPOSITORY = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "model"))

import control_scenarios
import davangere_model
import mapper
import transcode
from parameters import BLOCK_BITS, BUFFER_BLOCKS, CM_STEP

SHORT = control_scenarios.SHORT
NOMINAL = control_scenarios.NOMINAL


def quiet(*_):
    pass


def expected_level(depth, excess):
    depth = min(max(depth, 8), 240)
    excess = min(max(excess, -255), 255)
    half = -(-excess // 2)
    return min(max(depth + excess + half, 8), 244)


class FormerLane(davangere_model.OtnLane):
    # Apply the count computed before the disturbance, as the lane did before the change
    def pulse_count(self, ending, disturbed, finished, full_frame):
        return super().pulse_count(ending, False, finished, full_frame)


def depth_level(depth, excess):
    """Release 2.1's refill level, the depth alone."""
    return mapper.effective_depth(depth)


def release_2_2_level(depth, excess):
    """Release 2.2's refill level: E taken at least 0, the level held at the buffer's size."""
    excess = min(max(excess, 0), 255)
    return min(mapper.effective_depth(depth) + excess + (excess + 1) // 2, BUFFER_BLOCKS)


def former_rules(count=True, level=depth_level):
    """Put back the former pulse count, a former refill level (None keeps the current one), or
    both."""
    stack = contextlib.ExitStack()
    if count:
        stack.enter_context(mock.patch.object(davangere_model, "OtnLane", FormerLane))
    if level is not None:
        stack.enter_context(mock.patch.object(mapper, "refill_level", level))
    return stack


def short_bench(plan, configs=None, cause=(0, 0), depth=40):
    # Run one lane of the 1205-cycle frames, writing each configuration at its cycle
    configs = configs or {}
    bench = control_scenarios.LaneBench(SHORT, depth)
    pulses = set(plan)
    for cycle in range(max(plan) + 1):
        if cycle in configs:
            bench.lane.configure(configs[cycle])
        bench.step(cycle in pulses, cause=cause[0] <= cycle < cause[1])
    return bench


def config(slots=SHORT.slots, cm_nominal=SHORT.cm_nominal, depth=40):
    return davangere_model.LaneConfig(depth, slots, cm_nominal)


class DisturbedCountTest(unittest.TestCase):
    def test_count_function(self):
        print("taking the nominal count within P - 1")
        self.assertEqual(mapper.disturbed_count(1269, 1281), 1269)
        self.assertEqual(mapper.disturbed_count(1300, 1281), 1280)
        self.assertEqual(mapper.disturbed_count(1280, 1281), 1280)
        self.assertEqual(mapper.disturbed_count(5, 1), 0)
        self.assertEqual(mapper.disturbed_count(5, 0), 0)

    def test_pulse_after_cause(self):
        print("writing nominal counts far from Cm and holding a cause in frame 8")
        plan = control_scenarios.pulse_cycles(100, SHORT, 11)
        cause = (plan[8] + 300, plan[8] + 410)
        for cm_nominal in (200, 20, 120):
            bench = short_bench(plan, {plan[7] + 600: config(cm_nominal=cm_nominal),
                                       plan[8] + 600: config(cm_nominal=50)}, cause)
            pulses = bench.lane.pulses
            print(f"  nominal {cm_nominal}: Cm {pulses[8].cm} in frame 8, {pulses[8].cm_next} "
                  f"computed during it, {pulses[9].cm} applied after the cause")
            self.assertFalse(pulses[8].disturbed)
            self.assertTrue(pulses[9].disturbed)
            self.assertEqual(pulses[9].cm, cm_nominal)
            if abs(cm_nominal - pulses[8].cm) > CM_STEP:
                self.assertNotEqual(pulses[9].cm, pulses[8].cm_next)

    def test_clamped_to_both_frames(self):
        plan = control_scenarios.pulse_cycles(100, SHORT, 11)
        cause = (plan[8] + 300, plan[8] + 410)
        cases = ((200, SHORT.slots, 199), (SHORT.slots, 250, 249))
        for ending_slots, next_slots, expected in cases:
            print(f"P {ending_slots} in the frame of the cause and {next_slots} in the next, "
                  f"nominal 300")
            bench = short_bench(plan, {plan[7] + 600: config(ending_slots, 300),
                                       plan[8] + 600: config(next_slots, 300)}, cause)
            pulses = bench.lane.pulses
            print(f"  Cm {pulses[8].cm}, then {pulses[9].cm}")
            self.assertTrue(pulses[9].disturbed)
            self.assertEqual(pulses[9].cm, expected)

    def test_close_pulse(self):
        for gap in (2, 32, 33):
            print(f"pulse {gap} cycles after the one before, with and without a cause between")
            plan = control_scenarios.pulse_cycles(100, SHORT, 11, 8, gap)
            configs = {plan[7] + 600: config(cm_nominal=200)}
            calm = short_bench(plan, configs).lane.pulses
            disturbed = short_bench(plan, configs, (plan[8] + 1, plan[8] + 2)).lane.pulses
            print(f"  Cm {calm[8].cm} before it, {calm[9].cm} without the cause, "
                  f"{disturbed[9].cm} with it, R {calm[9].residue} and {disturbed[9].residue}")
            self.assertFalse(calm[9].disturbed)
            self.assertEqual(calm[9].cm, calm[8].cm if gap < 33 else calm[8].cm_next)
            self.assertTrue(disturbed[9].disturbed)
            self.assertEqual(disturbed[9].cm, 200)

            # R follows the close-pulse rule either way
            self.assertEqual(disturbed[9].residue, calm[9].residue)
            self.assertEqual(calm[9].residue == calm[8].residue, gap < 33)


class DrainAfterCauseTest(unittest.TestCase):
    def test_full_fifo_after_cause(self):
        print("stopping the grants for 3,000 cycles of 1205-cycle frames with a cause early in the stop")
        plan = control_scenarios.pulse_cycles(100, SHORT, 9)
        start = plan[5] + 200
        bench = control_scenarios.LaneBench(SHORT, 40)
        for cycle in range(max(plan) + 1):
            cause = start + 100 <= cycle < start + 210
            bench.step(cycle in plan, not start <= cycle < start + 3000, cause=cause)
        pulses = bench.lane.pulses
        checked = 0
        for earlier, pulse in zip(pulses, pulses[1:]):
            if pulse.disturbed and pulse.full:
                drain = mapper.drain_count(earlier.cm, SHORT.cm_nominal, SHORT.slots)
                print(f"  pulse at cycle {pulse.cycle}: disturbed, FIFO full after the cause, "
                      f"Cm {pulse.cm}, drain count {drain}")
                self.assertEqual(pulse.cm, drain)
                self.assertNotEqual(drain, SHORT.cm_nominal)
                checked += 1
        self.assertGreater(checked, 0, "no disturbed frame held a full FIFO after its cause")


class RefillLevelTest(unittest.TestCase):
    def test_excess(self):
        print("taking E from Cm and the nominal count, signed and within -255 .. 255")
        self.assertEqual(mapper.frame_excess(1280, 1269), 11)
        self.assertEqual(mapper.frame_excess(1269, 1269), 0)
        self.assertEqual(mapper.frame_excess(1205, 1269), -64)
        self.assertEqual(mapper.frame_excess(1280, 1300), -20)
        self.assertEqual(mapper.frame_excess(300, 45), 255)
        self.assertEqual(mapper.frame_excess(300, 44), 255)
        self.assertEqual(mapper.frame_excess(45, 300), -255)
        self.assertEqual(mapper.frame_excess(44, 300), -255)
        self.assertEqual(mapper.frame_excess(0, 16383), -255)

    def test_level(self):
        print("moving the depth by 1.5 blocks a word of E, within 8 .. 244")
        self.assertEqual(mapper.refill_level(100, 11), 117)
        self.assertEqual(mapper.refill_level(100, 1), 102)
        self.assertEqual(mapper.refill_level(100, 2), 103)
        self.assertEqual(mapper.refill_level(3, 4), 14)
        self.assertEqual(mapper.refill_level(100, 0), 100)
        self.assertEqual(mapper.refill_level(255, 0), 240)
        self.assertEqual(mapper.refill_level(100, -7), 90)

    def test_top(self):
        print("holding the level at 244")
        self.assertEqual(mapper.refill_level(240, 11), 244)
        self.assertEqual(mapper.refill_level(227, 11), 244)
        self.assertEqual(mapper.refill_level(226, 11), 243)
        self.assertEqual(mapper.refill_level(200, 64), 244)

    def test_floor(self):
        print("holding the level at 8")
        self.assertEqual(mapper.refill_level(100, -64), 8)
        self.assertEqual(mapper.refill_level(8, -1), 8)
        self.assertEqual(mapper.refill_level(20, -8), 8)
        self.assertEqual(mapper.refill_level(21, -8), 9)

    def test_below_depth(self):
        print("lowering the level for a Cm below the nominal count")
        self.assertEqual(mapper.refill_level(200, -64), 104)
        self.assertEqual(mapper.refill_level(240, -64), 144)
        self.assertEqual(mapper.refill_level(200, -63), 106)

    def test_negative_odd_rounding(self):
        print("rounding half of an odd negative E toward plus infinity")
        self.assertEqual(mapper.refill_level(100, -11), 84)
        self.assertEqual(mapper.refill_level(200, -11), 184)
        self.assertEqual(mapper.refill_level(100, -1), 99)
        self.assertEqual(mapper.refill_level(100, -3), 96)
        self.assertEqual(mapper.refill_level(100, 3), 105)

    def test_saturation(self):
        print("saturating E at +-255 before the level is formed")
        for cm, nominal in ((16383, 0), (300, 45), (1000, 300)):
            excess = mapper.frame_excess(cm, nominal)
            self.assertEqual(excess, 255)
            self.assertEqual(mapper.refill_level(8, excess), 244)
        for cm, nominal in ((0, 16383), (45, 300), (300, 1000)):
            excess = mapper.frame_excess(cm, nominal)
            self.assertEqual(excess, -255)
            self.assertEqual(mapper.refill_level(240, excess), 8)

    def test_every_value(self):
        print("checking every depth from 0 to 255 and E from -300 to 300 against the rule")
        for depth in range(256):
            for excess in range(-300, 301):
                self.assertEqual(mapper.refill_level(depth, mapper.frame_excess(excess, 0)),
                                 expected_level(depth, excess), (depth, excess))

    def test_refill_ends(self):
        print("ending REFILL at the level, never while a cause is active")
        self.assertFalse(mapper.refill_ends(False, 116, 100, 11))
        self.assertTrue(mapper.refill_ends(False, 117, 100, 11))
        self.assertFalse(mapper.refill_ends(True, 272, 100, 11))
        self.assertFalse(mapper.refill_ends(False, 99, 100, 0))
        self.assertTrue(mapper.refill_ends(False, 100, 100, 0))
        self.assertFalse(mapper.refill_ends(False, 243, 240, 20))
        self.assertTrue(mapper.refill_ends(False, 244, 240, 20))
        self.assertFalse(mapper.refill_ends(False, 103, 200, -64))
        self.assertTrue(mapper.refill_ends(False, 104, 200, -64))
        self.assertTrue(mapper.refill_ends(False, 8, 100, -64))


def refill_lane(depth, nominal_before, nominal_after, arrival_period, arrivals_from, slots=101,
                slots_after=None, period=12):
    """Refill a lane in the frame after one without client blocks, the nominal count and P changed
    at the pulse between them. Return the lane, the cycle REFILL ended and the stored blocks by
    cycle."""
    frame = slots * period
    lane = davangere_model.OtnLane(davangere_model.LaneConfig(depth, slots, nominal_before))
    stored = []
    left = None
    for cycle in range(2 * frame):
        if cycle == 50:
            lane.configure(davangere_model.LaneConfig(depth, slots_after or slots, nominal_after))
        arrival = cycle >= arrivals_from and (cycle - arrivals_from) % arrival_period == 0
        word = transcode.fifo_word(cycle, False) if arrival else None
        refilling = lane.state == davangere_model.REFILL
        lane.step(arrival, cycle % period == 0, cycle % frame == 0, False, word)
        if refilling and lane.state == davangere_model.RUN and left is None:
            left = cycle
        stored.append(len(lane.fifo) + len(lane.buffer))
    return lane, left, stored


def expected_exit(level, cm, stored, slots, frame, period=12):
    """First data slot of the second frame whose stored blocks of the cycle before reach level."""
    for slot in range(1, slots):
        cycle = frame + slot * period
        if mapper.is_data_slot(slot, cm, slots) and stored[cycle - 1] >= level:
            return cycle
    return None


class RefillExitTest(unittest.TestCase):
    def check_exit(self, depth, nominal_before, nominal_after, arrival_period, arrivals_from,
                   slots_after=None, excess=None):
        lane, left, stored = refill_lane(depth, nominal_before, nominal_after, arrival_period,
                                         arrivals_from, slots_after=slots_after)
        slots = slots_after or 101
        cm = lane.pulses[1].cm
        level = expected_level(depth, cm - nominal_after)
        exit_cycle = expected_exit(level, cm, stored, slots, 1212)
        depth_cycle = expected_exit(min(max(depth, 8), 240), cm, stored, slots, 1212)
        print(f"  depth {depth}, Cm {cm}, nominal {nominal_after}, P {slots}, blocks every "
              f"{arrival_period} cycles from {arrivals_from}: level {level}, depth stored at "
              f"{depth_cycle}, REFILL ended at {left}, expected at {exit_cycle}")
        self.assertEqual(cm, min(nominal_before, slots - 1))
        if excess is not None:
            self.assertEqual(cm - nominal_after, excess)
        self.assertEqual(left, exit_cycle)
        self.assertIsNotNone(exit_cycle)
        return exit_cycle, depth_cycle

    def test_level_above_depth(self):
        print("refilling with Cm eight words above the nominal count")
        for arrivals_from in range(1212, 1230, 3):
            exit_cycle, depth_cycle = self.check_exit(8, 92, 84, 9, arrivals_from, excess=8)
            self.assertGreater(exit_cycle, depth_cycle)

    def test_level_below_depth(self):
        print("refilling at depth 40 with Cm eight words below the nominal count")
        for arrivals_from in (1212, 1219):
            exit_cycle, _ = self.check_exit(40, 84, 92, 9, arrivals_from, excess=-8)
            with former_rules(count=False):
                _, at_depth, _ = refill_lane(40, 84, 92, 9, arrivals_from)
            print(f"  with the depth as the level REFILL ends at {at_depth}")
            self.assertLess(exit_cycle, at_depth)

    def test_level_at_floor(self):
        print("refilling at depth 8 with Cm eight words below the nominal count")
        for arrivals_from in (1212, 1219):
            exit_cycle, depth_cycle = self.check_exit(8, 84, 92, 9, arrivals_from, excess=-8)
            self.assertEqual(exit_cycle, depth_cycle)

    def test_level_held_at_top(self):
        print("refilling at depth 240 with Cm twelve words above the nominal count")
        for arrivals_from in (1212, 1215):
            exit_cycle, _ = self.check_exit(240, 92, 80, 2, arrivals_from, excess=12)
            stored = refill_lane(240, 92, 80, 2, arrivals_from)[2]
            top_cycle = expected_exit(244, 92, stored, 101, 1212)
            self.assertEqual(exit_cycle, top_cycle)
            unclamped = expected_exit(240 + 12 + 6, 92, stored, 101, 1212)
            print(f"  at the unclamped level of 258 REFILL would end at {unclamped}")
            self.assertTrue(unclamped is None or unclamped > exit_cycle)

    def test_excess_after_clamp(self):
        print("refilling with Cm clamped to a new P - 1 of 89 and a nominal count of 84")
        exit_cycle, depth_cycle = self.check_exit(8, 92, 84, 9, 1212, slots_after=90, excess=5)
        self.assertGreater(exit_cycle, depth_cycle)


class RestartScenarioTest(unittest.TestCase):
    seed = 33

    def run_rules(self, run):
        outcomes = {}
        for rules, count, level in (("new", False, None), ("former", True, depth_level),
                                    ("former count only", True, None),
                                    ("former level only", False, depth_level)):
            with former_rules(count, level):
                outcome = run()
            for line in control_scenarios.restart_lines(outcome):
                print(f"  {rules}: {line}")
            outcomes[rules] = outcome
        return outcomes

    def check_restart(self, outcomes):
        outcome = outcomes["new"]
        bench = outcome.bench
        reading = outcome.reading()
        cycles = [pulse.cycle for pulse in bench.pulses]
        index = next(number for number, cycle in enumerate(cycles) if cycle > outcome.start) - 1
        self.assertGreater(bench.pulses[index].cm, NOMINAL.cm_nominal)
        self.assertEqual(bench.pulses[index + 1].cm, NOMINAL.cm_nominal)
        self.assertEqual(bench.underrun_cycles, [])
        self.assertEqual([cycle for cycle in bench.replacements if cycle > reading], [])
        self.assertEqual(bench.drops_after(outcome.end), 0)
        self.assertEqual(bench.gaps_after(reading + 1), 0)
        self.assertLessEqual(abs(bench.pulses[-1].error()), BLOCK_BITS)

        # The restart waits for the excess of the frame of the cause
        restart = next(entry for entry in bench.lane.restarts if entry[0] >= outcome.end)
        level = expected_level(8, bench.pulses[index].cm - NOMINAL.cm_nominal)
        self.assertEqual(restart[2], level)
        self.assertGreater(level, 8)
        self.assertGreaterEqual(restart[1], level)

        # The former rules underrun after the same cause
        former = outcomes["former"]
        underruns = [cycle for cycle in former.bench.underrun_cycles if cycle >= outcome.start]
        self.assertGreater(len(underruns), 0)
        self.assertGreater(len([cycle for cycle in former.bench.replacements
                                if cycle > former.reading()]), 0)

    def test_depth_fall_then_cause(self):
        cause_at = random.Random(self.seed).randrange(NOMINAL.cycles)
        print(f"depth 100, then 8, and a 100 ns cause at cycle {cause_at} of a frame")
        outcomes = self.run_rules(lambda: control_scenarios.depth_fall_cause(
            NOMINAL, cause_at, progress=quiet))
        self.check_restart(outcomes)

    def test_grant_stop_then_cause(self):
        cause_at = random.Random(self.seed + 1).randrange(NOMINAL.cycles)
        print(f"depth 8, grants stopped for 3300 cycles, and three frames later a 100 ns cause at "
              f"cycle {cause_at} of a frame")
        outcomes = self.run_rules(lambda: control_scenarios.grant_stop_cause(
            NOMINAL, 8, 3300, cause_at, control_scenarios.CAUSE_CYCLES, later=3, progress=quiet))
        self.check_restart(outcomes)


class RefillContentTest(unittest.TestCase):
    """Content once REFILL has ended, under the current level and release 2.2's."""

    def run_rules(self, run):
        outcomes = {}
        for rules, level in (("current", None), ("release 2.2", release_2_2_level)):
            with former_rules(count=False, level=level):
                outcome = run()
            for line in control_scenarios.content_lines(outcome):
                print(f"  {rules}: {line}")
            outcomes[rules] = outcome
        return outcomes

    def restart(self, outcome):
        restart = next((entry for entry in outcome.bench.lane.restarts
                        if entry[0] >= outcome.end), None)
        self.assertIsNotNone(restart, "REFILL did not end after the cause")
        return restart

    def check_current(self, outcome, level):
        bench = outcome.bench
        cycle, blocks, restart_level = self.restart(outcome)
        self.assertEqual(restart_level, level)
        self.assertGreaterEqual(blocks, level)
        self.assertLess(bench.peak_after(cycle), 255)
        self.assertEqual(bench.top_cycles_after(cycle), 0)
        self.assertEqual(bench.full_cycles_after(cycle), 0)
        self.assertEqual(bench.drops_after(outcome.end), 0)
        self.assertEqual([when for when in bench.underrun_cycles if when >= outcome.start], [])
        reading = outcome.reading()
        self.assertEqual([when for when in bench.replacements if when > reading], [])
        self.assertEqual(bench.gaps_after(reading + 1), 0)
        return bench.peak_after(cycle)

    def check_release_2_2(self, outcome, level):
        bench = outcome.bench
        cycle, _, restart_level = self.restart(outcome)
        self.assertEqual(restart_level, level)
        self.assertTrue(bench.top_cycles_after(cycle) > 0 or bench.drops_after(cycle) > 0,
                        "release 2.2's level neither reached the buffer's top nor dropped a block")
        return bench.peak_after(cycle)

    def check_drain_restart(self, frames, depth, drain, before_end):
        outcomes = self.run_rules(lambda: control_scenarios.grant_stop_cause(
            frames, depth, 3300, frames.cycles - before_end, control_scenarios.CAUSE_CYCLES,
            steady=8, after=4, later=1, fifo_entries=4, progress=quiet))
        for outcome in outcomes.values():
            pulse = outcome.bench.pulses[9]
            self.assertTrue(pulse.full)
            self.assertEqual(pulse.cm, drain)
        excess = drain - frames.cm_nominal
        current = self.check_current(outcomes["current"], 244)
        former = self.check_release_2_2(outcomes["release 2.2"],
                                        min(depth + excess + (excess + 1) // 2, 256))
        print(f"  peak content {current} blocks, {former} under release 2.2's level")
        return current, former

    def test_late_restart_on_drain_count(self):
        for before_end in (2700, 3300, 4000):
            print(f"depth 240, 4 FIFO entries, grants stopped for 3300 cycles, then a 100 ns cause "
                  f"{before_end} cycles before the end of the frame on the drain count 1280")
            self.check_drain_restart(NOMINAL, 240, 1280, before_end)

    def test_late_restart_on_wide_frame(self):
        for before_end in (2700, 3300, 4000):
            print(f"P 1601, depth 200, 4 FIFO entries, grants stopped for 3300 cycles, then a "
                  f"100 ns cause {before_end} cycles before the end of the frame on the drain "
                  f"count 1333")
            self.check_drain_restart(control_scenarios.WIDE, 200, 1333, before_end)

    def test_restart_after_depth_rise(self):
        for depth in (200, 240):
            for cause_at in (300, 1500):
                print(f"depth 100, then {depth}, and a 100 ns cause at cycle {cause_at} of the "
                      f"frame that runs below the nominal count")
                outcomes = self.run_rules(lambda: control_scenarios.depth_change_cause(
                    NOMINAL, cause_at, 100, depth, wait=1, frames_after=4, progress=quiet))
                for outcome in outcomes.values():
                    self.assertEqual(outcome.bench.pulses[9].cm, NOMINAL.cm_nominal - 63)
                current = self.check_current(outcomes["current"], depth - 63 - 31)
                former = self.check_release_2_2(outcomes["release 2.2"], depth)
                dropped = outcomes["release 2.2"].bench.drops_after(outcomes["release 2.2"].end)
                self.assertGreater(dropped, 0)
                print(f"  peak content {current} blocks, {former} under release 2.2's level")

                # The current level also holds with the smallest FIFO
                with former_rules(count=False, level=None):
                    small = control_scenarios.depth_change_cause(
                        NOMINAL, cause_at, 100, depth, wait=1, frames_after=4, fifo_entries=4,
                        progress=quiet)
                for line in control_scenarios.content_lines(small):
                    print(f"  current: {line}")
                self.check_current(small, depth - 63 - 31)

    def test_content_command(self):
        print("running the content report of the scenarios, which must fail under release 2.2's "
              "level")
        self.assertEqual(control_scenarios.refill_content(progress=quiet), 0)
        with former_rules(count=False, level=release_2_2_level):
            self.assertEqual(control_scenarios.refill_content(progress=quiet), 1)


if __name__ == "__main__":
    unittest.main()
