# GMP mapper rules

from parameters import (BLOCK_BITS, CM_BITS, CM_STEP, DEPTH_MAX, DEPTH_MIN, FRAC_BITS_PER_CYCLE,
                        REFILL_LEVEL_MAX, RESIDUE_BITS, WORD_BITS)

CRC8_POLYNOMIAL = 0x0D
CRC5_POLYNOMIAL = 0x03
STUFF_WORD = 0
WORD_MASK = (1 << WORD_BITS) - 1

# Clean frames whose arrivals the Cm law sums
WINDOW_FRAMES = 4

# Excess words that the refill level saturates at, either side of zero
EXCESS_MAX = 255


def crc(value, width, polynomial, degree):
    """Shift value in MSB first from a zero register, with no final inversion."""
    register = 0
    mask = (1 << degree) - 1
    for index in reversed(range(width)):
        feedback = ((value >> index) & 1) ^ (register >> (degree - 1))
        register = (register << 1) & mask
        if feedback:
            register ^= polynomial
    return register


def crc8(cm):
    return crc(cm, CM_BITS, CRC8_POLYNOMIAL, 8)


def crc5(residue):
    return crc(residue, RESIDUE_BITS, CRC5_POLYNOMIAL, 5)


def count_word(cm, residue):
    cm &= (1 << CM_BITS) - 1
    residue &= (1 << RESIDUE_BITS) - 1
    word = (cm << 82) | (crc8(cm) << 74) | (residue << 64) | (crc5(residue) << 59)
    return word


def parse_count_word(word):
    cm = (word >> 82) & 0x3FFF
    cm_crc = (word >> 74) & 0xFF
    residue = (word >> 64) & 0x3FF
    residue_crc = (word >> 59) & 0x1F
    return {
        "cm": cm,
        "crc8": cm_crc,
        "residue": residue,
        "crc5": residue_crc,
        "cm_ok": crc8(cm) == cm_crc,
        "residue_ok": crc5(residue) == residue_crc,
        "spare_ok": word & ((1 << 59) - 1) == 0,
    }


def is_data_slot(slot, cm, slots):
    """Slot j of 1 to P-1 carries data when (j x Cm) mod (P-1) < Cm."""
    if slots < 2 or not 1 <= slot <= slots - 1:
        return False
    return (slot * cm) % (slots - 1) < cm


class SlotAccumulator:
    # Hold (j x Cm) mod (P-1) as the mapper does, with one add, compare and subtract per slot
    def __init__(self):
        self.value = 0

    def start(self):
        self.value = 0

    def decide(self, cm, slots):
        if slots < 2:
            return False
        total = self.value + cm
        data = total >= slots - 1
        if data:
            total -= slots - 1
        self.value = total
        return data


def slot_pattern(slots, cm):
    accumulator = SlotAccumulator()
    return [accumulator.decide(cm, slots) for _ in range(1, slots)]


def blocks_for_word(fill):
    return 1 if fill >= 31 else 2


class Gearbox:
    # Keep the 65-bit blocks as one bit stream, block bit 64 first
    def __init__(self):
        self.bits = 0
        self.fill = 0

    def push(self, block):
        self.bits = (self.bits << BLOCK_BITS) | block
        self.fill += BLOCK_BITS

    def take_word(self):
        if self.fill < WORD_BITS:
            raise ValueError("gearbox holds less than one word")
        self.fill -= WORD_BITS
        word = self.bits >> self.fill
        self.bits &= (1 << self.fill) - 1
        return word


def effective_depth(depth):
    return min(max(depth, DEPTH_MIN), DEPTH_MAX)


def fraction_bits(cycles):
    return min(BLOCK_BITS, (cycles * FRAC_BITS_PER_CYCLE) >> 8)


def arrival_window(history, cm_nominal):
    """W in bits from the A of the clean frames since the last frame that was not clean, newest last.

    Four clean frames give the sum of their A, fewer give four times the newest A, and none give
    the arrivals that the nominal count stands for.
    """
    recent = list(history)[-WINDOW_FRAMES:]
    if not recent:
        return WINDOW_FRAMES * WORD_BITS * cm_nominal
    if len(recent) == WINDOW_FRAMES:
        return sum(recent)
    return WINDOW_FRAMES * recent[-1]


def cm_bounds(cm_active, cm_nominal):
    """Lowest and highest Cm(i+1), the step from Cm(i) winning where the two ranges miss each other."""
    low = min(max(cm_nominal - CM_STEP, cm_active - CM_STEP), cm_active + CM_STEP)
    high = max(min(cm_nominal + CM_STEP, cm_active + CM_STEP), cm_active - CM_STEP)
    return low, high


def next_cm(content, window, cm_active, depth, cm_nominal, slots, disturbed):
    """Cm for frame i+1 from S(i), the arrivals W over four frames and Cm(i)."""
    if disturbed:
        target = cm_nominal
    else:
        excess = (2 * content + window - 2 * WORD_BITS * cm_active
                  - 2 * BLOCK_BITS * effective_depth(depth))
        target = max(0, (excess + WORD_BITS) // (2 * WORD_BITS))

    # Bound by the nominal count, then by the step, then keep Cm inside the frame
    cm = min(max(target, cm_nominal - CM_STEP), cm_nominal + CM_STEP)
    cm = min(max(cm, cm_active - CM_STEP), cm_active + CM_STEP)
    return min(max(cm, 0), max(slots - 1, 0))


def drain_count(cm_active, cm_nominal, slots):
    """Cm applied after a frame in which the FIFO was full."""
    return min(cm_bounds(cm_active, cm_nominal)[1], max(slots - 1, 0))


def disturbed_count(cm_nominal, slots):
    """Cm applied at a pulse that ends a disturbed frame, from that frame's nominal count and P.

    The caller clamps it again to P - 1 of the new frame.
    """
    return min(cm_nominal, max(slots - 1, 0))


def frame_excess(cm, cm_nominal):
    """E: the words by which the frame's Cm, within P - 1, lies above (or below) its nominal count."""
    return min(max(cm - cm_nominal, -EXCESS_MAX), EXCESS_MAX)


def refill_level(depth, excess):
    """Blocks that end REFILL in a frame whose Cm lies excess words off the nominal count.

    (excess + 1) // 2 is ceil(excess / 2) for either sign, as the RTL's arithmetic shift gives.
    """
    level = effective_depth(depth) + excess + (excess + 1) // 2
    return min(max(level, DEPTH_MIN), REFILL_LEVEL_MAX)


def refill_ends(cause, blocks, depth, excess):
    """blocks: FIFO count plus buffer fill in the cycle before the decision."""
    return not cause and blocks >= refill_level(depth, excess)


class ResidueCount:
    # Carry the bits left below one byte from one frame to the next
    def __init__(self):
        self.carry = 0

    def bytes_for(self, blocks):
        count, self.carry = divmod(BLOCK_BITS * blocks + self.carry, 8)
        return count

    def bytes_and_carry(self, blocks):
        """Return the bytes and the next carry without taking them."""
        return divmod(BLOCK_BITS * blocks + self.carry, 8)


def next_residue(residue, byte_count, cm):
    return (residue + byte_count - (WORD_BITS // 8) * cm) % (1 << RESIDUE_BITS)
