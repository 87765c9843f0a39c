# Gray pointers of the clock-crossing FIFO

from parameters import FIFO_ENTRIES


def gray(value):
    return value ^ (value >> 1)


def check_entries(entries):
    if entries % 2 or not 4 <= entries <= 16:
        raise ValueError(f"FIFO_ENTRIES must be even and from 4 to 16, not {entries}")


def pointer_range(entries=FIFO_ENTRIES):
    """Return (base, count, width): pointers count from base over 2 x entries values."""
    check_entries(entries)
    width = 1
    while (1 << width) < 2 * entries:
        width += 1
    base = (1 << (width - 1)) - entries
    return base, 2 * entries, width


def pointer_sequence(entries=FIFO_ENTRIES):
    base, count, _ = pointer_range(entries)
    return [gray(base + step) for step in range(count)]


def entry_index(step, entries=FIFO_ENTRIES):
    return step % entries


def bad_steps(sequence):
    """Return the steps, wrap included, that change other than exactly one bit."""
    failures = []
    for step, code in enumerate(sequence):
        following = sequence[(step + 1) % len(sequence)]
        if bin(code ^ following).count("1") != 1:
            failures.append(step)
    return failures
