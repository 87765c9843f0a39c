# Receive front: comma alignment, decoding and hyperframe lock

from dataclasses import dataclass

from parameters import HF_LENGTH_DEFAULT, LOCK_MISSES
import line_code

HUNT = 0
VERIFY = 1
LOCK = 2
STATE_NAMES = ("HUNT", "VERIFY", "LOCK")

WORDS_PER_BLOCK = 4


def effective_hyperframe_length(hf_length):
    return max(16, hf_length & ~3)


@dataclass
class ReceiveOutput:
    symbols: tuple
    block_start: bool
    block_deliver: bool
    hyperframe_start: bool
    lock_state: int
    offset: int
    block: tuple = None


class ReceiveFront:
    def __init__(self, hf_length=HF_LENGTH_DEFAULT):
        self.hf_length = hf_length
        self.reset()

    def reset(self):
        self.previous_word = 0
        self.offset = 0
        self.decoder = line_code.Decoder()
        self.lock_state = HUNT
        self.misses = 0
        self.word_index = 0
        self.hyperframe_words = effective_hyperframe_length(self.hf_length)
        self.block_symbols = None
        self.block_marker = False
        self.code_violations = 0
        self.disparity_errors = 0
        self.lock_losses = 0
        self.hyperframes = 0

    def configure(self, hf_length):
        self.hf_length = hf_length

    def decode_group(self, group):
        symbol, violation, disparity_error = self.decoder.decode(group)
        return (symbol, violation or disparity_error), violation, disparity_error

    def find_comma(self, window):
        for offset in range(20):
            if (window >> offset) & 0x3FF in line_code.K28_5_GROUPS:
                return offset
        return None

    def step(self, rx_data, rx_los=False):
        # Form the 40-bit window, earliest bit in bit 0
        window = (rx_data << 20) | self.previous_word
        self.previous_word = rx_data

        # Search for K28.5 only in HUNT, lowest offset first
        found = False
        if self.lock_state == HUNT and not rx_los:
            offset = self.find_comma(window)
            if offset is not None:
                self.offset = offset
                found = True

        # Decode both groups of the aligned word in time order
        aligned = (window >> self.offset) & 0xFFFFF
        first, first_violation, first_disparity = self.decode_group(aligned & 0x3FF)
        second, second_violation, second_disparity = self.decode_group(aligned >> 10)

        # Count hyperframe words and check each word 0
        counting = False
        check = False
        if rx_los:
            if self.lock_state == LOCK:
                self.lock_losses = (self.lock_losses + 1) & 0xFF
            self.lock_state = HUNT
        elif found:
            self.word_index = 0
            self.hyperframe_words = effective_hyperframe_length(self.hf_length)
            self.lock_state = VERIFY
            self.misses = 0
            counting = True
        elif self.lock_state != HUNT:
            counting = True
            self.word_index += 1
            if self.word_index == self.hyperframe_words:
                self.word_index = 0
                self.hyperframe_words = effective_hyperframe_length(self.hf_length)
                check = True

        # Count errors only on the words that the hyperframe counter counts
        if counting:
            self.code_violations = (self.code_violations + first_violation
                                    + second_violation) & 0xFFFF
            self.disparity_errors = (self.disparity_errors + first_disparity
                                     + second_disparity) & 0xFFFF

        if check:
            match = first == (line_code.K28_5, False)
            if self.lock_state == VERIFY:
                self.lock_state = LOCK if match else HUNT
            elif match:
                self.misses = 0
            else:
                self.misses += 1
                if self.misses == LOCK_MISSES:
                    self.lock_state = HUNT
                    self.lock_losses = (self.lock_losses + 1) & 0xFF
            if self.lock_state == LOCK:
                self.hyperframes = (self.hyperframes + 1) & 0xFF

        # Start a block on every fourth word, delivered when in LOCK
        block_start = counting and self.word_index % WORDS_PER_BLOCK == 0
        block_deliver = block_start and self.lock_state == LOCK
        hyperframe_start = block_start and self.word_index == 0

        # Complete a started block even if lock is lost in its last three words
        completed = None
        if self.block_symbols is not None:
            self.block_symbols.extend((first, second))
            if len(self.block_symbols) == 2 * WORDS_PER_BLOCK:
                completed = (tuple(self.block_symbols), self.block_marker)
                self.block_symbols = None
        elif block_deliver:
            self.block_symbols = [first, second]
            self.block_marker = hyperframe_start

        return ReceiveOutput((first, second), block_start, block_deliver, hyperframe_start,
                             self.lock_state, self.offset, completed)
