# Output calendar: grant numbering and the port pipeline

from collections import deque

LANES = 4

# Cycles from a grant to its strobe at the lane, and from the strobe to the lane word
STROBE_DELAY = 2
LANE_WORD_DELAY = 5
PORT_LATENCY = 8


def number_grants(frames, grants):
    """Return (cycle, k, lane) for every grant, from per-cycle frame and grant flags."""
    numbered = []
    count = None
    for cycle, (frame, grant) in enumerate(zip(frames, grants)):
        if frame:
            count = 0
        if grant:
            index = count if count is not None else len(numbered)
            numbered.append((cycle, index, index % LANES))
            if count is not None:
                count += 1
    return numbered


class DelayLine:
    def __init__(self, length, fill=None):
        self.values = deque([fill] * length)

    def shift(self, value):
        self.values.append(value)
        return self.values.popleft()


class OutputCalendar:
    def __init__(self):
        self.reset()

    def reset(self):
        self.frame_register = False
        self.grant_register = False
        self.grant_count = 0
        self.frame_strobe = False
        self.slot_strobes = [False] * LANES
        self.lane_tags = DelayLine(LANE_WORD_DELAY)
        self.port = (0, 0, False)

    def outputs(self):
        """Return the registers seen in this cycle: frame strobe, slot strobes, (data, lane, valid)."""
        return self.frame_strobe, list(self.slot_strobes), self.port

    def clock(self, otn_frame, otn_grant, lane_words):
        # Select the lane word for the slot strobed five cycles ago
        strobed = [lane for lane in range(LANES) if self.slot_strobes[lane]]
        tag = self.lane_tags.shift(strobed[0] if strobed else None)
        if tag is None:
            self.port = (0, 0, False)
        else:
            self.port = (lane_words[tag], tag, True)

        # Number the registered grant, which is grant 0 if it comes with the frame pulse
        index = 0 if self.frame_register else self.grant_count
        self.slot_strobes = [self.grant_register and lane == index % LANES for lane in range(LANES)]
        self.frame_strobe = self.frame_register
        if self.grant_register:
            self.grant_count = (index + 1) % LANES
        else:
            self.grant_count = index

        # Register the port inputs
        self.frame_register = bool(otn_frame)
        self.grant_register = bool(otn_grant)
