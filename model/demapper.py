# Far-end demapper

from dataclasses import dataclass, field

from parameters import BLOCK_BITS, REPLACEMENT_BLOCK, WORD_BITS
import mapper
import transcode

LANES = 4


@dataclass
class LaneReport:
    frames: int = 0
    cm_values: list = field(default_factory=list)
    residues: list = field(default_factory=list)
    crc8_errors: int = 0
    crc5_errors: int = 0
    spare_errors: int = 0
    slot_mismatches: int = 0
    stuff_errors: int = 0
    unframed_errors: int = 0
    data_words: int = 0
    blocks: int = 0
    replacement_blocks: int = 0
    decode_errors: int = 0
    matched: int = 0
    skipped_at_start: int = 0
    lost: int = 0
    repeated: int = 0
    unknown: int = 0

    def errors(self):
        """Return the counts, by name, that a clean run leaves at zero and this one did not."""
        names = ("crc8_errors", "crc5_errors", "spare_errors", "slot_mismatches", "stuff_errors",
                 "unframed_errors", "decode_errors", "lost", "repeated", "unknown")
        return {name: getattr(self, name) for name in names if getattr(self, name)}


class LaneStream:
    def __init__(self, slots, reference):
        self.slots = slots
        self.report = LaneReport()
        self.bits = 0
        self.fill = 0
        self.frame_words = None
        self.recovered = []
        self.symbols = []
        self.reference_index = {}
        self.expected = None
        if reference is not None:
            for index, block in enumerate(reference):
                self.reference_index.setdefault(block, []).append(index)

    def word(self, value):
        if self.frame_words is None:
            if value != mapper.STUFF_WORD:
                self.report.unframed_errors += 1
            return
        self.frame_words.append(value)

    def end_frame(self):
        words = self.frame_words
        self.frame_words = []
        if not words:
            return
        report = self.report
        report.frames += 1

        # Check the count word
        count = mapper.parse_count_word(words[0])
        report.crc8_errors += not count["cm_ok"]
        report.crc5_errors += not count["residue_ok"]
        report.spare_errors += not count["spare_ok"]
        report.cm_values.append(count["cm"])
        report.residues.append(count["residue"])
        cm = count["cm"]

        # Pick the data slots by the modulo rule
        slots = self.slots if self.slots is not None else len(words)
        if len(words) != slots:
            report.slot_mismatches += 1
        for slot, value in enumerate(words[1:], start=1):
            if mapper.is_data_slot(slot, cm, slots):
                report.data_words += 1
                self.bits = (self.bits << WORD_BITS) | value
                self.fill += WORD_BITS
            elif value != mapper.STUFF_WORD:
                report.stuff_errors += 1

        # Cut the stream into blocks, bit 64 first
        while self.fill >= BLOCK_BITS:
            self.fill -= BLOCK_BITS
            block = self.bits >> self.fill
            self.bits &= (1 << self.fill) - 1
            self.block(block)

    def block(self, block):
        report = self.report
        report.blocks += 1
        self.recovered.append(block)
        if block == REPLACEMENT_BLOCK:
            report.replacement_blocks += 1
            return
        symbols = transcode.decode_block(block)
        if symbols is None:
            report.decode_errors += 1
        else:
            self.symbols.append(symbols)
        if not self.reference_index:
            return

        # Place the block in the reference stream
        positions = self.reference_index.get(block)
        if positions is None:
            report.unknown += 1
            return
        if self.expected is None:
            report.skipped_at_start = positions[0]
            self.expected = positions[0]
        later = [position for position in positions if position >= self.expected]
        if later:
            report.lost += later[0] - self.expected
            report.matched += 1
            self.expected = later[0] + 1
        else:
            report.repeated += 1


class Demapper:
    def __init__(self, slots=None, references=None):
        """slots: P per lane, or None to take P from the words of each frame."""
        self.slots = slots if slots is not None else [None] * LANES
        self.references = references if references is not None else [None] * LANES
        self.reset()

    def reset(self):
        self.lanes = [LaneStream(self.slots[lane], self.references[lane]) for lane in range(LANES)]

    def frame(self):
        for lane in self.lanes:
            lane.end_frame()

    def word(self, lane, value):
        self.lanes[lane].word(value)

    def reports(self):
        return [lane.report for lane in self.lanes]


def demap_port_trace(trace, slots=None, references=None, latency=8):
    """trace: per-cycle (otn_frame, (data, lane, valid)) from the first cycle after reset."""
    demapper = Demapper(slots, references)
    frames = [frame for frame, _ in trace]
    for cycle, (_, (data, lane, valid)) in enumerate(trace):
        if cycle >= latency and frames[cycle - latency]:
            demapper.frame()
        if valid:
            demapper.word(lane, data)
    return demapper
