"""The functional patch of an ECO, taken from two synthesised netlists by register name.

Every net of both netlists gets a structural signature: a register, macro or port output is named, and a
gate output is its cell and the signatures of its inputs. A register of the new netlist whose inputs'
signatures differ from those of the register of the same name, or that is new, is changed. Its input
cones are copied from the new netlist down to the first net whose signature the old netlist has, which is
joined at the old netlist's driver of that net, an instance that the routed database keeps by name.

usage: cones.py OLD_NETLIST NEW_NETLIST PATCH_JSON REPORT TARGETS LEF...

TARGETS is a file of register name patterns, one a line: only registers that match one are patched.
Resynthesis restructures logic well away from a change, so a register outside them whose inputs' signatures
differ is listed but left as it is, and equivalence judges it.
"""


import hashlib
import json
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl|.*lgcp)")
TIE = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
CLOCK_PINS = {"CLK"}
PREFIX = "eco1_"

# plain flops become the scan flops that the flow's scan insertion uses
SCAN_MASTERS = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}


def read_lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path, directions, widths):
        with open(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.aliases = {}
        statements = self.statements(text)
        for statement in statements:
            head = statement.split(None, 1)[0] if statement.split() else ""
            if head in ("module", "endmodule", "wire", "output", "inout", ""):
                continue
            if head == "input":
                for name, width in self.declared(statement):
                    self.inputs.update(self.bits(name, width))
                continue
            if head == "assign":
                match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
                self.aliases[net_name(match.group(1))] = net_name(match.group(2))
                continue
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"cones: unparsed statement in {path}: {statement[:80]}")
            master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", body):
                if not net.strip():
                    continue
                width = widths.get(master, {}).get(pin)
                if width is None:
                    pins[pin] = net_name(net)
                    continue
                parts = self.expand(net)
                if len(parts) != width:
                    raise SystemExit(f"cones: {name} pin {pin} has {len(parts)} bits of {width}")
                for index, part in enumerate(reversed(parts)):
                    pins[f"{pin}[{index}]"] = part
            if master not in directions:
                raise SystemExit(f"cones: no LEF view of {master}")
            self.cells[name] = (master, pins)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise SystemExit(f"cones: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    self.driver[self.resolve(net)] = (name, pin)
                else:
                    self.loads[self.resolve(net)].append((name, pin))
        self.signatures = {}

    @staticmethod
    def statements(text):
        return [statement.strip() for statement in text.split(";")]

    @staticmethod
    def declared(statement):
        match = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        width = (int(match.group(2)), int(match.group(3))) if match.group(1) else None
        return [(net_name(name), width) for name in match.group(4).split(",")]

    @staticmethod
    def bits(name, width):
        if width is None:
            return [name]
        high, low = width
        return [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]

    def expand(self, text):
        text = text.strip()
        if text.startswith("{"):
            parts = []
            for part in re.findall(r"\\\S+\s|[^,{}\s]+", text[1:-1]):
                parts.extend(self.expand(part))
            return parts
        match = re.fullmatch(r"(\\?\S+?)\s*\[(\d+):(\d+)\]", text)
        if match:
            high, low = int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{net_name(match.group(1))}[{index}]" for index in range(high, low + step, step)]
        return [net_name(text)]

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def signature(self, net):
        net = self.resolve(net)
        if net in self.signatures:
            return self.signatures[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            text = None
            pending = []
            if re.fullmatch(r"1'b[01]", current) or re.fullmatch(r"1'h[01]", current):
                text = "const " + current[-1]
            elif current in self.inputs:
                text = "port " + current
            elif current not in self.driver:
                text = "undriven " + current
            else:
                name, pin = self.driver[current]
                master, pins = self.cells[name]
                if master in TIE:
                    text = f"const {TIE[master]}"
                elif SEQUENTIAL.match(master) or not master.startswith("sg13g2_"):
                    text = f"register {name} {pin}"
                else:
                    parts = []
                    for input_pin in sorted(pins):
                        if input_pin == pin:
                            continue
                        input_net = self.resolve(pins[input_pin])
                        if input_net not in self.signatures:
                            pending.append(input_net)
                        else:
                            parts.append(f"{input_pin}={self.signatures[input_net]}")
                    if not pending:
                        text = f"gate {master} {pin} " + " ".join(parts)
            if pending:
                stack.extend(pending)
                continue
            self.signatures[current] = hashlib.sha1(text.encode()).hexdigest()[:16] \
                if text.startswith("gate") else text
            stack.pop()
        return self.signatures[net]


def main():
    old_path, new_path, patch_path, report_path, targets_path, *lefs = sys.argv[1:]
    with open(targets_path) as listing:
        patterns = [line.split("#")[0].strip() for line in listing]
    patterns = [pattern for pattern in patterns if pattern]
    directions = read_lef_directions(lefs)
    widths = defaultdict(dict)
    for master, pins in directions.items():
        for pin in pins:
            match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if match:
                widths[master][match.group(1)] = max(widths[master].get(match.group(1), 0), int(match.group(2)) + 1)
    old = Netlist(old_path, directions, widths)
    new = Netlist(new_path, directions, widths)

    # every net of the old netlist by signature, with its driver
    known = {}
    for net, (name, pin) in old.driver.items():
        known.setdefault(old.signature(net), (name, pin))
    for net in old.inputs:
        known.setdefault(old.signature(net), ("port", net))

    changed = []
    targets = []
    for name, (master, pins) in sorted(new.cells.items()):
        if not SEQUENTIAL.match(master):
            continue
        inputs = {pin: net for pin, net in pins.items() if directions[master][pin] != "OUTPUT"}
        wanted = any(re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) for pattern in patterns)
        if name not in old.cells:
            if not wanted:
                raise SystemExit(f"cones: new register {name} matches no target")
            changed.append((name, "new"))
            targets.append((name, list(inputs)))
            continue
        old_master, old_pins = old.cells[name]
        differ = [pin for pin, net in inputs.items()
                  if pin not in old_pins or new.signature(net) != old.signature(old_pins[pin])]
        if differ:
            changed.append((name, ("inputs " if wanted else "left, inputs ") + " ".join(differ)))
            if wanted:
                targets.append((name, differ))
    removed = sorted(name for name, (master, _) in old.cells.items()
                     if SEQUENTIAL.match(master) and name not in new.cells)

    cells = {}
    nets = {}

    def reference(net):
        net = new.resolve(net)
        signature = new.signature(net)
        if signature.startswith("const "):
            return {"const": int(signature[-1])}
        if signature in known:
            name, pin = known[signature]
            if name == "port":
                return {"port": pin}
            return {"inst": name, "pin": pin}
        if net in new.inputs:
            raise SystemExit(f"cones: port {net} is not in the old netlist")
        if net not in new.driver:
            raise SystemExit(f"cones: {net} has no driver")
        name, pin = new.driver[net]
        master, pins = new.cells[name]
        if not SEQUENTIAL.match(master):
            copy(name)
        return {"new": nets.setdefault(net, PREFIX + re.sub(r"[^\w.\[\]]", "_", net))}

    def copy(name):
        if name in cells:
            return
        master, pins = new.cells[name]
        cells[name] = None
        connections = {}
        for pin, net in sorted(pins.items()):
            if directions[master][pin] == "OUTPUT":
                connections[pin] = {"new": nets.setdefault(new.resolve(net), PREFIX + re.sub(r"[^\w.\[\]]", "_", new.resolve(net)))}
            elif SEQUENTIAL.match(master) and pin in CLOCK_PINS and new.signature(net).startswith("port "):
                connections[pin] = {"clock": new.signature(net)[5:]}
            else:
                connections[pin] = reference(net)
        sequential = bool(SEQUENTIAL.match(master))
        cells[name] = {
            "name": name if sequential else PREFIX + name.strip("_") if name.startswith("_") else PREFIX + name,
            "master": SCAN_MASTERS.get(master, master),
            "sequential": sequential,
            "pins": connections,
        }

    rewires = []
    for name, pins in targets:
        if name not in old.cells:
            copy(name)
            continue
        master = new.cells[name][0]
        for pin in pins:
            rewires.append({"inst": name, "pin": pin, "net": reference(new.cells[name][1][pin])})

    patch = {"changed": [name for name, _ in changed], "removed_registers": removed,
             "cells": [cell for cell in cells.values()], "rewires": rewires}
    with open(patch_path, "w") as output:
        json.dump(patch, output, indent=1)

    counts = defaultdict(int)
    for cell in cells.values():
        counts[cell["master"]] += 1
    with open(report_path, "w") as report:
        patched = [(name, why) for name, why in changed if not why.startswith("left")]
        report.write(f"registers patched {len(patched)}\n")
        for name, why in patched:
            report.write(f"  {name}: {why}\n")
        report.write(f"registers restructured but left {len(changed) - len(patched)}\n")
        report.write(f"registers removed {len(removed)}\n")
        for name in removed:
            report.write(f"  {name}\n")
        report.write(f"cells copied {len(cells)}\n")
        for master, count in sorted(counts.items()):
            report.write(f"  {master} {count}\n")
        report.write(f"pins rewired {len(rewires)}\n")
        joins = defaultdict(int)
        for cell in cells.values():
            for connection in cell["pins"].values():
                joins[next(iter(connection))] += 1
        for rewire in rewires:
            joins[next(iter(rewire["net"]))] += 1
        report.write("joins " + " ".join(f"{kind} {count}" for kind, count in sorted(joins.items())) + "\n")
    with open(report_path) as report:
        sys.stdout.write(report.read())


if __name__ == "__main__":
    main()
