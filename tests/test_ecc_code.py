"""Self-test of the (72,64) code reference."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import ecc_code  # noqa: E402
from ecc_code import Status  # noqa: E402

SEED = 72
WORD_COUNT = 16


def random_words(count=WORD_COUNT):
    generator = random.Random(SEED)
    words = [0, (1 << 64) - 1]
    words += [generator.getrandbits(64) for _ in range(count - len(words))]
    return words


def flip(data, check, position):
    """Flip one of the 72 stored bits: 0..63 data, 64..71 check."""
    if position < 64:
        return data ^ (1 << position), check
    return data, check ^ (1 << (position - 64))


def test_columns_follow_rule():
    columns = ecc_code.COLUMNS
    assert len(columns) == 64
    assert len(set(columns)) == 64
    assert all(bin(value).count("1") == 3 for value in columns[:56])
    assert all(bin(value).count("1") == 5 for value in columns[56:])
    assert columns[:56] == sorted(columns[:56])
    assert columns[56:] == [0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57]


def test_known_words():
    # Column 0 is 0x07, and all ones XORs every column together
    assert ecc_code.encode_word(0) == 0
    assert ecc_code.encode_word(1) == 0x07
    all_ones = 0
    for column in ecc_code.COLUMNS:
        all_ones ^= column
    assert ecc_code.encode_word((1 << 64) - 1) == all_ones


def test_clean_words():
    for data in random_words():
        check = ecc_code.encode_word(data)
        assert ecc_code.check_word(data, check) == (data, Status.CLEAN)


def test_every_single_bit_error_is_corrected():
    for data in random_words():
        check = ecc_code.encode_word(data)
        for position in range(72):
            bad_data, bad_check = flip(data, check, position)
            assert ecc_code.check_word(bad_data, bad_check) == (data, Status.CORRECTED)


def test_every_double_bit_error_is_detected():
    for data in random_words():
        check = ecc_code.encode_word(data)
        for first in range(72):
            for second in range(first + 1, 72):
                bad_data, bad_check = flip(data, check, first)
                bad_data, bad_check = flip(bad_data, bad_check, second)
                _, status = ecc_code.check_word(bad_data, bad_check)
                assert status == Status.UNCORRECTABLE


def test_poisoned_word_reads_uncorrectable():
    for data in random_words():
        check = ecc_code.encode_word(data) ^ ecc_code.POISON
        assert ecc_code.check_word(data, check) == (data, Status.UNCORRECTABLE)


def test_granule_layout():
    generator = random.Random(SEED)
    granule = generator.getrandbits(256)
    code = ecc_code.encode_granule(granule, poison=0b0100)
    for word in range(4):
        expected = ecc_code.encode_word(ecc_code.word_of(granule, word))
        if word == 2:
            expected ^= ecc_code.POISON
        assert (code >> (8 * word)) & 0xFF == expected


def test_merge_poisons_only_kept_words():
    generator = random.Random(SEED)
    old = generator.getrandbits(256)
    new = generator.getrandbits(256)
    code = ecc_code.encode_granule(old, poison=0b0011)

    # Word 0 fully rewritten, word 1 keeps one old byte
    mask = 0x000000FF | 0x00007F00
    data, poison, any_corrected, any_poisoned = ecc_code.merge_granule(new, mask, old, code)
    assert poison == 0b0010
    assert any_poisoned
    assert not any_corrected
    assert ecc_code.word_of(data, 0) == ecc_code.word_of(new, 0)
    assert ecc_code.word_of(data, 3) == ecc_code.word_of(old, 3)


def test_merge_corrects_read_back():
    generator = random.Random(SEED + 1)
    old = generator.getrandbits(256)
    new = generator.getrandbits(256)
    code = ecc_code.encode_granule(old)
    damaged = old ^ (1 << 200)
    data, poison, any_corrected, any_poisoned = ecc_code.merge_granule(new, 0, damaged, code)
    assert data == old
    assert poison == 0
    assert any_corrected
    assert not any_poisoned


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_") and callable(value)]
    failed = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
