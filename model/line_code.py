# 8b/10b line code

RD_MINUS = 0
RD_PLUS = 1

# 5b/6b sub-blocks (abcdei) for RD- and RD+, indexed by EDCBA
SIX_BIT = (
    ("100111", "011000"),
    ("011101", "100010"),
    ("101101", "010010"),
    ("110001", "110001"),
    ("110101", "001010"),
    ("101001", "101001"),
    ("011001", "011001"),
    ("111000", "000111"),
    ("111001", "000110"),
    ("100101", "100101"),
    ("010101", "010101"),
    ("110100", "110100"),
    ("001101", "001101"),
    ("101100", "101100"),
    ("011100", "011100"),
    ("010111", "101000"),
    ("011011", "100100"),
    ("100011", "100011"),
    ("010011", "010011"),
    ("110010", "110010"),
    ("001011", "001011"),
    ("101010", "101010"),
    ("011010", "011010"),
    ("111010", "000101"),
    ("110011", "001100"),
    ("100110", "100110"),
    ("010110", "010110"),
    ("110110", "001001"),
    ("001110", "001110"),
    ("101110", "010001"),
    ("011110", "100001"),
    ("101011", "010100"),
)
SIX_BIT_K28 = ("001111", "110000")

# 3b/4b sub-blocks (fghj) for RD- and RD+, indexed by HGF
FOUR_BIT = (
    ("1011", "0100"),
    ("1001", "1001"),
    ("0101", "0101"),
    ("1100", "0011"),
    ("1101", "0010"),
    ("1010", "1010"),
    ("0110", "0110"),
    ("1110", "0001"),
)
FOUR_BIT_ALTERNATE_7 = ("0111", "1000")
FOUR_BIT_CONTROL = (
    ("1011", "0100"),
    ("0110", "1001"),
    ("1010", "0101"),
    ("1100", "0011"),
    ("1101", "0010"),
    ("0101", "1010"),
    ("1001", "0110"),
    ("0111", "1000"),
)

# D.x.7 takes the alternate form where the primary one would run five equal bits
ALTERNATE_7_AFTER_RD_MINUS = (17, 18, 20)
ALTERNATE_7_AFTER_RD_PLUS = (11, 13, 14)

# Symbols are 9 bits, {k, byte}
K_FLAG = 0x100
CONTROL_BYTES = (0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE)
CONTROL_SYMBOLS = tuple(K_FLAG | byte for byte in CONTROL_BYTES)
K28_5 = K_FLAG | 0xBC
DATA_SYMBOLS = tuple(range(256))
ALL_SYMBOLS = DATA_SYMBOLS + CONTROL_SYMBOLS


def bits_from_string(pattern):
    return sum(int(character) << index for index, character in enumerate(pattern))


def string_from_bits(value, width):
    return "".join(str((value >> index) & 1) for index in range(width))


def group_string(group):
    text = string_from_bits(group, 10)
    return text[:6] + " " + text[6:]


def sub_block_rd(pattern, rd):
    ones = pattern.count("1")
    zeros = len(pattern) - ones
    if ones > zeros:
        return RD_PLUS
    if zeros > ones:
        return RD_MINUS
    if pattern in ("000111", "0011"):
        return RD_PLUS
    if pattern in ("111000", "1100"):
        return RD_MINUS
    return rd


def encode_strings(symbol, rd):
    k = bool(symbol & K_FLAG)
    byte = symbol & 0xFF
    x = byte & 0x1F
    y = byte >> 5
    if k and symbol not in CONTROL_SYMBOLS:
        raise ValueError(f"no K character for byte 0x{byte:02X}")

    # Encode the 5b/6b sub-block
    if k and x == 28:
        six = SIX_BIT_K28[rd]
    else:
        six = SIX_BIT[x][rd]
    middle_rd = sub_block_rd(six, rd)

    # Encode the 3b/4b sub-block
    if k:
        four = FOUR_BIT_CONTROL[y][middle_rd]
    elif y == 7 and middle_rd == RD_MINUS and x in ALTERNATE_7_AFTER_RD_MINUS:
        four = FOUR_BIT_ALTERNATE_7[middle_rd]
    elif y == 7 and middle_rd == RD_PLUS and x in ALTERNATE_7_AFTER_RD_PLUS:
        four = FOUR_BIT_ALTERNATE_7[middle_rd]
    else:
        four = FOUR_BIT[y][middle_rd]
    return six, four, sub_block_rd(four, middle_rd)


def encode(symbol, rd):
    six, four, end_rd = encode_strings(symbol, rd)
    return bits_from_string(six + four), end_rd


def build_tables():
    encode_table = {}
    decode_table = ({}, {})
    for symbol in ALL_SYMBOLS:
        for rd in (RD_MINUS, RD_PLUS):
            group, end_rd = encode(symbol, rd)
            encode_table[(symbol, rd)] = (group, end_rd)
            if group in decode_table[rd]:
                raise ValueError(f"code group {group_string(group)} used twice")
            decode_table[rd][group] = (symbol, end_rd)
    return encode_table, decode_table


ENCODE_TABLE, DECODE_TABLE = build_tables()
K28_5_GROUPS = (ENCODE_TABLE[(K28_5, RD_MINUS)][0], ENCODE_TABLE[(K28_5, RD_PLUS)][0])


def decode(group, rd):
    """Return (symbol, code_violation, disparity_error, end_rd) for one code group."""
    if group in DECODE_TABLE[rd]:
        symbol, end_rd = DECODE_TABLE[rd][group]
        return symbol, False, False, end_rd
    if group in DECODE_TABLE[1 - rd]:
        symbol, end_rd = DECODE_TABLE[1 - rd][group]
        return symbol, False, True, end_rd

    # Keep the RD of a violation from its own disparity, or unchanged when neutral
    ones = bin(group).count("1")
    if ones > 5:
        end_rd = RD_PLUS
    elif ones < 5:
        end_rd = RD_MINUS
    else:
        end_rd = rd
    return 0, True, False, end_rd


class Encoder:
    def __init__(self, rd=RD_MINUS):
        self.rd = rd

    def encode(self, symbol):
        group, self.rd = ENCODE_TABLE[(symbol, self.rd)]
        return group


class Decoder:
    def __init__(self, rd=RD_MINUS):
        self.rd = rd

    def decode(self, group):
        symbol, violation, disparity_error, self.rd = decode(group, self.rd)
        return symbol, violation, disparity_error
