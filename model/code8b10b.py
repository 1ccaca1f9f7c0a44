# IEEE 802.3 clause 36 code groups, held in link_symbol bit order: bit 0 is
# bit a, the first on the line, and bit 9 is bit j. Running disparity is -1 or +1.

from dataclasses import dataclass

# 5b/6b sub-blocks as abcdei, current RD- then RD+
SIX_BIT = [
    ("100111", "011000"), ("011101", "100010"), ("101101", "010010"), ("110001", "110001"),
    ("110101", "001010"), ("101001", "101001"), ("011001", "011001"), ("111000", "000111"),
    ("111001", "000110"), ("100101", "100101"), ("010101", "010101"), ("110100", "110100"),
    ("001101", "001101"), ("101100", "101100"), ("011100", "011100"), ("010111", "101000"),
    ("011011", "100100"), ("100011", "100011"), ("010011", "010011"), ("110010", "110010"),
    ("001011", "001011"), ("101010", "101010"), ("011010", "011010"), ("111010", "000101"),
    ("110011", "001100"), ("100110", "100110"), ("010110", "010110"), ("110110", "001001"),
    ("001110", "001110"), ("101110", "010001"), ("011110", "100001"), ("101011", "010100"),
]
SIX_BIT_K28 = ("001111", "110000")

# 3b/4b sub-blocks as fghj, RD after the 6b sub-block - then +
FOUR_BIT = [
    ("1011", "0100"), ("1001", "1001"), ("0101", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("1010", "1010"), ("0110", "0110"), ("1110", "0001"),
]
FOUR_BIT_ALTERNATE = ("0111", "1000")
FOUR_BIT_K28 = [
    ("1011", "0100"), ("0110", "1001"), ("1010", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("0101", "1010"), ("1001", "0110"), ("0111", "1000"),
]

K_CODES = (0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE)

K28_0 = 0x1C
K28_1 = 0x3C
K28_2 = 0x5C
K28_3 = 0x7C
K28_5 = 0xBC
K28_6 = 0xDC
K28_7 = 0xFC

# K28.5 as link_symbol bits, sent at RD- and at RD+
COMMA_NEGATIVE = 0x17C
COMMA_POSITIVE = 0x283


def bits_to_int(text):
    return sum(1 << i for i, bit in enumerate(text) if bit == "1")


def sub_block_disparity(value, width, rd):
    ones = bin(value).count("1")
    if 2 * ones > width:
        return 1
    if 2 * ones < width:
        return -1

    # 000111 and 0011 end positive, 111000 and 1100 negative
    if width == 6 and value == bits_to_int("000111"):
        return 1
    if width == 6 and value == bits_to_int("111000"):
        return -1
    if width == 4 and value == bits_to_int("0011"):
        return 1
    if width == 4 and value == bits_to_int("1100"):
        return -1
    return rd


def disparity_after(symbol, rd):
    """Running disparity after a code group, for any ten bits."""
    rd = sub_block_disparity(symbol & 0x3F, 6, rd)
    return sub_block_disparity(symbol >> 6, 4, rd)


def encode(byte, is_control, rd):
    """Return (symbol, rd after) for a data or control character."""
    low = byte & 0x1F
    high = byte >> 5
    column = 0 if rd < 0 else 1
    if is_control:
        if byte not in K_CODES:
            raise ValueError(f"K.{low}.{high} is not a control character")
        six = SIX_BIT_K28[column] if low == 28 else SIX_BIT[low][column]
    else:
        six = SIX_BIT[low][column]
    six_value = bits_to_int(six)
    rd_middle = sub_block_disparity(six_value, 6, rd)

    column = 0 if rd_middle < 0 else 1
    if is_control:
        four = FOUR_BIT_K28[high][column] if low == 28 else FOUR_BIT_ALTERNATE[column]
    elif high == 7 and ((rd_middle < 0 and low in (17, 18, 20)) or (rd_middle > 0 and low in (11, 13, 14))):
        four = FOUR_BIT_ALTERNATE[column]
    else:
        four = FOUR_BIT[high][column]
    symbol = six_value | (bits_to_int(four) << 6)
    return symbol, sub_block_disparity(bits_to_int(four), 4, rd_middle)


def _build_columns():
    columns = {-1: {}, 1: {}}
    for rd in (-1, 1):
        for byte in range(256):
            symbol, _ = encode(byte, False, rd)
            columns[rd][symbol] = (byte, False)
        for byte in K_CODES:
            symbol, _ = encode(byte, True, rd)
            columns[rd][symbol] = (byte, True)
    return columns


COLUMNS = _build_columns()


@dataclass(frozen=True)
class Character:
    byte: int = 0
    is_control: bool = False
    code_error: bool = False
    disparity_error: bool = False

    @property
    def error(self):
        return self.code_error or self.disparity_error


def decode(symbol, rd):
    """Return (Character, rd after). After an error the disparity follows the symbol."""
    found = COLUMNS[rd].get(symbol)
    rd_after = disparity_after(symbol, rd)
    if found is not None:
        return Character(found[0], found[1]), rd_after
    other = COLUMNS[-rd].get(symbol)
    if other is not None:
        return Character(other[0], other[1], disparity_error=True), rd_after
    return Character(code_error=True), rd_after


class Encoder:
    def __init__(self, rd=-1):
        self.rd = rd

    def data(self, byte):
        symbol, self.rd = encode(byte, False, self.rd)
        return symbol

    def control(self, byte):
        symbol, self.rd = encode(byte, True, self.rd)
        return symbol


def character_name(byte, is_control):
    return f"{'K' if is_control else 'D'}{byte & 0x1F}.{byte >> 5}"
