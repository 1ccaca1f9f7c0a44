from dataclasses import dataclass

SUBCHUNK_BYTES = 256
CHUNK_TIMEOUT = 512

# A flush is predicted only when the gap between bytes at the link input
# clears the timeout by this margin either way, because the byte FIFO and the
# round-robin write slot move each byte by a few cycles.
FLUSH_MARGIN = 48


@dataclass(frozen=True)
class Subchunk:
    data: bytes
    first: bool = False
    last: bool = False
    truncated: bool = False
    crc_error: bool = False
    code_error: bool = False
    lost: bool = False

    def flags(self):
        names = ("first", "last", "truncated", "crc_error", "code_error", "lost")
        return " ".join(name for name in names if getattr(self, name)) or "-"

    def __str__(self):
        return f"{len(self.data)} bytes [{self.flags()}]"


@dataclass(frozen=True)
class DeliveredChunk:
    data: bytes
    truncated: bool = False
    crc_error: bool = False
    code_error: bool = False
    lost: bool = False

    @property
    def flagged(self):
        return self.truncated or self.crc_error or self.code_error


class Delivery:
    """Cuts one link's chunks into subchunks as the stitching unit commits them."""

    def __init__(self, chunk_timeout=CHUNK_TIMEOUT, margin=FLUSH_MARGIN):
        self.chunk_timeout = chunk_timeout
        self.margin = margin
        self.subchunks = []
        self.uncertain = []

    def gap_flushes(self, start, end):
        if self.chunk_timeout == 0:
            return False
        gap = end - start
        if abs(gap - self.chunk_timeout) <= self.margin:
            self.uncertain.append(f"gap of {gap} cycles from cycle {start} is near the chunk timeout")
        return gap > self.chunk_timeout

    def chunk(self, chunk, end_time=None):
        pending = bytearray()
        first = True
        last_time = None

        for byte, time in zip(chunk.data, chunk.times):
            if pending and self.gap_flushes(last_time, time):
                self.subchunks.append(Subchunk(bytes(pending), first=first))
                pending.clear()
                first = False
            pending.append(byte)
            last_time = time
            if len(pending) == SUBCHUNK_BYTES:
                self.subchunks.append(Subchunk(bytes(pending), first=first))
                pending.clear()
                first = False

        if not chunk.closed:
            if pending and end_time is not None and self.gap_flushes(last_time, end_time):
                self.subchunks.append(Subchunk(bytes(pending), first=first))
            return

        if pending and self.gap_flushes(last_time, chunk.close_time):
            self.subchunks.append(Subchunk(bytes(pending), first=first))
            pending.clear()
            first = False
        self.subchunks.append(
            Subchunk(
                bytes(pending),
                first=first,
                last=True,
                crc_error=chunk.crc_error,
                code_error=chunk.code_error,
            )
        )


def deliver(chunks, chunk_timeout=CHUNK_TIMEOUT, end_time=None):
    delivery = Delivery(chunk_timeout)
    for chunk in chunks:
        delivery.chunk(chunk, end_time)
    return delivery.subchunks, delivery.uncertain


def join_subchunks(subchunks):
    """Join one link's subchunks into chunks. Returns (chunks, problems)."""
    chunks = []
    problems = []
    data = None
    lost = False

    for index, part in enumerate(subchunks):
        where = f"subchunk {index} ({part})"
        if len(part.data) > SUBCHUNK_BYTES:
            problems.append(f"{where}: more than {SUBCHUNK_BYTES} bytes")
        if part.lost and not part.first:
            problems.append(f"{where}: lost without first")
        if (part.truncated or part.crc_error or part.code_error) and not part.last:
            problems.append(f"{where}: closing flag without last")

        if part.first:
            if data is not None:
                problems.append(f"{where}: first while a chunk is open")
            data = bytearray()
            lost = part.lost
        elif data is None:
            problems.append(f"{where}: continues no open chunk")
            data = bytearray()
            lost = False
        elif not part.data and not part.last:
            problems.append(f"{where}: empty subchunk that does not close")
        data += part.data

        if part.last:
            chunks.append(
                DeliveredChunk(bytes(data), part.truncated, part.crc_error, part.code_error, lost)
            )
            data = None

    return chunks, problems


def check_overload(expected, subchunks, counters=None):
    """Check what one link delivered under overload against the chunks it was sent.

    ``expected`` lists the link's chunks as delivered without overload. Every
    delivered chunk must stand for one expected chunk, in order, intact or cut
    short with the truncated flag, and the lost flag must stand exactly where
    expected chunks were skipped. Returns a list of problems, empty when the
    invariants hold.
    """
    delivered, problems = join_subchunks(subchunks)

    # positions in the expected list that some assignment reaches; chunks of
    # equal bytes or cut to nothing can stand for several expected chunks
    reachable = {0}
    for index, chunk in enumerate(delivered):
        following = set()
        for position in reachable:
            candidates = range(position + 1, len(expected)) if chunk.lost else range(position, min(position + 1, len(expected)))
            for candidate in candidates:
                wanted = expected[candidate]
                intact = not chunk.truncated and chunk.data == wanted.data and (
                    chunk.crc_error,
                    chunk.code_error,
                ) == (wanted.crc_error, wanted.code_error)
                cut = chunk.truncated and wanted.data.startswith(chunk.data)
                if intact or cut:
                    following.add(candidate + 1)
        if not following:
            problems.append(
                f"chunk {index} ({len(chunk.data)} bytes{', lost' if chunk.lost else ''}"
                f"{', truncated' if chunk.truncated else ''}) matches no expected chunk in order"
            )
            return problems
        reachable = following

    if counters is not None:
        truncated = sum(chunk.truncated for chunk in delivered)
        missing = len(expected) - len(delivered)
        if counters["TRUNCATED"] != truncated:
            problems.append(f"TRUNCATED is {counters['TRUNCATED']}, {truncated} chunks were truncated")
        if counters["LOST_CHUNKS"] != missing:
            problems.append(f"LOST_CHUNKS is {counters['LOST_CHUNKS']}, {missing} chunks are missing")
    return problems
