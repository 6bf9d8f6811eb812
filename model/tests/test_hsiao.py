import itertools

import hsiao


def test_columns_follow_the_specified_rule():
    assert hsiao.DATA_COLUMNS[0] == 0b00000111
    assert hsiao.DATA_COLUMNS[1] == 0b00001011
    assert hsiao.DATA_COLUMNS[55] == 0b11100000
    assert hsiao.DATA_COLUMNS[56] == 0b11111000
    assert hsiao.DATA_COLUMNS[62] == 0b00111110
    assert hsiao.DATA_COLUMNS[63] == 0b01111100
    columns = hsiao.DATA_COLUMNS + hsiao.CHECK_COLUMNS
    assert len(set(columns)) == 72
    assert all(bin(column).count("1") % 2 for column in columns)
    assert [sum(column >> row & 1 for column in columns) for row in range(8)] == [27] * 8


def test_encode_hand_cases():
    assert hsiao.encode(0) == 0
    assert hsiao.encode(1) == 0x07 << 64 | 1
    assert hsiao.encode(1 << 63) == 0x7C << 64 | 1 << 63
    assert hsiao.encode(0x3) == (0x07 ^ 0x0B) << 64 | 0x3
    assert hsiao.encode((1 << 64) - 1) >> 64 == 0x00


def test_every_single_bit_error_is_corrected():
    data = 0x0123456789ABCDEF
    codeword = hsiao.encode(data)
    for bit in range(72):
        assert hsiao.decode(codeword ^ 1 << bit) == (data, hsiao.CORRECTED)
    assert hsiao.decode(codeword) == (data, hsiao.CLEAN)


def test_every_double_bit_error_is_detected():
    codeword = hsiao.encode(0xFEDCBA9876543210)
    for first, second in itertools.combinations(range(72), 2):
        assert hsiao.decode(codeword ^ 1 << first ^ 1 << second)[1] == hsiao.UNCORRECTABLE
