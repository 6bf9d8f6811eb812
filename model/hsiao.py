DATA_BITS = 64
CHECK_BITS = 8
DATA_MASK = (1 << DATA_BITS) - 1

CLEAN = 0
CORRECTED = 1
UNCORRECTABLE = 2


def _data_columns():
    columns = [value for value in range(256) if bin(value).count("1") == 3]
    for j in range(8):
        triple = (1 << j) | (1 << ((j + 1) % 8)) | (1 << ((j + 2) % 8))
        columns.append(~triple & 0xFF)
    return tuple(columns)


DATA_COLUMNS = _data_columns()
CHECK_COLUMNS = tuple(1 << j for j in range(CHECK_BITS))

# Check bits of every byte value at every byte position
_BYTE_CHECK = []
for _position in range(8):
    _table = []
    for _value in range(256):
        _check = 0
        for _bit in range(8):
            if _value >> _bit & 1:
                _check ^= DATA_COLUMNS[8 * _position + _bit]
        _table.append(_check)
    _BYTE_CHECK.append(tuple(_table))

_SYNDROME_TO_BIT = {column: bit for bit, column in enumerate(DATA_COLUMNS)}
for _bit, _column in enumerate(CHECK_COLUMNS):
    _SYNDROME_TO_BIT[_column] = DATA_BITS + _bit


def check_bits(data):
    check = 0
    for position in range(8):
        check ^= _BYTE_CHECK[position][data >> (8 * position) & 0xFF]
    return check


def encode(data):
    data &= DATA_MASK
    return check_bits(data) << DATA_BITS | data


def decode(codeword):
    data = codeword & DATA_MASK
    syndrome = check_bits(data) ^ (codeword >> DATA_BITS & 0xFF)
    if syndrome == 0:
        return data, CLEAN
    bit = _SYNDROME_TO_BIT.get(syndrome)
    if bit is None:
        return data, UNCORRECTABLE
    if bit < DATA_BITS:
        data ^= 1 << bit
    return data, CORRECTED
