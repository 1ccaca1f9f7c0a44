#!/usr/bin/env python3
"""Replay directed link streams through ldec_top and compare the host output with the reference model."""

import argparse
import json
import os
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.block import FormatError, parse_host  # noqa: E402
from model.delivery import DeliveredChunk, check_overload  # noqa: E402
from model.ldec_model import LINKS, compare_counters, compare_links, predict  # noqa: E402
from model.link import COUNTERS  # noqa: E402
from model.stream import LinkStream, case_streams, payload  # noqa: E402

CASES = ROOT / "tests" / "cases"
FRAMING_CASES = ["framing_basic.json", "framing_errors.json", "lock.json", "lock_loss.json", "long_chunks.json", "flush.json"]
DRAIN = 6000
CHUNK_TIMEOUT = 512

PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
KIT_MODELS = [
    PDK / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
    PDK / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]


def framing_case():
    """The framing cases together, since each uses links of its own."""
    links = {}
    for name in FRAMING_CASES:
        case = json.loads((CASES / name).read_text())
        for link, description in case["links"].items():
            if link in links:
                raise ValueError(f"link {link} used twice")
            links[link] = description
    return {"links": links}


def traffic_case(seed, links, shortest_full, shortest_line, chunks_per_link, ready_pattern=None, overload=False):
    generator = random.Random(seed)
    description = {}
    for link in links:
        rate = 1.0 if overload else generator.choice((1.0, 40 / 47))
        shortest = shortest_full if rate == 1.0 else shortest_line
        events = [["idle", 3 + generator.randrange(4)]]
        for _ in range(chunks_per_link):
            if overload:
                length = generator.randrange(4, shortest_full)
            else:
                length = generator.choice(
                    (shortest, 256, 512, generator.randrange(shortest, 257), generator.randrange(shortest, 700))
                )
            events.append(["chunk", length, generator.randrange(1 << 30)])
            if not overload:
                events.append(["idle", generator.randrange(3)])
        description[str(link)] = {"offset": generator.randrange(10), "rate": rate, "events": events}
    return {"links": description, "ready": ready_pattern, "overload": overload}


def cases():
    return {
        "framing": framing_case(),
        "traffic": traffic_case(1, range(LINKS), 41, 19, 12),
        "host_stalls": traffic_case(2, (0, 3, 8, 11, 15, 22), 41, 19, 10, ready_pattern=(150, 60)),
        "overload": traffic_case(3, range(LINKS), 16, 16, 150, ready_pattern=(100, 300), overload=True),
    }


def write_stimulus(path, streams, ready_pattern):
    length = max(len(words) for words in streams.values())
    with open(path, "w") as stimulus:
        for cycle in range(length):
            valid = 0
            symbols = 0
            for link, words in streams.items():
                if cycle < len(words) and words[cycle] is not None:
                    valid |= 1 << link
                    symbols |= words[cycle] << (10 * link)
            ready = 1
            if ready_pattern:
                high, low = ready_pattern
                ready = int(cycle % (high + low) < high)
            stimulus.write(f"{ready:x} {valid:06x} {symbols:060x}\n")
    return length


def write_reads(path, links):
    with open(path, "w") as reads:
        for group in sorted({link // 6 for link in links}):
            reads.write(f"{group + 1} 04\n")
        for link in links:
            for index in range(len(COUNTERS)):
                reads.write(f"{link // 6 + 1} {0x10 + 8 * (link % 6) + index:02x}\n")


def build(simulator, work):
    sources = [str(ROOT / "tests" / "ldec_replay.sv")] + sorted(str(path) for path in (ROOT / "rtl").glob("*.sv"))
    models = [str(path) for path in KIT_MODELS]
    work.mkdir(parents=True, exist_ok=True)
    if simulator == "verilator":
        command = [
            "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-DFUNCTIONAL",
            "-j", "2", "--top-module", "ldec_replay", "-Mdir", str(work / "obj"), "-o", "ldec_replay",
        ] + models + sources
        executable = [str(work / "obj" / "ldec_replay")]
    else:
        command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "ldec_replay", "-o", str(work / "ldec_replay.vvp")] + models + sources
        executable = ["vvp", "-n", str(work / "ldec_replay.vvp")]
    log = work / "build.log"
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=work)
    if result.returncode:
        print(log.read_text()[-4000:])
        raise SystemExit(f"build failed, see {log}")
    return executable


def read_result(path):
    rows = []
    registers = {}
    notes = []
    busy = 0
    start = 0
    for line in Path(path).read_text().splitlines():
        kind, *fields = line.split()
        if kind == "row":
            rows.append((int(fields[2], 16), fields[1] == "1"))
        elif kind == "reg":
            registers[(int(fields[0]), int(fields[1], 16))] = (int(fields[2]), int(fields[3], 16))
        elif kind == "busy":
            busy = int(fields[0], 16)
        elif kind == "start":
            start = int(fields[0])
        elif kind == "error":
            notes.append(line)
    return rows, registers, busy, notes, start


def check(name, case, executable, work):
    streams = case_streams(case)
    links = sorted(streams)
    stimulus = work / f"{name}.stimulus"
    reads = work / f"{name}.reads"
    result = work / f"{name}.result"
    length = write_stimulus(stimulus, streams, case.get("ready"))
    write_reads(reads, links)

    prediction = predict(streams, CHUNK_TIMEOUT, length + DRAIN)
    problems = [f"model: {note}" for note in prediction.uncertain]

    run = subprocess.run(
        executable + [f"+stimulus={stimulus}", f"+result={result}", f"+reads={reads}", f"+drain={DRAIN}"],
        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=work,
    )
    (work / f"{name}.log").write_text(run.stdout)
    if run.returncode or not result.exists():
        return problems + [f"simulation failed ({run.returncode}), see {work / (name + '.log')}"]
    for line in run.stdout.splitlines():
        if "error" in line.lower() or "assert" in line.lower():
            problems.append(f"simulator: {line.strip()}")

    rows, registers, busy, notes, _ = read_result(result)
    problems += notes
    overload = case.get("overload", False)
    if busy and not overload:
        problems.append(f"link_busy was raised ({busy:06x}), so the case is not free of overload")
    if overload and not busy:
        problems.append("link_busy never rose, so the case did not overload")

    try:
        received = parse_host(rows)
    except FormatError as error:
        return problems + [f"host output: {error}"]
    if not overload:
        problems += compare_links(prediction, received)

    counters = {}
    for link in links:
        values = {}
        for index, counter in enumerate(COUNTERS):
            status, value = registers.get((link // 6 + 1, 0x10 + 8 * (link % 6) + index), (None, None))
            if status != 1:
                problems.append(f"link {link} {counter}: ring status {status}")
                continue
            values[counter] = value
        counters[link] = values

    if overload:
        for link in links:
            expected = [
                DeliveredChunk(bytes(chunk.data), crc_error=chunk.crc_error, code_error=chunk.code_error)
                for chunk in prediction.links[link].chunks
                if chunk.closed
            ]
            if len(counters[link]) == len(COUNTERS):
                problems += [f"link {link}: {problem}" for problem in check_overload(expected, received[link], counters[link])]
        lost = sum(counters[link].get("LOST_CHUNKS", 0) for link in links)
        truncated = sum(counters[link].get("TRUNCATED", 0) for link in links)
        print(f"{name}: busy {busy:06x}, {truncated} chunks truncated, {lost} lost")
        return problems

    problems += compare_counters(prediction, counters)

    for group in sorted({link // 6 for link in links}):
        status, value = registers.get((group + 1, 0x04), (None, 0))
        for link in (link for link in links if link // 6 == group):
            local = link % 6
            expected = prediction.links[link]
            if bool(value >> local & 1) != expected.locked:
                problems.append(f"link {link}: STATUS locked bit {value >> local & 1}, expected {int(expected.locked)}")
            if bool(value >> (8 + local) & 1) != expected.source_busy:
                problems.append(
                    f"link {link}: STATUS source busy bit {value >> (8 + local) & 1}, expected {int(expected.source_busy)}"
                )

    subchunks = sum(len(prediction.subchunks(link)) for link in links)
    print(f"{name}: {len(links)} links, {length} cycles, {subchunks} subchunks expected, {len(rows) // 32} blocks received")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "model_check")
    parser.add_argument("--case", action="append", help="run only this case")
    parser.add_argument("--no-build", action="store_true", help="reuse the last build")
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    if arguments.no_build:
        if arguments.simulator == "verilator":
            executable = [str(work / "obj" / "ldec_replay")]
        else:
            executable = ["vvp", "-n", str(work / "ldec_replay.vvp")]
    else:
        executable = build(arguments.simulator, work)

    passed = failed = 0
    for name, case in cases().items():
        if arguments.case and name not in arguments.case:
            continue
        problems = check(name, case, executable, work)
        if problems:
            failed += 1
            print(f"{name}: FAIL")
            for problem in problems[:40]:
                print(f"  {problem}")
            if len(problems) > 40:
                print(f"  and {len(problems) - 40} more")
        else:
            passed += 1
            print(f"{name}: PASS")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
