import json
import random
import sys
import zlib
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import code8b10b as code  # noqa: E402
from model.block import (  # noqa: E402
    BLOCK_WORDS,
    FormatError,
    block_rows,
    build_blocks,
    header,
    parse_block,
    parse_host,
    rows_to_blocks,
)
from model.crc32 import RESIDUE, append_crc, crc32, residue_ok, update  # noqa: E402
from model.delivery import DeliveredChunk, Subchunk, check_overload, join_subchunks  # noqa: E402
from model.ldec_model import compare_links, merge_full_close, predict  # noqa: E402
from model.link import COUNTERS, run_link  # noqa: E402
from model.stream import LinkStream, case_streams, payload  # noqa: E402

CASES = Path(__file__).resolve().parent / "cases"
FLAG_NAMES = ("first", "last", "truncated", "crc_error", "code_error", "lost")


def flags(text):
    names = set(text.split()) - {"-"}
    unknown = names - set(FLAG_NAMES) - {"split"}
    assert not unknown, f"unknown flags {unknown}"
    return {name: name in names for name in FLAG_NAMES}


def code_group(text):
    return code.bits_to_int(text.replace(" ", ""))


def read_code_groups():
    groups = []
    for line in (CASES / "code_groups.txt").read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        name, six_minus, four_minus, six_plus, four_plus = line.split()
        kind, number = name[0], name[1:]
        low, high = (int(part) for part in number.split("."))
        byte = (high << 5) | low
        groups.append((name, byte, kind == "K", code_group(six_minus + four_minus), code_group(six_plus + four_plus)))
    return groups


# code groups


@pytest.mark.parametrize("name,byte,is_control,minus,plus", read_code_groups())
def test_known_code_groups(name, byte, is_control, minus, plus):
    assert code.encode(byte, is_control, -1)[0] == minus, name
    assert code.encode(byte, is_control, 1)[0] == plus, name

    character, _ = code.decode(minus, -1)
    assert (character.byte, character.is_control, character.error) == (byte, is_control, False)
    character, _ = code.decode(plus, 1)
    assert (character.byte, character.is_control, character.error) == (byte, is_control, False)


def test_comma_forms():
    assert code.encode(code.K28_5, True, -1) == (code.COMMA_NEGATIVE, 1)
    assert code.encode(code.K28_5, True, 1) == (code.COMMA_POSITIVE, -1)
    assert code.COMMA_NEGATIVE == 0x17C and code.COMMA_POSITIVE == 0x283


def test_code_group_balance():
    for rd in (-1, 1):
        assert len(code.COLUMNS[rd]) == 256 + len(code.K_CODES)
    for rd in (-1, 1):
        for byte in range(256):
            for is_control in (False, True):
                if is_control and byte not in code.K_CODES:
                    continue
                symbol, rd_after = code.encode(byte, is_control, rd)
                ones = bin(symbol).count("1")
                assert ones in (4, 5, 6)
                assert rd_after == (rd if ones == 5 else (1 if ones == 6 else -1))
                assert (ones == 6 and rd < 0) or (ones == 4 and rd > 0) or ones == 5


def test_run_length_and_comma_in_random_stream():
    # K28.7 is left out because it forms a comma with the character after it
    generator = random.Random(1)
    encoder = code.Encoder()
    controls = [byte for byte in code.K_CODES if byte != code.K28_7]
    characters = []
    for _ in range(20000):
        if generator.random() < 0.1:
            characters.append((generator.choice(controls), True))
        else:
            characters.append((generator.randrange(256), False))
    bits = ""
    for byte, is_control in characters:
        symbol = encoder.control(byte) if is_control else encoder.data(byte)
        bits += "".join(str((symbol >> i) & 1) for i in range(10))

    assert "111111" not in bits and "000000" not in bits
    comma_starts = {code.K28_1, code.K28_5}
    for position in range(len(bits) - 7):
        if bits[position : position + 7] in ("0011111", "1100000"):
            index, phase = divmod(position, 10)
            assert phase == 0 and characters[index] in [(byte, True) for byte in comma_starts], position


def test_decode_errors():
    d0_1_plus = code.encode(0x20, False, 1)[0]
    character, rd = code.decode(d0_1_plus, -1)
    assert character.disparity_error and not character.code_error and rd == -1

    character, _ = code.decode(code.bits_to_int("1111100000"), -1)
    assert character.code_error and not character.disparity_error

    seen = {symbol for rd in (-1, 1) for symbol in code.COLUMNS[rd]}
    invalid = [symbol for symbol in range(1024) if symbol not in seen]
    assert len(seen) + len(invalid) == 1024
    for symbol in invalid:
        assert code.decode(symbol, -1)[0].code_error and code.decode(symbol, 1)[0].code_error


def test_decode_every_character_both_disparities():
    for rd in (-1, 1):
        for byte in range(256):
            for is_control in (False, True):
                if is_control and byte not in code.K_CODES:
                    continue
                symbol, rd_after = code.encode(byte, is_control, rd)
                character, rd_decoded = code.decode(symbol, rd)
                assert (character.byte, character.is_control, character.error) == (byte, is_control, False)
                assert rd_decoded == rd_after


# crc


def read_crc_vectors():
    vectors = []
    for line in (CASES / "crc_vectors.txt").read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        text, value = line.rsplit(None, 1)
        text = text.strip()
        data = text[1:-1].encode() if text.startswith('"') else bytes.fromhex(text)
        vectors.append((data, int(value, 16)))
    return vectors


@pytest.mark.parametrize("data,value", read_crc_vectors())
def test_crc_vectors(data, value):
    assert crc32(data) == value
    assert zlib.crc32(data) == value


def test_crc_matches_zlib():
    generator = random.Random(2)
    for length in range(300):
        data = generator.randbytes(length)
        assert crc32(data) == zlib.crc32(data)


def test_crc_residue():
    generator = random.Random(3)
    for length in range(0, 64):
        chunk = append_crc(generator.randbytes(length))
        assert update(0xFFFFFFFF, chunk) == RESIDUE
        assert residue_ok(chunk)
        for bit in range(0, 8 * len(chunk), 7):
            damaged = bytearray(chunk)
            damaged[bit // 8] ^= 1 << (bit % 8)
            assert not residue_ok(bytes(damaged))


def test_short_chunks_fail_residue():
    for length in range(4):
        for value in range(256):
            assert not residue_ok(bytes([value]) * length)
    assert residue_ok(bytes(4))


# link unit


def random_chunks(generator, count, shortest=0, longest=300):
    return [payload(generator.randrange(shortest, longest + 1), generator.randrange(1 << 30)) for _ in range(count)]


@pytest.mark.parametrize("offset", range(10))
@pytest.mark.parametrize("rd", (-1, 1))
def test_round_trip_every_offset(offset, rd):
    generator = random.Random(100 * offset + rd)
    chunks = random_chunks(generator, 12, 4, 250)
    stream = LinkStream(rd)
    stream.idle(3)
    for chunk in chunks:
        stream.chunk(chunk)
        stream.idle(generator.randrange(3))
    rate = generator.choice((1.0, 40 / 47, 0.5))
    unit = run_link(stream.words(offset, rate, filler=generator.randrange(1 << offset) if offset else 0))

    assert unit.locked
    assert [bytes(chunk.data) for chunk in unit.chunks] == chunks
    assert not any(chunk.crc_error or chunk.code_error for chunk in unit.chunks)
    assert unit.counters == dict.fromkeys(COUNTERS, 0) | {"CHUNKS": len(chunks)}


def test_round_trip_every_byte():
    stream = LinkStream()
    stream.idle(3)
    stream.chunk(append_crc(bytes(range(256))))
    stream.chunk(append_crc(bytes(range(255, -1, -1))))
    unit = run_link(stream.words(6))
    assert [bytes(chunk.data[:-4]) for chunk in unit.chunks] == [bytes(range(256)), bytes(range(255, -1, -1))]


def test_comma_at_new_offset_restarts_count():
    stream = LinkStream()
    stream.idle(2)
    stream.slip(1)
    stream.idle(2)
    stream.chunk(payload(10, 1))
    assert not run_link(stream.words(0)).locked
    stream.idle(1)
    stream.chunk(payload(10, 2))
    unit = run_link(stream.words(0))
    assert unit.locked and [bytes(chunk.data) for chunk in unit.chunks] == [payload(10, 2)]


@pytest.mark.parametrize("spacing,losses", [(0, 1), (4, 1), (5, 0), (12, 0)])
def test_lock_loss_window(spacing, losses):
    # four errors span 3 * (spacing + 1) + 1 symbols; the window is 16
    stream = LinkStream()
    stream.idle(3)
    for index in range(4):
        stream.code_error()
        if index < 3:
            stream.idle(spacing)
    unit = run_link(stream.words(2))
    assert unit.counters["LOCK_LOSSES"] == losses
    assert unit.counters["CODE_ERRORS"] == 4
    assert unit.locked == (losses == 0)


def load_case(name):
    return json.loads((CASES / name).read_text())


FRAMING_CASES = ["framing_basic.json", "framing_errors.json", "lock.json", "lock_loss.json", "long_chunks.json", "flush.json"]


@pytest.mark.parametrize("name", FRAMING_CASES)
def test_framing_case(name):
    case = load_case(name)
    streams = case_streams(case)
    end_time = max(len(words) for words in streams.values()) + case.get("drain", 0)
    prediction = predict(streams, case.get("chunk_timeout", 512), end_time)
    assert not prediction.uncertain

    for link, expect in case["expect"].items():
        result = prediction.links[int(link)]
        wanted = []
        for length, text, *source in expect["subchunks"]:
            data = payload(*source[0][:2])[source[0][2] :][:length] if source else None
            wanted.append((length, flags(text), data))
        got = [(len(part.data), {name: getattr(part, name) for name in FLAG_NAMES}, part.data) for part in result.subchunks]
        assert len(got) == len(wanted), [str(part) for part in result.subchunks]
        for index, (want, have) in enumerate(zip(wanted, got)):
            assert want[:2] == have[:2], f"link {link} subchunk {index}"
            if want[2] is not None:
                assert want[2] == have[2], f"link {link} subchunk {index} bytes"

        assert result.counters == dict.fromkeys(COUNTERS, 0) | expect["counters"]
        assert result.locked == expect["locked"]
        assert result.source_busy == expect.get("source_busy", False)


def test_flush_near_timeout_is_uncertain():
    stream = LinkStream()
    stream.idle(3)
    stream.control("K28.1")
    stream.data(payload(20, 1)[:10])
    stream.idle(515)
    stream.data(payload(20, 1)[10:])
    stream.control("K28.6")
    prediction = predict({0: stream.words()}, 512)
    assert len(prediction.uncertain) == 1


def test_flush_disabled():
    stream = LinkStream()
    stream.idle(3)
    stream.control("K28.1")
    stream.data(payload(20, 1)[:10])
    stream.idle(2000)
    stream.data(payload(20, 1)[10:])
    stream.control("K28.6")
    assert [str(part) for part in predict({0: stream.words()}, 0).subchunks(0)] == ["20 bytes [first last]"]
    assert [str(part) for part in predict({0: stream.words()}, 512).subchunks(0)] == [
        "10 bytes [first]",
        "10 bytes [last]",
    ]


# block format


def test_block_layout():
    case = load_case("block_layout.json")
    group = case["group"]
    generator = random.Random(4)
    subchunks = [
        (link, Subchunk(generator.randbytes(length), **flags(text))) for link, length, text in case["subchunks"]
    ]
    blocks = build_blocks(group, subchunks)
    assert len(blocks) == 1 + max(part[0] for part in case["parts"])

    for block_index, first_word, trailer_word, link, count, text in case["parts"]:
        words = blocks[block_index]
        trailer = words[trailer_word]
        assert trailer >> 63 == 1
        assert (trailer >> 48) & 0x1F == link
        assert (trailer >> 32) & 0x1FF == count
        assert trailer_word - first_word == (count + 7) // 8
        expected_bits = 0
        for name in text.split():
            if name != "-":
                expected_bits |= 1 << (24 + (*FLAG_NAMES, "split").index(name))
        assert trailer & 0x7F000000 == expected_bits, (block_index, trailer_word)

    used = {(part[0], word) for part in case["parts"] for word in range(part[1], part[2] + 1)}
    for block_index, words in enumerate(blocks):
        assert words[0] == header(group, block_index)
        for word in range(1, BLOCK_WORDS):
            if (block_index, word) not in used:
                assert words[word] == 0, (block_index, word)

    rows = [(row, index == 31) for words in blocks for index, row in enumerate(block_rows(words))]
    links = parse_host(rows)
    for link in range(24):
        assert links[link] == [part for local, part in subchunks if 6 * group + local == link]


def random_subchunks(generator, count):
    subchunks = []
    open_links = set()
    for _ in range(count):
        link = generator.randrange(6)
        length = generator.choice((0, 1, 7, 8, 9, 100, 248, 249, 255, 256, generator.randrange(257)))
        first = link not in open_links
        last = generator.random() < 0.6
        closing = {}
        if last:
            closing = {generator.choice(("truncated", "crc_error", "code_error")): generator.random() < 0.3}
            open_links.discard(link)
        else:
            open_links.add(link)
        subchunks.append(
            (link, Subchunk(generator.randbytes(length), first=first, last=last, lost=first and generator.random() < 0.1, **closing))
        )
    return subchunks


@pytest.mark.parametrize("seed", range(20))
def test_block_round_trip(seed):
    generator = random.Random(seed)
    per_group = {group: random_subchunks(generator, generator.randrange(1, 120)) for group in range(4)}
    blocks = {group: build_blocks(group, subchunks) for group, subchunks in per_group.items()}

    # blocks of different groups interleave on the host port
    order = [group for group in range(4) for _ in blocks[group]]
    generator.shuffle(order)
    taken = dict.fromkeys(range(4), 0)
    rows = []
    for group in order:
        words = blocks[group][taken[group]]
        taken[group] += 1
        rows += [(row, index == 31) for index, row in enumerate(block_rows(words))]

    links = parse_host(rows)
    for group, subchunks in per_group.items():
        for local in range(6):
            assert links[6 * group + local] == [part for link, part in subchunks if link == local]


def one_block():
    generator = random.Random(5)
    blocks = build_blocks(1, [(2, Subchunk(generator.randbytes(50), first=True, last=True)), (3, Subchunk(b"", first=True, last=True, code_error=True))])
    return blocks[0]


@pytest.mark.parametrize(
    "word,bit",
    [(0, 60), (0, 52), (0, 20), (8, 63), (8, 62), (8, 40), (8, 53), (9, 0), (7, 20), (9, 33), (10, 3)],
)
def test_parse_rejects_damaged_block(word, bit):
    words = one_block()
    assert len(parse_block(words)[2]) == 2
    words[word] ^= 1 << bit
    with pytest.raises(FormatError):
        parse_block(words)


def test_parse_rejects_bad_rows():
    rows = [(row, index == 31) for index, row in enumerate(block_rows(one_block()))]
    assert len(rows_to_blocks(rows)) == 1
    with pytest.raises(FormatError):
        rows_to_blocks(rows[:-1])
    with pytest.raises(FormatError):
        rows_to_blocks([(row, index == 30) for index, (row, _) in enumerate(rows)])
    with pytest.raises(FormatError):
        parse_host(rows + rows)


def test_parse_rejects_subchunk_in_last_word():
    words = [header(0, 0)] + [0] * 127
    for index in range(1, 127, 2):
        words[index] = 0x0101010101010101
        words[index + 1] = (1 << 63) | (8 << 32) | (1 << 24) | (1 << 25)
    words[127] = (1 << 63) | (1 << 24) | (1 << 25)
    with pytest.raises(FormatError):
        parse_block(words)
    words[127] = 0
    assert len(parse_block(words)[2]) == 63


def test_parse_rejects_unfinished_split():
    generator = random.Random(6)
    blocks = build_blocks(0, [(0, Subchunk(generator.randbytes(256), first=True)) for _ in range(4)])
    assert len(blocks) == 2
    rows = [(row, index == 31) for index, row in enumerate(block_rows(blocks[0]))]
    with pytest.raises(FormatError):
        parse_host(rows)


# overload invariants


def overload_setup():
    expected = [DeliveredChunk(payload(length, seed)) for seed, length in enumerate((40, 60, 80, 100, 120))]
    subchunks = [
        Subchunk(expected[0].data, first=True, last=True),
        Subchunk(expected[1].data[:20], first=True, last=True, truncated=True),
        Subchunk(expected[3].data[:8], first=True, lost=True),
        Subchunk(expected[3].data[8:], last=True),
    ]
    counters = dict.fromkeys(COUNTERS, 0) | {"TRUNCATED": 1, "LOST_CHUNKS": 2}
    return expected, subchunks, counters


def test_overload_invariants_hold():
    expected, subchunks, counters = overload_setup()
    assert check_overload(expected, subchunks, counters) == []
    assert len(join_subchunks(subchunks)[0]) == 3


@pytest.mark.parametrize(
    "damage",
    ["byte", "lost_flag", "truncated_flag", "order", "counter", "first"],
)
def test_overload_invariants_catch(damage):
    expected, subchunks, counters = overload_setup()
    if damage == "byte":
        data = bytearray(subchunks[3].data)
        data[0] ^= 1
        subchunks[3] = Subchunk(bytes(data), last=True)
    elif damage == "lost_flag":
        subchunks[2] = Subchunk(subchunks[2].data, first=True)
    elif damage == "truncated_flag":
        subchunks[1] = Subchunk(subchunks[1].data, first=True, last=True)
    elif damage == "order":
        subchunks = subchunks[2:] + subchunks[:2]
    elif damage == "counter":
        counters["LOST_CHUNKS"] = 1
    elif damage == "first":
        subchunks[3] = Subchunk(subchunks[3].data, first=True, last=True)
    assert check_overload(expected, subchunks, counters)


# whole model


def test_prediction_compares_with_parsed_host_output():
    generator = random.Random(7)
    streams = {}
    for link in (0, 5, 6, 13, 23):
        stream = LinkStream()
        stream.idle(3)
        for chunk in random_chunks(generator, 6, 19, 600):
            stream.chunk(chunk)
            stream.idle(1)
        streams[link] = stream.words(generator.randrange(10))
    prediction = predict(streams)
    assert not prediction.uncertain

    rows = []
    for group in range(4):
        subchunks = []
        queues = {local: list(prediction.subchunks(6 * group + local)) for local in range(6)}
        while any(queues.values()):
            local = generator.choice([local for local, queue in queues.items() if queue])
            subchunks.append((local, queues[local].pop(0)))
        for words in build_blocks(group, subchunks):
            rows += [(row, index == 31) for index, row in enumerate(block_rows(words))]
    received = parse_host(rows)
    assert compare_links(prediction, received) == []

    received[13] = received[13][:-1]
    assert compare_links(prediction, received)


def test_overload_chunk_cut_to_nothing_may_stand_for_a_later_chunk():
    expected = [DeliveredChunk(payload(length, seed)) for seed, length in enumerate((30, 40, 50))]
    expected.append(DeliveredChunk(payload(4, 9)))
    subchunks = [
        Subchunk(b"", first=True, last=True, truncated=True, lost=True),
        Subchunk(payload(4, 9), first=True, last=True),
    ]
    counters = dict.fromkeys(COUNTERS, 0) | {"TRUNCATED": 1, "LOST_CHUNKS": 2}
    assert check_overload(expected, subchunks, counters) == []


def test_close_after_full_subchunk_may_come_either_way():
    data = payload(512, 3)
    late = [Subchunk(data[:256], first=True), Subchunk(data[256:]), Subchunk(b"", last=True, crc_error=True)]
    early = [Subchunk(data[:256], first=True), Subchunk(data[256:], last=True, crc_error=True)]
    assert merge_full_close(late) == early
    assert merge_full_close(early) == early

    flushed = [Subchunk(data[:100], first=True), Subchunk(b"", last=True)]
    assert merge_full_close(flushed) == flushed
