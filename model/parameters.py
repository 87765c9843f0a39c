# Design package parameters

BLOCK_BITS = 65
WORD_BITS = 96
FIFO_WIDTH = 68
FIFO_ENTRIES = 16

DEPTH_DEFAULT = 100
SLOTS_DEFAULT = 1281
CM_NOMINAL_DEFAULT = 1269
HF_LENGTH_DEFAULT = 32768

DEPTH_MIN = 8
DEPTH_MAX = 240
CM_STEP = 64
FRAC_BITS_PER_CYCLE = 1873

# Top of the refill level, which leaves room for the rise after a refill
REFILL_LEVEL_MAX = 244

BUFFER_BLOCKS = 256
REPLACEMENT_BLOCK = 0x1_8D9DADBDCDDDED7D

# Count word fields
CM_BITS = 14
RESIDUE_BITS = 10

# Cycles the Cm state machine takes after a frame pulse
CM_LATENCY = 32

# Receive side
LOCK_MISSES = 3

# Clock rates in kHz
CLK_OTN_KHZ = 1_091_600
CLK_RX_KHZ = 491_520
