from dataclasses import dataclass, field

from .block import GROUPS, LINKS_PER_GROUP
from .delivery import CHUNK_TIMEOUT, SUBCHUNK_BYTES, Subchunk, deliver
from .link import run_link

LINKS = GROUPS * LINKS_PER_GROUP


@dataclass
class LinkPrediction:
    subchunks: list
    counters: dict
    locked: bool
    source_busy: bool
    chunks: list = field(default_factory=list)


@dataclass
class Prediction:
    links: dict
    uncertain: list

    def subchunks(self, link):
        return self.links[link].subchunks if link in self.links else []


def predict(streams, chunk_timeout=CHUNK_TIMEOUT, end_time=None):
    """What the host receives per link when nothing is lost for lack of room.

    ``streams`` maps a link number to its words, one per cycle from the first
    cycle after reset, None where link_valid is low. ``end_time`` is the cycle
    at which the host output is read, for flushes of chunks left open.
    """
    links = {}
    uncertain = []
    for link in range(LINKS):
        unit = run_link(streams.get(link, []))
        subchunks, notes = deliver(unit.chunks, chunk_timeout, end_time)
        uncertain += [f"link {link}: {note}" for note in notes]
        links[link] = LinkPrediction(subchunks, dict(unit.counters), unit.locked, unit.source_busy, unit.chunks)
    return Prediction(links, uncertain)


def describe(subchunks):
    return ", ".join(str(part) for part in subchunks) or "nothing"


def merge_full_close(subchunks):
    """Fold a close of no bytes into the full subchunk before it.

    A close that reaches the stitching unit before the last word of a full
    subchunk is written ends the chunk in that subchunk, and one that comes
    after it ends the chunk with a subchunk of no bytes. Either is correct, so
    both sides are folded before they are compared.
    """
    merged = []
    for part in subchunks:
        previous = merged[-1] if merged else None
        if (
            previous is not None
            and not part.data
            and part.last
            and not part.first
            and not previous.last
            and len(previous.data) == SUBCHUNK_BYTES
        ):
            merged[-1] = Subchunk(
                previous.data,
                first=previous.first,
                last=True,
                truncated=part.truncated,
                crc_error=part.crc_error,
                code_error=part.code_error,
                lost=previous.lost,
            )
        else:
            merged.append(part)
    return merged


def compare_links(prediction, received):
    """Mismatches between predicted and received subchunks, per link."""
    problems = []
    for link in range(LINKS):
        expected = merge_full_close(prediction.subchunks(link))
        actual = merge_full_close(received.get(link, []))
        if expected == actual:
            continue
        for index, (want, got) in enumerate(zip(expected, actual)):
            if want != got:
                detail = ""
                if want.data != got.data and len(want.data) == len(got.data):
                    first = next(i for i, (a, b) in enumerate(zip(want.data, got.data)) if a != b)
                    detail = f", first differing byte {first}: {want.data[first]:02x} expected, {got.data[first]:02x} received"
                problems.append(f"link {link} subchunk {index}: expected {want}, received {got}{detail}")
                break
        else:
            problems.append(
                f"link {link}: expected {len(expected)} subchunks ({describe(expected)}), "
                f"received {len(actual)} ({describe(actual)})"
            )
    return problems


def compare_counters(prediction, counters):
    """Mismatches between predicted counters and those read, given as {link: {name: value}}."""
    problems = []
    for link, values in sorted(counters.items()):
        for name, value in values.items():
            expected = prediction.links[link].counters[name]
            if value != expected:
                problems.append(f"link {link} {name}: expected {expected}, read {value}")
    return problems
