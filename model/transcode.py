# 64B/65B transcoding and the FIFO word

from parameters import BLOCK_BITS
from line_code import CONTROL_BYTES, K_FLAG

# Control codes in the order of CONTROL_BYTES, and the code for an error symbol
CONTROL_CODES = {K_FLAG | byte: code for code, byte in enumerate(CONTROL_BYTES)}
CODE_SYMBOLS = {code: symbol for symbol, code in CONTROL_CODES.items()}
ERROR_CODE = 0xD
UNUSED_CODES = (0xC, 0xE, 0xF)

BLOCK_MASK = (1 << BLOCK_BITS) - 1
HALF_MASK = (1 << 33) - 1


def is_control(symbol, error):
    return error or bool(symbol & K_FLAG)


def control_code(symbol, error):
    if error:
        return ERROR_CODE
    return CONTROL_CODES.get(symbol, ERROR_CODE)


def encode_block(symbols):
    """symbols: eight (symbol, error) pairs, the first one earliest."""
    if len(symbols) != 8:
        raise ValueError("a block holds eight symbols")
    controls = [position for position, (symbol, error) in enumerate(symbols) if is_control(symbol, error)]
    if not controls:
        block = 0
        for symbol, _ in symbols:
            block = (block << 8) | (symbol & 0xFF)
        return block

    # Put the control bytes first, then the data bytes, both in time order
    payload = []
    for index, position in enumerate(controls):
        symbol, error = symbols[position]
        more = 1 if index + 1 < len(controls) else 0
        payload.append((more << 7) | (position << 4) | control_code(symbol, error))
    for position, (symbol, error) in enumerate(symbols):
        if position not in controls:
            payload.append(symbol & 0xFF)

    block = 1
    for byte in payload:
        block = (block << 8) | byte
    return block


def decode_block(block):
    """Return eight (symbol, error) pairs, or None for a malformed block."""
    payload = [(block >> (56 - 8 * index)) & 0xFF for index in range(8)]
    if not block >> 64:
        return [(byte, False) for byte in payload]

    # Read the control bytes until one has its more bit clear
    controls = {}
    last_position = -1
    index = 0
    while True:
        if index == 8:
            return None
        byte = payload[index]
        index += 1
        position = (byte >> 4) & 0x7
        code = byte & 0xF
        if position <= last_position or code in UNUSED_CODES:
            return None
        last_position = position
        if code == ERROR_CODE:
            controls[position] = (0, True)
        else:
            controls[position] = (CODE_SYMBOLS[code], False)
        if not byte >> 7:
            break

    # Fill the other positions with the data bytes in order
    symbols = []
    for position in range(8):
        if position in controls:
            symbols.append(controls[position])
        else:
            symbols.append((payload[index], False))
            index += 1
    return symbols


def normalize_symbols(symbols):
    """Error symbols and K characters outside the table both come back as errors."""
    result = []
    for symbol, error in symbols:
        if error or (symbol & K_FLAG and symbol not in CONTROL_CODES):
            result.append((0, True))
        else:
            result.append((symbol, False))
    return result


def parity(value):
    return bin(value).count("1") & 1


def fifo_word(block, marker):
    """{p_hi, marker, block[64:33], p_lo, block[32:0]} with even parity per 34-bit half."""
    low = block & HALF_MASK
    high = (int(marker) << 32) | (block >> 33)
    low |= parity(low) << 33
    high |= parity(high) << 33
    return (high << 34) | low


def split_fifo_word(word):
    """Return (block, marker, parity_ok)."""
    low = word & ((1 << 34) - 1)
    high = word >> 34
    block = ((high & ((1 << 32) - 1)) << 33) | (low & HALF_MASK)
    marker = bool((high >> 32) & 1)
    parity_ok = parity(low) == 0 and parity(high) == 0
    return block, marker, parity_ok


REPLACEMENT_SYMBOLS = [(0, True)] * 8
