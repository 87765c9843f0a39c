# Reference model self-checks

import math
import shutil
import sys
import tempfile
import unittest
from pathlib import Path
from unittest import mock

REPOSITORY = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "model"))

import davangere_model
import demapper
import gen_vectors
import gray_fifo
import line_code
import mapper
import output_calendar
import receive
import transcode
from parameters import BLOCK_BITS, CM_STEP, REPLACEMENT_BLOCK


def quiet(*_):
    pass


def polynomial_remainder(value, width, generator, degree):
    # Divide value x^degree by the generator polynomial, bit by bit from the top
    dividend = value << degree
    for bit in reversed(range(degree, width + degree)):
        if (dividend >> bit) & 1:
            dividend ^= generator << (bit - degree)
    return dividend


def longest_run(text):
    longest = 1
    run = 1
    for previous, current in zip(text, text[1:]):
        run = run + 1 if previous == current else 1
        longest = max(longest, run)
    return longest


class LineCodeTest(unittest.TestCase):
    def test_known_code_groups(self):
        print("comparing code groups with the standard's values")
        known = {
            (line_code.K28_5, line_code.RD_MINUS): "001111 1010",
            (line_code.K28_5, line_code.RD_PLUS): "110000 0101",
            (0x00, line_code.RD_MINUS): "100111 0100",
            (0x00, line_code.RD_PLUS): "011000 1011",
            (0xB5, line_code.RD_MINUS): "101010 1010",
            (0xF1, line_code.RD_MINUS): "100011 0111",
            (0xF1, line_code.RD_PLUS): "100011 0001",
            (0xEB, line_code.RD_MINUS): "110100 1110",
            (0xEB, line_code.RD_PLUS): "110100 1000",
            (0x1FC, line_code.RD_MINUS): "001111 1000",
            (0x1F7, line_code.RD_MINUS): "111010 1000",
            (0x13C, line_code.RD_MINUS): "001111 1001",
        }
        for (symbol, rd), expected in known.items():
            group, _ = line_code.encode(symbol, rd)
            self.assertEqual(line_code.group_string(group), expected, f"symbol 0x{symbol:03X}")

    def test_table_properties(self):
        print("checking disparity, run length and commas of 268 symbols for each RD")
        for rd in (line_code.RD_MINUS, line_code.RD_PLUS):
            self.assertEqual(len(line_code.DECODE_TABLE[rd]), 268)
            for symbol in line_code.ALL_SYMBOLS:
                group, end_rd = line_code.ENCODE_TABLE[(symbol, rd)]
                text = line_code.string_from_bits(group, 10)
                disparity = 2 * text.count("1") - 10
                self.assertIn(disparity, (0, 2 if rd == line_code.RD_MINUS else -2))
                self.assertEqual(end_rd, rd if disparity == 0 else 1 - rd)
                self.assertLessEqual(longest_run(text), 5)
                has_comma = "0011111" in text or "1100000" in text
                self.assertEqual(has_comma, symbol in (0x13C, 0x1BC, 0x1FC), f"0x{symbol:03X}")

    def test_no_comma_across_data_groups(self):
        print("checking every pair of data code groups for a comma across the boundary")
        for first in line_code.DATA_SYMBOLS:
            for rd in (line_code.RD_MINUS, line_code.RD_PLUS):
                group, middle_rd = line_code.ENCODE_TABLE[(first, rd)]
                head = line_code.string_from_bits(group, 10)
                for second in line_code.DATA_SYMBOLS:
                    tail = line_code.string_from_bits(line_code.ENCODE_TABLE[(second, middle_rd)][0], 10)
                    pair = head + tail
                    self.assertNotIn("0011111", pair[1:-1])
                    self.assertNotIn("1100000", pair[1:-1])
                    self.assertLessEqual(longest_run(pair), 5)

    def test_decode_round_trip(self):
        print("decoding every code group sent")
        for (symbol, rd), (group, end_rd) in line_code.ENCODE_TABLE.items():
            self.assertEqual(line_code.decode(group, rd), (symbol, False, False, end_rd))

    def test_decoder_flags_bad_groups(self):
        print("expecting a code violation and a disparity error on bad groups")
        symbol, violation, disparity_error, end_rd = line_code.decode(0b0000000000, line_code.RD_MINUS)
        self.assertTrue(violation)
        self.assertEqual(end_rd, line_code.RD_MINUS)
        _, violation, _, end_rd = line_code.decode(0b1111111111, line_code.RD_MINUS)
        self.assertTrue(violation)
        self.assertEqual(end_rd, line_code.RD_PLUS)
        plus_group, _ = line_code.encode(line_code.K28_5, line_code.RD_PLUS)
        symbol, violation, disparity_error, end_rd = line_code.decode(plus_group, line_code.RD_MINUS)
        self.assertEqual((symbol, violation, disparity_error), (line_code.K28_5, False, True))
        self.assertEqual(end_rd, line_code.RD_MINUS)
        violations = sum(line_code.decode(group, line_code.RD_MINUS)[1] for group in range(1024))
        print(f"  {violations} of 1024 groups are violations at RD-")
        self.assertGreater(violations, 0)


class TranscodeTest(unittest.TestCase):
    def test_replacement_block(self):
        print("building the replacement block from eight error symbols")
        self.assertEqual(transcode.encode_block(transcode.REPLACEMENT_SYMBOLS), REPLACEMENT_BLOCK)

    def test_block_layout(self):
        print("checking the data and control block layouts")
        data = [(byte, False) for byte in (0x01, 0x23, 0x45, 0x67, 0x89, 0xAB, 0xCD, 0xEF)]
        self.assertEqual(transcode.encode_block(data), 0x0123456789ABCDEF)
        mixed = list(data)
        mixed[3] = (line_code.K_FLAG | 0xFD, False)
        mixed[6] = (line_code.K28_5, False)
        self.assertEqual(transcode.encode_block(mixed), 0x1_BA_65_01_23_45_89_AB_EF)
        odd = [(0x00, False)] * 8
        odd[0] = (line_code.K_FLAG | 0x00, False)
        self.assertEqual(transcode.encode_block(odd) >> 56, 0x10D)

    def test_round_trip(self):
        print("decoding 2000 pseudo-random blocks")
        generator = gen_vectors.XorShift(7)
        for _ in range(2000):
            symbols = []
            for _ in range(8):
                draw = generator.below(10)
                if draw < 6:
                    symbols.append((generator.below(256), False))
                elif draw < 9:
                    symbols.append((line_code.CONTROL_SYMBOLS[generator.below(12)], False))
                else:
                    symbols.append((generator.below(512), True))
            block = transcode.encode_block(symbols)
            self.assertLess(block, 1 << BLOCK_BITS)
            self.assertEqual(transcode.decode_block(block), transcode.normalize_symbols(symbols))

    def test_fifo_word(self):
        print("checking the FIFO word fields and parity")
        block = 0x1_0123456789ABCDEF
        word = transcode.fifo_word(block, True)
        self.assertEqual(word & ((1 << 33) - 1), block & ((1 << 33) - 1))
        self.assertEqual((word >> 34) & ((1 << 32) - 1), block >> 33)
        self.assertEqual((word >> 66) & 1, 1)
        self.assertEqual(transcode.parity(word & ((1 << 34) - 1)), 0)
        self.assertEqual(transcode.parity(word >> 34), 0)
        self.assertEqual(transcode.split_fifo_word(word), (block, True, True))

    def test_parity_catches_every_flipped_bit(self):
        print("flipping each of the 68 bits of a FIFO word")
        word = transcode.fifo_word(0x1_8D9DADBDCDDDED7D, False)
        for bit in range(68):
            self.assertFalse(transcode.split_fifo_word(word ^ (1 << bit))[2], f"bit {bit}")

    def test_malformed_blocks_rejected(self):
        print("expecting malformed control blocks to be rejected")
        descending = (1 << 64) | (0xB5 << 56) | (0x25 << 48)
        unused_code = (1 << 64) | (0x0E << 56)
        endless = (1 << 64) | int.from_bytes(bytes(0x80 | (index << 4) for index in range(8)), "big")
        for block in (descending, unused_code, endless):
            self.assertIsNone(transcode.decode_block(block), hex(block))


class GrayPointerTest(unittest.TestCase):
    def test_one_bit_per_step(self):
        for entries in range(4, 17, 2):
            sequence = gray_fifo.pointer_sequence(entries)
            print(f"  {entries} entries: {len(sequence)} pointer values")
            self.assertEqual(len(set(sequence)), 2 * entries)
            self.assertEqual(gray_fifo.bad_steps(sequence), [])

    def test_plain_wrap_fails(self):
        print("expecting a plain modulo-24 Gray count to fail the check")
        plain = [gray_fifo.gray(step) for step in range(24)]
        self.assertEqual(gray_fifo.bad_steps(plain), [23])

    def test_depth_limits(self):
        print("rejecting odd and out-of-range depths")
        for entries in (2, 5, 18):
            with self.assertRaises(ValueError):
                gray_fifo.pointer_range(entries)


def encoded_client(blocks, bit_offset=0):
    return davangere_model.client_words(blocks, bit_offset)


class ReceiveTest(unittest.TestCase):
    hf_length = 64

    def run_front(self, words, los=None):
        front = receive.ReceiveFront(self.hf_length)
        outputs = []
        for index, word in enumerate(words):
            outputs.append(front.step(word, bool(los and los[0] <= index < los[1])))
        return front, outputs

    def test_lock_at_every_offset(self):
        blocks = davangere_model.client_blocks(80, self.hf_length, 0)
        for bit_offset in range(20):
            front, outputs = self.run_front(encoded_client(blocks, bit_offset))
            delivered = [output.block for output in outputs if output.block is not None]
            self.assertEqual(front.lock_state, receive.LOCK, f"offset {bit_offset}")

            # Expect delivery from the block that confirms lock, hyperframe 1
            self.assertEqual(delivered[0][1], True)
            expected = [tuple(block) for block in blocks[16:16 + len(delivered)]]
            self.assertEqual([symbols for symbols, _ in delivered], expected)
            markers = [index for index, (_, marker) in enumerate(delivered) if marker]
            self.assertEqual(markers, list(range(0, len(delivered), 16)))
        print(f"  locked at all 20 offsets, {len(delivered)} blocks at the last one")

    def test_three_misses_lose_lock(self):
        print("removing K28.5 from three hyperframes after lock")
        blocks = davangere_model.client_blocks(160, self.hf_length, 0)
        for number in (32, 48, 64):
            blocks[number][0] = (0xBC, False)
        front, outputs = self.run_front(encoded_client(blocks))
        self.assertEqual(front.lock_losses, 1)
        states = [output.lock_state for output in outputs]
        self.assertIn(receive.HUNT, states[8 + 64 * 4:])
        self.assertEqual(front.lock_state, receive.LOCK)

    def test_two_misses_keep_lock(self):
        print("removing K28.5 from two hyperframes after lock")
        blocks = davangere_model.client_blocks(160, self.hf_length, 0)
        for number in (32, 48):
            blocks[number][0] = (0xBC, False)
        front, outputs = self.run_front(encoded_client(blocks))
        self.assertEqual(front.lock_losses, 0)
        delivered = sum(output.block is not None for output in outputs)
        self.assertEqual(delivered, 160 - 16 - 1)

    def test_verify_failure_returns_to_hunt(self):
        print("removing K28.5 from the hyperframe that should confirm lock")
        blocks = davangere_model.client_blocks(80, self.hf_length, 0)
        blocks[16][0] = (0xBC, False)
        front, outputs = self.run_front(encoded_client(blocks))
        first_delivery = next(index for index, output in enumerate(outputs) if output.block_deliver)
        self.assertEqual(first_delivery, 1 + 8 + 48 * 4)
        self.assertEqual(front.lock_losses, 0)

    def test_errors_counted_only_on_counted_words(self):
        print("sending code violations before and after lock")
        blocks = davangere_model.client_blocks(80, self.hf_length, 0)
        words = encoded_client(blocks)
        words[2] = 0
        front, _ = self.run_front(words[:100])
        self.assertEqual(front.code_violations, 0)
        words[300] = 0
        front, outputs = self.run_front(words[:320])
        self.assertEqual(outputs[300].lock_state, receive.LOCK)
        self.assertEqual(front.code_violations, 2)

    def test_loss_of_signal_forces_hunt(self):
        print("asserting loss of signal in LOCK")
        blocks = davangere_model.client_blocks(120, self.hf_length, 0)
        front, outputs = self.run_front(encoded_client(blocks), los=(200, 210))
        self.assertEqual(outputs[200].lock_state, receive.HUNT)
        self.assertEqual(front.lock_losses, 1)
        self.assertEqual(front.lock_state, receive.LOCK)


class MapperTest(unittest.TestCase):
    def test_crc_against_division(self):
        print("comparing both CRCs with polynomial division")
        for cm in range(1 << 14):
            self.assertEqual(mapper.crc8(cm), polynomial_remainder(cm, 14, 0x10D, 8))
        for residue in range(1 << 10):
            self.assertEqual(mapper.crc5(residue), polynomial_remainder(residue, 10, 0x23, 5))
        self.assertEqual(mapper.crc8(1), 0x0D)
        self.assertEqual(mapper.crc5(1), 0x03)

    def test_count_word(self):
        print("checking the count word fields")
        word = mapper.count_word(1269, 513)
        self.assertEqual(word >> 82, 1269)
        self.assertEqual((word >> 64) & 0x3FF, 513)
        self.assertEqual(word & ((1 << 59) - 1), 0)
        fields = mapper.parse_count_word(word)
        self.assertTrue(fields["cm_ok"] and fields["residue_ok"] and fields["spare_ok"])

    def test_corrupted_crc_detected(self):
        print("flipping each bit of Cm, R and their CRCs")
        word = mapper.count_word(1269, 513)
        for bit in range(59, 96):
            fields = mapper.parse_count_word(word ^ (1 << bit))
            self.assertFalse(fields["cm_ok"] and fields["residue_ok"], f"bit {bit}")
        self.assertFalse(mapper.parse_count_word(word | 1)["spare_ok"])

    def test_slot_rule(self):
        print("checking the accumulator against the modulo rule")
        for slots in (2, 3, 5, 17, 101, 1281):
            for cm in sorted({0, 1, slots // 2, slots - 2, slots - 1} - {-1}):
                pattern = mapper.slot_pattern(slots, cm)
                direct = [mapper.is_data_slot(slot, cm, slots) for slot in range(1, slots)]
                self.assertEqual(pattern, direct)
                self.assertEqual(sum(pattern), cm, f"P {slots} Cm {cm}")

    def test_wrong_rule_fails_the_count(self):
        print("expecting a rule modulo P instead of P-1 to miss Cm")
        slots, cm = 1281, 1269
        wrong = [(slot * cm) % slots < cm for slot in range(1, slots)]
        self.assertNotEqual(sum(wrong), cm)

    def test_gearbox(self):
        print("running the gearbox over 1000 words")
        gearbox = mapper.Gearbox()
        stream = 0
        length = 0
        words = []
        for number in range(1000):
            for _ in range(mapper.blocks_for_word(gearbox.fill)):
                block = (number * 0x1F3D5B79A) & ((1 << 65) - 1)
                gearbox.push(block)
                stream = (stream << 65) | block
                length += 65
            words.append(gearbox.take_word())
            self.assertTrue(0 <= gearbox.fill <= 64)
        sent = 96 * len(words)
        joined = 0
        for word in words:
            joined = (joined << 96) | word
        self.assertEqual(joined, stream >> (length - sent))

    def test_control_law(self):
        print("working the Cm control law by hand")
        window = 4 * 121850
        self.assertEqual(mapper.next_cm(6500, window, 1269, 100, 1269, 1281, False), 1270)
        self.assertEqual(mapper.next_cm(6500 - 60, window, 1269, 100, 1269, 1281, False), 1269)
        self.assertEqual(mapper.next_cm(17809, window, 1200, 100, 1269, 1281, False), 1264)
        self.assertEqual(mapper.next_cm(0, 0, 1269, 100, 1269, 1281, False), 1205)
        self.assertEqual(mapper.next_cm(0, 0, 30, 100, 1269, 1281, False), 94)
        self.assertEqual(mapper.next_cm(17809, 4 * 130000, 1279, 100, 1269, 1281, False), 1280)
        self.assertEqual(mapper.next_cm(6500, window, 1000, 100, 1269, 1281, True), 1064)
        self.assertEqual(mapper.next_cm(520, 4 * 8868, 92, 0, 92, 101, False),
                         mapper.next_cm(520, 4 * 8868, 92, 8, 92, 101, False))
        self.assertEqual(mapper.effective_depth(255), 240)

        # Round at half a word of 2 S + W, where W can be odd
        self.assertEqual(mapper.next_cm(6500, 487392, 1269, 100, 1269, 1281, False), 1270)
        self.assertEqual(mapper.next_cm(6500, 487391, 1269, 100, 1269, 1281, False), 1269)

    def test_arrival_window(self):
        print("summing the arrivals of the last clean frames")
        self.assertEqual(mapper.arrival_window([121850], 1269), 487400)
        self.assertEqual(mapper.arrival_window([121800, 121850, 121900], 1269), 487600)
        self.assertEqual(mapper.arrival_window([1, 121800, 121850, 121900, 121830], 1269), 487380)

    def test_fraction(self):
        print("checking the fractional content term")
        self.assertEqual([mapper.fraction_bits(cycles) for cycles in (0, 1, 8, 9, 15)], [0, 7, 58, 65, 65])

    def test_residue(self):
        print("carrying residue bits across frames")
        count = mapper.ResidueCount()
        self.assertEqual([count.bytes_for(blocks) for blocks in (1, 1, 1, 1, 1, 1, 1, 1)],
                         [8, 8, 8, 8, 8, 8, 8, 9])
        self.assertEqual(mapper.next_residue(1000, 100, 2), 52)


class CalendarTest(unittest.TestCase):
    def test_grant_numbering(self):
        print("numbering grants from the frame pulse")
        frames = [0, 0, 1, 0, 0, 0, 0, 1, 0, 0]
        grants = [1, 1, 1, 0, 1, 1, 0, 0, 1, 1]
        numbered = output_calendar.number_grants(frames, grants)
        self.assertEqual(numbered, [(0, 0, 0), (1, 1, 1), (2, 0, 0), (4, 1, 1), (5, 2, 2), (8, 0, 0),
                                    (9, 1, 1)])

    def test_port_latency(self):
        print("sending one frame of grants through the port pipeline")
        configs = [davangere_model.LaneConfig(8, 4, 0) for _ in range(4)]
        side = davangere_model.ClkOtnSide(configs)
        outputs = []
        for cycle in range(50):
            outputs.append(side.step(cycle in (10, 30), cycle in (10, 12, 13, 20, 24, 33)))
        valid = [(cycle, lane) for cycle, (_, lane, flag) in enumerate(outputs) if flag]
        self.assertEqual(valid, [(18, 0), (20, 1), (21, 2), (28, 3), (32, 0), (41, 0)])
        self.assertEqual(outputs[18][0], mapper.count_word(0, 0))
        self.assertEqual(outputs[32][0], mapper.STUFF_WORD)
        self.assertEqual(outputs[41][0], mapper.count_word(0, 0))
        idle = [cycle for cycle in range(50) if cycle not in dict(valid)]
        self.assertTrue(all(outputs[cycle] == (0, 0, False) for cycle in idle))


def lane_frames(lane, frames, slots, period, arrival_period=None, words=None, arrivals_until=None):
    # Drive one lane with a slot every period cycles and P slots per frame
    visible = []
    block_number = 0
    for cycle in range(frames * slots * period + 8):
        frame = cycle % (slots * period) == 0 and cycle < frames * slots * period
        slot = cycle % period == 0 and cycle < frames * slots * period
        arrival = (arrival_period is not None and cycle % arrival_period == 0
                   and (arrivals_until is None or cycle < arrivals_until))
        word = None
        if arrival:
            word = words(block_number) if words else transcode.fifo_word(block_number, False)
            block_number += 1
        visible.append(lane.step(arrival, slot, frame, False, word))
    return [word for word in visible if word is not None]


class LaneTest(unittest.TestCase):
    def test_refill_without_client(self):
        print("running a lane with no client blocks")
        lane = davangere_model.OtnLane(davangere_model.LaneConfig(8, 11, 6))
        words = lane_frames(lane, 4, 11, 12)
        data = [word for word in words if word.kind == "data"]
        self.assertEqual(len(data), 4 * 6)
        self.assertTrue(all(block == REPLACEMENT_BLOCK for word in data for block in word.blocks))
        self.assertEqual(lane.state, davangere_model.REFILL)

    def test_flipped_parity_gives_replacement(self):
        print("sending a block with one flipped bit")
        lane = davangere_model.OtnLane(davangere_model.LaneConfig(8, 101, 92))

        def words(number):
            word = transcode.fifo_word(number, False)
            return word ^ (1 << 40) if number == 30 else word

        sent = lane_frames(lane, 4, 101, 12, arrival_period=9, words=words)
        self.assertEqual(lane.parity_errors, 1)
        blocks = [block for word in sent if word.kind == "data" for block in word.blocks]
        self.assertIn(REPLACEMENT_BLOCK, blocks[blocks.index(29):blocks.index(31)])

    def test_underrun_and_refill(self):
        print("stopping the client to force an underrun")
        lane = davangere_model.OtnLane(davangere_model.LaneConfig(8, 101, 92))
        lane_frames(lane, 8, 101, 12, arrival_period=9, arrivals_until=4000)
        self.assertEqual(lane.underruns, 1)
        self.assertEqual(lane.state, davangere_model.REFILL)
        self.assertTrue(all(abs(pulse.cm_next - pulse.cm) <= CM_STEP for pulse in lane.pulses))

    def test_slot_mismatch(self):
        print("giving a lane one slot more than P")
        lane = davangere_model.OtnLane(davangere_model.LaneConfig(8, 10, 5))
        words = lane_frames(lane, 3, 11, 12)
        self.assertEqual(lane.slot_mismatches, 2)
        self.assertEqual([word.kind for word in words[:11]][-1], "stuff")

    def test_stuff_before_first_pulse(self):
        print("granting slots before the first frame pulse")
        lane = davangere_model.OtnLane(davangere_model.LaneConfig(8, 11, 6))
        sent = []
        for cycle in range(60):
            slot = cycle % 12 == 0
            visible = lane.step(cycle % 9 == 0, slot, cycle == 48, False,
                                transcode.fifo_word(cycle, False) if cycle % 9 == 0 else None)
            if visible is not None:
                sent.append(visible)
        self.assertEqual([word.kind for word in sent], ["stuff"] * 4 + ["count"])
        self.assertEqual(lane.pulses[0].slots, 4)
        self.assertEqual(lane.pulses[0].cm, 6)
        self.assertEqual(lane.slot_mismatches, 0)

    def test_refill_ends_on_the_content_of_the_cycle_before(self):
        print("bringing the eighth block in the cycle of a data slot")
        lane = davangere_model.OtnLane(davangere_model.LaneConfig(8, 3, 2))
        states = []
        for cycle in range(40):
            arrival = 1 <= cycle <= 7 or cycle == 20
            slot = cycle in (0, 20, 32)
            word = transcode.fifo_word(cycle, False) if arrival else None
            lane.step(arrival, slot, cycle == 0, False, word)
            states.append(lane.state)
        self.assertEqual(states[20], davangere_model.REFILL)
        self.assertEqual(states[32], davangere_model.RUN)

    def run_pulses(self, lane, pulses, slots=(), cycles=None):
        words = {}
        for cycle in range(cycles or max(pulses) + 20):
            if cycle == 50:
                lane.configure(davangere_model.LaneConfig(8, 101, 7))
            visible = lane.step(False, cycle in slots, cycle in pulses)
            if visible is not None:
                words[cycle - output_calendar.LANE_WORD_DELAY] = visible
        return words

    def test_close_pulses_after_disturbed_frames(self):
        # Without a client every frame is disturbed, so even a close pulse applies the nominal
        # count that the pulse before it applied
        for gap in (32, 33):
            print(f"pulses {gap} cycles apart on a lane without a client")
            lane = davangere_model.OtnLane(davangere_model.LaneConfig(8, 101, 5))
            self.run_pulses(lane, (0, 100, 100 + gap))
            self.assertEqual([pulse.cm for pulse in lane.pulses], [5, 5, 7])
            self.assertTrue(all(pulse.disturbed for pulse in lane.pulses))

    def test_count_word_takes_counts_four_cycles_late(self):
        for slot, expected in ((196, 5), (197, 7)):
            print(f"count slot {200 - slot} cycles before a pulse")
            lane = davangere_model.OtnLane(davangere_model.LaneConfig(8, 101, 5))
            words = self.run_pulses(lane, (0, 100, 200), slots=(0, slot), cycles=220)
            self.assertEqual(words[slot].kind, "count")
            self.assertEqual(mapper.parse_count_word(words[slot].value)["cm"], expected)

    def test_slots_zero_used_as_one(self):
        print("running a lane with P written as 0")
        lane = davangere_model.OtnLane(davangere_model.LaneConfig(8, 0, 5))
        words = lane_frames(lane, 3, 1, 12)
        self.assertEqual([word.kind for word in words], ["count"] * 3)
        self.assertEqual({mapper.parse_count_word(word.value)["cm"] for word in words}, {0})
        self.assertEqual(lane.slot_mismatches, 0)

    def test_window_restarts_after_a_disturbed_frame(self):
        print("counting clean frames again after loss of signal")
        lane = davangere_model.OtnLane(davangere_model.LaneConfig(8, 101, 92))
        for cycle in range(16 * 1212 + 1):
            arrival = cycle % 9 == 0
            word = transcode.fifo_word(cycle, False) if arrival else None
            lane.step(arrival, cycle % 12 == 0, cycle % 1212 == 0, 7300 <= cycle < 7400, word)

        # Rebuild each pulse's W from the disturbed flags
        clean = []
        forms = []
        for pulse in lane.pulses:
            if pulse.disturbed:
                clean = []
                forms.append("nominal")
                continue
            clean.append(pulse.arrivals)
            expected = sum(clean[-4:]) if len(clean) >= 4 else 4 * clean[-1]
            self.assertEqual(pulse.window, expected)
            forms.append("four" if len(clean) >= 4 else "one")
        print(f"  forms by pulse: {' '.join(forms)}")
        outage = forms.index("nominal", 2)
        self.assertIn("four", forms[:outage])
        after = next(index for index in range(outage, len(forms)) if forms[index] != "nominal")
        self.assertEqual(forms[after:after + 4], ["one", "one", "one", "four"])

    def test_residue_starts_with_frame_zero(self):
        print("counting the residue from the first whole frame")
        lane = davangere_model.OtnLane(davangere_model.LaneConfig(8, 101, 92))
        lane_frames(lane, 4, 101, 12, arrival_period=9)
        residues = [pulse.residue for pulse in lane.pulses]
        blocks = [pulse.blocks for pulse in lane.pulses]
        self.assertGreater(blocks[0], 0)
        self.assertEqual(residues[:2], [0, 0])
        expected = (65 * blocks[1] // 8 - 12 * lane.pulses[0].cm) % 1024
        self.assertEqual(residues[2], expected)


def offset_client_pulses(ppm, frames, settle=10):
    # Run one lane on short frames with blocks every 8.884 cycles shifted by ppm
    period = 1_091_600 / 122_880 * (1 + ppm * 1e-6)
    lane = davangere_model.OtnLane(davangere_model.LaneConfig(24, 101, 92))
    next_arrival = 0
    for cycle in range(frames * 1212 + 6):
        arrival = cycle >= math.ceil(next_arrival * period)
        next_arrival += arrival
        word = transcode.fifo_word(next_arrival, False) if arrival else None
        active = cycle >= 5
        lane.step(arrival, active and (cycle - 5) % 12 == 0, active and (cycle - 5) % 1212 == 0,
                  False, word)
    return [pulse.content - pulse.target for pulse in lane.pulses[settle:]]


class ControlBoundTest(unittest.TestCase):
    # At -81.5 ppm the last block before the pulses drifts across clk_otn edges, and taking
    # A(i-1) alone for the rate puts the content 68 bits over the depth at pulse 20
    def test_content_within_one_block_at_offset(self):
        print("running a client 81.5 ppm slow for 30 short frames")
        deviations = offset_client_pulses(-81.5, 30)
        print(f"  content minus depth from {min(deviations)} to {max(deviations)} bits")
        self.assertLessEqual(max(abs(value) for value in deviations), BLOCK_BITS)

    def test_one_frame_rate_leaves_one_block(self):
        print("running the same client with the rate taken from the last frame alone")
        window = mapper.arrival_window

        def last_frame(history, cm_nominal):
            return 4 * list(history)[-1] if history else window(history, cm_nominal)

        with mock.patch.object(mapper, "arrival_window", last_frame):
            deviations = offset_client_pulses(-81.5, 30)
        print(f"  content minus depth from {min(deviations)} to {max(deviations)} bits")
        self.assertGreater(max(abs(value) for value in deviations), BLOCK_BITS)


class EndToEndTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        print("\nrunning the short-frame scenario")
        cls.scenario = davangere_model.Scenario(frames=24, first_frame=120)
        cls.result = davangere_model.run_scenario(cls.scenario, progress=quiet)

    def test_clean_run(self):
        for lane, report in enumerate(self.result.far_end.reports()):
            print(f"  lane {lane}: {report.frames} frames, {report.matched} blocks matched, "
                  f"{report.replacement_blocks} replacement")
            self.assertEqual(report.errors(), {})
            self.assertGreater(report.matched, 3000)
            self.assertEqual(report.data_words, sum(report.cm_values))
            self.assertEqual(report.lost + report.repeated + report.unknown, 0)

    def test_content_held_within_one_block(self):
        for lane in self.result.side.lanes:
            errors = davangere_model.settled_errors(lane, 4)
            spread = [pulse.content - pulse.target for pulse in lane.pulses[4:]]
            print(f"  content minus depth from {min(spread)} to {max(spread)} bits")
            self.assertEqual(errors, [])

    def test_replay_matches(self):
        print("replaying the scenario's port inputs")
        configs = [davangere_model.LaneConfig(self.scenario.depth, self.scenario.slots,
                                              self.scenario.nominal_cm()) for _ in range(4)]
        lines = list(davangere_model.trace_lines(self.result))
        replayed = list(davangere_model.replay(lines, configs))
        expected = [f"{int(valid)} {lane} {data:024x}" for _, _, (data, lane, valid) in self.result.trace]
        self.assertEqual(replayed, expected)

    def test_corrupted_count_word_detected(self):
        print("corrupting one CRC-8 and one CRC-5 on the port")
        trace = [(frame, port) for frame, _, port in self.result.trace]
        count_cycles = [cycle for cycle, (frame, _) in enumerate(trace) if frame]
        first = count_cycles[5] + 8
        second = count_cycles[6] + 8
        data, lane, valid = trace[first][1]
        trace[first] = (trace[first][0], (data ^ (1 << 75), lane, valid))
        data, lane, valid = trace[second][1]
        trace[second] = (trace[second][0], (data ^ (1 << 60), lane, valid))
        far_end = demapper.demap_port_trace(trace, [self.scenario.slots] * 4, self.result.references)
        report = far_end.reports()[0]
        self.assertEqual((report.crc8_errors, report.crc5_errors), (1, 1))

    def test_reference_changes_detected(self):
        print("demapping against references with one block removed and one added")
        trace = [(frame, port) for frame, _, port in self.result.trace]
        references = [list(reference) for reference in self.result.references]
        matched = self.result.far_end.reports()[1].skipped_at_start
        del references[1][matched + 500]
        far_end = demapper.demap_port_trace(trace, [self.scenario.slots] * 4, references)
        self.assertEqual(far_end.reports()[1].unknown, 1)
        references = [list(reference) for reference in self.result.references]
        references[2].insert(matched + 700, references[2][matched + 600])
        far_end = demapper.demap_port_trace(trace, [self.scenario.slots] * 4, references)
        report = far_end.reports()[2]
        self.assertEqual((report.lost, report.repeated), (1, 0))

    def test_stuff_word_with_data_detected(self):
        print("moving one data word into a stuff slot")
        trace = [(frame, port) for frame, _, port in self.result.trace]
        words = [cycle for cycle, (_, (data, lane, valid)) in enumerate(trace) if valid and lane == 3]

        # Pick a stuff slot that follows a data word, not a count word
        def is_count(cycle):
            fields = mapper.parse_count_word(trace[cycle][1][0])
            return fields["cm_ok"] and fields["residue_ok"] and fields["spare_ok"]

        stuff = next(cycle for index, cycle in enumerate(words) if index > 600
                     and trace[cycle][1][0] == 0 and trace[words[index - 1]][1][0] != 0
                     and not is_count(words[index - 1]))
        data_cycle = words[words.index(stuff) - 1]
        data_port = trace[data_cycle][1]
        trace[stuff] = (trace[stuff][0], data_port)
        trace[data_cycle] = (trace[data_cycle][0], (0, 3, True))
        far_end = demapper.demap_port_trace(trace, [self.scenario.slots] * 4, self.result.references)
        report = far_end.reports()[3]
        self.assertEqual(report.stuff_errors, 1)
        self.assertGreater(report.unknown + report.lost, 0)


class ReferenceMatchTest(unittest.TestCase):
    def test_lost_repeated_unknown(self):
        print("placing recovered blocks in a reference stream")
        stream = demapper.LaneStream(None, [10, 11, 12, 13, 14, 15])
        for block in (11, 12, 12, 14, 99, REPLACEMENT_BLOCK, 15):
            stream.block(block)
        report = stream.report
        self.assertEqual((report.skipped_at_start, report.matched, report.lost, report.repeated),
                         (1, 4, 1, 1))
        self.assertEqual((report.unknown, report.replacement_blocks), (1, 1))


class NegativeScenarioTest(unittest.TestCase):
    def test_wrong_cm_rule_detected(self):
        print("running the mapper with a slot rule modulo P")

        def wrong_decide(accumulator, cm, slots):
            total = accumulator.value + cm
            data = total >= slots
            accumulator.value = total - slots if data else total
            return data

        scenario = davangere_model.Scenario(frames=6, first_frame=120)
        with mock.patch.object(mapper.SlotAccumulator, "decide", wrong_decide):
            result = davangere_model.run_scenario(scenario, progress=quiet)
        errors = result.far_end.reports()[0].errors()
        print(f"  far end reports {errors}")
        self.assertIn("stuff_errors", errors)

    def test_wrong_control_fails_the_latency_check(self):
        print("running the mapper with Cm held two words over nominal")
        scenario = davangere_model.Scenario(frames=8, first_frame=120)
        with mock.patch.object(mapper, "next_cm", lambda *arguments: arguments[4] + 2):
            result = davangere_model.run_scenario(scenario, progress=quiet)
        self.assertNotEqual(davangere_model.settled_errors(result.side.lanes[0], 4), [])

    def test_outage_recovers(self):
        print("asserting loss of signal on lane 1 for 500 clk_rx cycles")
        scenario = davangere_model.Scenario(frames=16, first_frame=120, outages=((1, 4000, 4500),))
        result = davangere_model.run_scenario(scenario, progress=quiet)
        report = result.far_end.reports()[1]
        print(f"  lane 1: {report.lost} blocks lost to the flush, {report.replacement_blocks} replacement")
        self.assertEqual(set(report.errors()) - {"lost"}, set())
        self.assertLessEqual(report.lost, scenario.depth + 2)
        self.assertEqual(report.repeated, 0)
        lane = result.side.lanes[1]
        disturbed = [index for index, pulse in enumerate(lane.pulses) if pulse.disturbed]
        self.assertGreater(len(disturbed), 2)
        self.assertEqual(davangere_model.settled_errors(lane, disturbed[-1] + 3), [])
        for other in (0, 2, 3):
            self.assertEqual(result.far_end.reports()[other].errors(), {})


class VectorTest(unittest.TestCase):
    def test_committed_vectors_match(self):
        print("comparing tb/vectors with the generator")
        self.assertEqual(gen_vectors.check(gen_vectors.VECTOR_FOLDER), 0)

    def test_vector_format(self):
        for path in sorted(gen_vectors.VECTOR_FOLDER.glob("*.hex")):
            lines = path.read_text().splitlines()
            print(f"  {path.name}: {len(lines) - 2} values, {path.stat().st_size} bytes")
            self.assertLess(path.stat().st_size, 100_000)
            self.assertTrue(lines[0].startswith("// Generated by model/gen_vectors.py"))
            self.assertTrue(lines[1].startswith("//"))
            widths = {len(line) for line in lines[2:]}
            self.assertEqual(len(widths), 1)
            for line in lines[2:]:
                int(line, 16)

    def test_check_fails_on_edited_file(self):
        print("editing one vector line in a copy and expecting the check to fail")
        with tempfile.TemporaryDirectory() as scratch:
            copy = Path(scratch) / "vectors"
            shutil.copytree(gen_vectors.VECTOR_FOLDER, copy)
            path = copy / "count_words.hex"
            lines = path.read_text().splitlines()
            lines[5] = lines[5][:-1] + ("0" if lines[5][-1] != "0" else "1")
            path.write_text("\n".join(lines) + "\n")
            self.assertEqual(gen_vectors.check(copy), 1)
            path.unlink()
            self.assertEqual(gen_vectors.check(copy), 1)


if __name__ == "__main__":
    unittest.main()
