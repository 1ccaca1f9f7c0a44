from collections import deque
from dataclasses import dataclass, field

from . import code8b10b as code
from .crc32 import residue_ok

COUNTERS = (
    "CODE_ERRORS",
    "DISPARITY_ERRORS",
    "CRC_ERRORS",
    "TRUNCATED",
    "LOST_CHUNKS",
    "LOCK_LOSSES",
    "CHUNKS",
)
COUNTER_LIMIT = 0xFFFF

LOCK_COMMAS = 3
LOSS_WINDOW = 16
LOSS_ERRORS = 4

IDLE = "idle"
IN_CHUNK = "chunk"
DISCARD = "discard"


@dataclass
class Chunk:
    data: bytearray = field(default_factory=bytearray)
    times: list = field(default_factory=list)
    start_time: int = 0
    close_time: int = None
    crc_error: bool = False
    code_error: bool = False

    @property
    def closed(self):
        return self.close_time is not None


class LinkUnit:
    """Aligner, decoder and framer of one link, driven one word at a time."""

    def __init__(self):
        self.previous = 0
        self.locked = False
        self.offset = None
        self.comma_count = 0
        self.rd = -1
        self.history = deque(maxlen=LOSS_WINDOW)
        self.state = IDLE
        self.source_busy = False
        self.chunks = []
        self.counters = dict.fromkeys(COUNTERS, 0)

    def count(self, name):
        self.counters[name] = min(self.counters[name] + 1, COUNTER_LIMIT)

    def word(self, value, time):
        window = self.previous | (value << 10)
        self.previous = value
        if not self.locked:
            self.search(window)
            return

        symbol = (window >> self.offset) & 0x3FF
        character, self.rd = code.decode(symbol, self.rd)
        self.frame(character, time)

        self.history.append(character.error)
        if sum(self.history) >= LOSS_ERRORS:
            self.lose_lock(time)

    def search(self, window):
        for offset in range(10):
            symbol = (window >> offset) & 0x3FF
            if symbol not in (code.COMMA_NEGATIVE, code.COMMA_POSITIVE):
                continue
            if offset == self.offset:
                self.comma_count += 1
            else:
                self.offset = offset
                self.comma_count = 1
            if self.comma_count == LOCK_COMMAS:
                self.locked = True
                self.rd = 1 if symbol == code.COMMA_NEGATIVE else -1
                self.history.clear()
            return

    def lose_lock(self, time):
        self.count("LOCK_LOSSES")
        self.locked = False
        self.offset = None
        self.comma_count = 0
        if self.state == IN_CHUNK:
            self.close(time, code_error=True)
            self.state = DISCARD

    def frame(self, character, time):
        if character.code_error:
            self.count("CODE_ERRORS")
            self.cut(time)
            return
        if character.disparity_error:
            self.count("DISPARITY_ERRORS")
            self.cut(time)
            return

        byte = character.byte
        if character.is_control:
            if byte == code.K28_5:
                return
            if byte == code.K28_2:
                self.source_busy = True
                return
            if byte == code.K28_3:
                self.source_busy = False
                return
            if byte == code.K28_1:
                if self.state == IN_CHUNK:
                    self.count("CODE_ERRORS")
                    self.close(time, code_error=True)
                self.start(time)
                return
            if byte == code.K28_6:
                if self.state == IN_CHUNK:
                    self.end(time)
                elif self.state == IDLE:
                    self.count("CODE_ERRORS")
                return
            self.count("CODE_ERRORS")
            self.cut(time)
            return

        # data and K28.6 of a cut chunk, up to the next K28.1, are dropped without counting
        if self.state == IN_CHUNK:
            self.chunks[-1].data.append(byte)
            self.chunks[-1].times.append(time)
        elif self.state == IDLE:
            self.count("CODE_ERRORS")

    def cut(self, time):
        if self.state == IN_CHUNK:
            self.close(time, code_error=True)
            self.state = DISCARD

    def start(self, time):
        self.chunks.append(Chunk(start_time=time))
        self.state = IN_CHUNK

    def end(self, time):
        chunk = self.chunks[-1]
        if residue_ok(chunk.data):
            self.count("CHUNKS")
        else:
            self.count("CRC_ERRORS")
            chunk.crc_error = True
        chunk.close_time = time
        self.state = IDLE

    def close(self, time, code_error):
        chunk = self.chunks[-1]
        chunk.code_error = code_error
        chunk.close_time = time
        self.state = IDLE


def run_link(words):
    """Run one link over a list of words, one per cycle, None where link_valid is low."""
    unit = LinkUnit()
    for time, value in enumerate(words):
        if value is not None:
            unit.word(value, time)
    return unit
