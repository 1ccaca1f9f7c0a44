from dataclasses import dataclass

from .delivery import Subchunk

BLOCK_WORDS = 128
ROW_WORDS = 4
BLOCK_ROWS = BLOCK_WORDS // ROW_WORDS
FORMAT_CODE = 0xB1
LINKS_PER_GROUP = 6
GROUPS = 4

TRAILER_VALID = 63
TRAILER_FLAGS = {
    "first": 24,
    "last": 25,
    "truncated": 26,
    "crc_error": 27,
    "code_error": 28,
    "lost": 29,
    "split": 30,
}
TRAILER_FIELDS = (1 << TRAILER_VALID) | (0x1F << 48) | (0x1FF << 32) | (0x7F << 24)


class FormatError(Exception):
    pass


@dataclass(frozen=True)
class Part:
    """One trailer and its bytes as found in a block."""

    link: int
    data: bytes
    first: bool = False
    last: bool = False
    truncated: bool = False
    crc_error: bool = False
    code_error: bool = False
    lost: bool = False
    split: bool = False


def header(group, sequence):
    return (FORMAT_CODE << 56) | (group << 48) | ((sequence & 0xFFFF) << 32)


def trailer(part):
    word = (1 << TRAILER_VALID) | (part.link << 48) | (len(part.data) << 32)
    for name, bit in TRAILER_FLAGS.items():
        if getattr(part, name):
            word |= 1 << bit
    return word


def data_words(data):
    padded = bytes(data) + bytes(-len(data) % 8)
    return [int.from_bytes(padded[i : i + 8], "little") for i in range(0, len(padded), 8)]


def word_count(length):
    return (length + 7) // 8


class BlockBuilder:
    """Packs one group's subchunks into blocks in the order given."""

    def __init__(self, group, sequence=0):
        self.group = group
        self.sequence = sequence
        self.blocks = []
        self.words = None

    def open(self):
        self.words = [header(self.group, self.sequence)]
        self.sequence = (self.sequence + 1) & 0xFFFF

    def close(self):
        if self.words is None:
            return
        self.words += [0] * (BLOCK_WORDS - len(self.words))
        self.blocks.append(self.words)
        self.words = None

    def add(self, link_in_group, subchunk):
        link = LINKS_PER_GROUP * self.group + link_in_group
        data = subchunk.data
        if self.words is None:
            self.open()

        # no subchunk starts in the last word of a block
        if BLOCK_WORDS - len(self.words) < 2:
            self.close()
            self.open()

        room = BLOCK_WORDS - len(self.words)
        if word_count(len(data)) + 1 > room:
            head = data[: 8 * (room - 1)]
            self.words += data_words(head)
            self.words.append(
                trailer(Part(link, head, first=subchunk.first, lost=subchunk.lost, split=True))
            )
            self.close()
            self.open()
            data = data[len(head) :]
            subchunk = Subchunk(
                data,
                last=subchunk.last,
                truncated=subchunk.truncated,
                crc_error=subchunk.crc_error,
                code_error=subchunk.code_error,
            )

        self.words += data_words(data)
        self.words.append(
            trailer(
                Part(
                    link,
                    data,
                    first=subchunk.first,
                    last=subchunk.last,
                    truncated=subchunk.truncated,
                    crc_error=subchunk.crc_error,
                    code_error=subchunk.code_error,
                    lost=subchunk.lost,
                )
            )
        )
        if len(self.words) == BLOCK_WORDS:
            self.close()


def build_blocks(group, subchunks, sequence=0):
    """Blocks for a list of (link in group, Subchunk), the last one closed by timeout."""
    builder = BlockBuilder(group, sequence)
    for link_in_group, subchunk in subchunks:
        builder.add(link_in_group, subchunk)
    builder.close()
    return builder.blocks


def block_rows(words):
    rows = []
    for row in range(BLOCK_ROWS):
        value = 0
        for lane in range(ROW_WORDS):
            value |= words[ROW_WORDS * row + lane] << (64 * lane)
        rows.append(value)
    return rows


def rows_to_blocks(rows):
    """Split host rows, given as (data, last) pairs, into blocks of 128 words."""
    if len(rows) % BLOCK_ROWS:
        raise FormatError(f"{len(rows)} rows is not a whole number of blocks")
    blocks = []
    for start in range(0, len(rows), BLOCK_ROWS):
        words = []
        for offset, (value, last) in enumerate(rows[start : start + BLOCK_ROWS]):
            if last != (offset == BLOCK_ROWS - 1):
                raise FormatError(f"row {start + offset}: host_last is {int(last)} at row {offset} of a block")
            words += [(value >> (64 * lane)) & (2**64 - 1) for lane in range(ROW_WORDS)]
        blocks.append(words)
    return blocks


def parse_trailer(word, where):
    if not word >> TRAILER_VALID & 1:
        raise FormatError(f"{where}: not a trailer ({word:016x})")
    if word & ~TRAILER_FIELDS:
        raise FormatError(f"{where}: reserved trailer bits set ({word:016x})")
    link = (word >> 48) & 0x1F
    count = (word >> 32) & 0x1FF
    flags = {name: bool(word >> bit & 1) for name, bit in TRAILER_FLAGS.items()}
    return link, count, flags


def parse_block(words):
    """Parse one block backwards. Returns (group, sequence, parts in block order)."""
    first_word = words[0]
    if first_word >> 56 != FORMAT_CODE or first_word & ~((0xFF << 56) | (0x3 << 48) | (0xFFFF << 32)):
        raise FormatError(f"bad header {first_word:016x}")
    group = (first_word >> 48) & 0x3
    sequence = (first_word >> 32) & 0xFFFF
    where_block = f"group {group} block {sequence}"

    position = BLOCK_WORDS - 1
    while position > 0 and words[position] == 0:
        position -= 1

    parts = []
    while position > 0:
        where = f"{where_block} word {position}"
        link, count, flags = parse_trailer(words[position], where)
        if link // LINKS_PER_GROUP != group:
            raise FormatError(f"{where}: link {link} is not in group {group}")
        if count > 256:
            raise FormatError(f"{where}: byte count {count}")
        start = position - word_count(count)
        if start < 1:
            raise FormatError(f"{where}: {count} bytes run into the header")
        raw = b"".join(word.to_bytes(8, "little") for word in words[start:position])
        if any(raw[count:]):
            raise FormatError(f"{where}: bytes past the byte count are not zero")
        parts.append(Part(link, raw[:count], **flags))
        position = start - 1

    parts.reverse()
    check_parts(parts, words, where_block)
    return group, sequence, parts


def check_parts(parts, words, where):
    used = 1 + sum(word_count(len(part.data)) + 1 for part in parts)
    for index, part in enumerate(parts):
        if part.split:
            if index != len(parts) - 1 or used != BLOCK_WORDS:
                raise FormatError(f"{where}: split part {index} does not end in word 127")
            if not part.data or part.last or part.truncated or part.crc_error or part.code_error:
                raise FormatError(f"{where}: split part {index} has no data or closing flags")

    # a part of no bytes alone in word 127 was started with one word left
    if used == BLOCK_WORDS and parts and not parts[-1].data:
        raise FormatError(f"{where}: a subchunk starts in word 127")


def parse_host(rows, first_sequence=0):
    """Per-link subchunks from host rows, with the parts of split subchunks joined."""
    blocks = rows_to_blocks(rows)
    expected_sequence = dict.fromkeys(range(GROUPS), first_sequence)
    open_split = {}
    links = {link: [] for link in range(GROUPS * LINKS_PER_GROUP)}

    for words in blocks:
        group, sequence, parts = parse_block(words)
        where = f"group {group} block {sequence}"
        if expected_sequence[group] != sequence:
            raise FormatError(f"{where}: expected sequence {expected_sequence[group]}")
        expected_sequence[group] = (sequence + 1) & 0xFFFF

        for index, part in enumerate(parts):
            head = open_split.pop(group, None)
            if head is not None:
                if index != 0 or part.link != head.link:
                    raise FormatError(f"{where}: split part of link {head.link} is not continued first")
                if part.first or part.lost:
                    raise FormatError(f"{where}: continuation of link {part.link} carries first or lost")
                part = Part(
                    part.link,
                    head.data + part.data,
                    first=head.first,
                    last=part.last,
                    truncated=part.truncated,
                    crc_error=part.crc_error,
                    code_error=part.code_error,
                    lost=head.lost,
                    split=part.split,
                )
            if part.split:
                open_split[group] = part
                continue
            links[part.link].append(
                Subchunk(
                    part.data,
                    first=part.first,
                    last=part.last,
                    truncated=part.truncated,
                    crc_error=part.crc_error,
                    code_error=part.code_error,
                    lost=part.lost,
                )
            )

    if open_split:
        raise FormatError(f"split subchunk never continued in groups {sorted(open_split)}")
    return links
