"""Reference of the (72,64) Hsiao SEC-DED code used for every 64-bit word of a granule."""

from enum import IntEnum

WORD_BITS = 64
CHECK_BITS = 8
WORDS_PER_GRANULE = 4

# Check byte of a poisoned word is XORed with this, so it reads back uncorrectable
POISON = 0x03


def _columns():
    weight3 = [value for value in range(256) if bin(value).count("1") == 3]
    weight5 = [value for value in range(256) if bin(value).count("1") == 5]
    return weight3 + weight5[:8]


# COLUMNS[i] is the 8-bit column of data bit i
COLUMNS = _columns()
_BIT_OF_COLUMN = {column: index for index, column in enumerate(COLUMNS)}


class Status(IntEnum):
    CLEAN = 0
    CORRECTED = 1
    UNCORRECTABLE = 2


def encode_word(data):
    """Check byte of a 64-bit word."""
    check = 0
    for index in range(WORD_BITS):
        if (data >> index) & 1:
            check ^= COLUMNS[index]
    return check


def syndrome(data, check):
    return check ^ encode_word(data)


def check_word(data, check):
    """Return (data, status) for a stored word. Data is corrected for a single-bit error."""
    value = syndrome(data, check)
    if value == 0:
        return data, Status.CLEAN
    if value in _BIT_OF_COLUMN:
        return data ^ (1 << _BIT_OF_COLUMN[value]), Status.CORRECTED
    if value & (value - 1) == 0:
        return data, Status.CORRECTED
    return data, Status.UNCORRECTABLE


def word_of(granule, word):
    return (granule >> (WORD_BITS * word)) & ((1 << WORD_BITS) - 1)


def encode_granule(granule, poison=0):
    """32-bit code of a 256-bit granule. Bit w of poison marks word w."""
    code = 0
    for word in range(WORDS_PER_GRANULE):
        check = encode_word(word_of(granule, word))
        if (poison >> word) & 1:
            check ^= POISON
        code |= check << (CHECK_BITS * word)
    return code


def merge_granule(buffer_data, valid_mask, read_data, code):
    """Fill a partial granule from its corrected read-back.

    Returns (data, poison, any_corrected, any_poisoned). Byte b comes from buffer_data where bit b of
    valid_mask is set, else from the corrected read-back. A word is poisoned when it read back
    uncorrectable and keeps at least one old byte. any_corrected counts every corrected word, also one
    whose bytes were all replaced.
    """
    data = 0
    poison = 0
    any_corrected = False
    for word in range(WORDS_PER_GRANULE):
        check = (code >> (CHECK_BITS * word)) & 0xFF
        old_word, status = check_word(word_of(read_data, word), check)
        new_word = word_of(buffer_data, word)
        word_mask = (valid_mask >> (8 * word)) & 0xFF
        merged = 0
        for byte in range(8):
            source = new_word if (word_mask >> byte) & 1 else old_word
            merged |= source & (0xFF << (8 * byte))
        data |= merged << (WORD_BITS * word)
        if status == Status.CORRECTED:
            any_corrected = True
        if status == Status.UNCORRECTABLE and word_mask != 0xFF:
            poison |= 1 << word
    return data, poison, any_corrected, poison != 0
