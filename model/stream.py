import random

from . import code8b10b as code
from .crc32 import append_crc

CONTROL_NAMES = {
    "K28.0": code.K28_0,
    "K28.1": code.K28_1,
    "K28.2": code.K28_2,
    "K28.3": code.K28_3,
    "K28.4": 0x9C,
    "K28.5": code.K28_5,
    "K28.6": code.K28_6,
    "K28.7": code.K28_7,
    "K23.7": 0xF7,
    "K27.7": 0xFB,
    "K29.7": 0xFD,
    "K30.7": 0xFE,
}

# Ten bits outside both columns that leave the running disparity where it
# was under either the sub-block rule or the whole-symbol rule.
CODE_ERROR_SYMBOL = {-1: code.bits_to_int("1111100000"), 1: code.bits_to_int("0000011111")}

# D0.1 from the other column: both rules leave the disparity unchanged.
DISPARITY_ERROR_SYMBOL = {-1: code.bits_to_int("0110001001"), 1: code.bits_to_int("1001111001")}


def payload(length, seed):
    """Chunk bytes of the given length, the last four the CRC when length >= 4."""
    generator = random.Random(seed)
    if length < 4:
        return generator.randbytes(length)
    return append_crc(generator.randbytes(length - 4))


class LinkStream:
    """Builds one link's code groups from framing events."""

    def __init__(self, rd=-1):
        self.encoder = code.Encoder(rd)
        self.symbols = []
        self.slips = {}

    def control(self, name):
        self.symbols.append(self.encoder.control(CONTROL_NAMES[name]))

    def idle(self, count=1):
        for _ in range(count):
            self.control("K28.5")

    def data(self, values):
        for value in values:
            self.symbols.append(self.encoder.data(value))

    def chunk(self, values):
        self.control("K28.1")
        self.data(values)
        self.control("K28.6")

    def raw(self, symbol):
        self.symbols.append(symbol)
        self.encoder.rd = code.disparity_after(symbol, self.encoder.rd)

    def slip(self, count, filler=0):
        """Insert line bits ahead of the next symbol, moving the symbol boundary."""
        self.slips[len(self.symbols)] = [(filler >> i) & 1 for i in range(count)]

    def code_error(self):
        self.raw(CODE_ERROR_SYMBOL[self.encoder.rd])

    def disparity_error(self):
        self.raw(DISPARITY_ERROR_SYMBOL[self.encoder.rd])

    def event(self, event):
        kind, *arguments = event
        if kind == "idle":
            self.idle(*arguments)
        elif kind == "control":
            self.control(*arguments)
        elif kind == "chunk":
            self.chunk(payload(*arguments))
        elif kind == "bytes":
            self.data(payload(*arguments))
        elif kind == "part":
            length, seed, begin, end = arguments
            self.data(payload(length, seed)[begin:end])
        elif kind == "slip":
            self.slip(*arguments)
        elif kind == "bad_crc":
            values = bytearray(payload(*arguments))
            values[-1] ^= 0x01
            self.chunk(values)
        elif kind == "code_error":
            self.code_error()
        elif kind == "disparity_error":
            self.disparity_error()
        elif kind == "symbol":
            self.raw(*arguments)
        else:
            raise ValueError(f"unknown event {event}")

    def words(self, offset=0, rate=1.0, filler=0):
        """Words of ten line bits, one per cycle, None in cycles with link_valid low.

        ``offset`` filler bits go ahead of the first symbol. A symbol is decoded
        from the word after the one in which it starts, so the words run one
        past the last symbol, padded with zeros that are never decoded.
        """
        bits = [(filler >> i) & 1 for i in range(offset)]
        for index, symbol in enumerate(self.symbols):
            bits += self.slips.get(index, [])
            bits += [(symbol >> i) & 1 for i in range(10)]
        bits += [0] * (-len(bits) % 10 + (10 if offset == 0 else 0))
        values = [sum(bit << i for i, bit in enumerate(bits[start : start + 10])) for start in range(0, len(bits), 10)]
        return pace(values, rate)


def pace(values, rate):
    """Spread words over cycles so that a fraction ``rate`` of cycles carries one."""
    if rate >= 1.0:
        return list(values)
    words = []
    credit = 0.0
    index = 0
    while index < len(values):
        credit += rate
        if credit >= 1.0:
            credit -= 1.0
            words.append(values[index])
            index += 1
        else:
            words.append(None)
    return words


def case_streams(case):
    """Per-link words of a case description, keyed by link number."""
    streams = {}
    for link, description in case["links"].items():
        stream = LinkStream(description.get("rd", -1))
        for event in description["events"]:
            stream.event(event)
        streams[int(link)] = stream.words(
            description.get("offset", 0),
            description.get("rate", 1.0),
            description.get("filler", 0),
        )
    return streams
