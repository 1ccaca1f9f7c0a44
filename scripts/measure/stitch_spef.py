#!/usr/bin/env python3
import argparse
import re
import sys

CAP_UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}
MAPPED = re.compile(r"^\*(\d+)(.*)$")


class SpefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# nets of one file with their names expanded and values in pF and ohm, those that keep() takes
def read_spef(path, keep):
    names = {}
    nets = {}
    cap_scale = res_scale = None
    section = None
    net = None
    try:
        lines = open(path)
    except OSError as error:
        raise SpefError(f"{path}: {error}")

    def expand(token):
        found = MAPPED.match(token)
        if not found:
            return token
        if found.group(1) not in names:
            raise SpefError(f"{path}: name *{found.group(1)} is not in the name map")
        return names[found.group(1)] + found.group(2)

    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or line.startswith("//"):
            continue
        head = fields[0]
        if head in ("*C_UNIT", "*R_UNIT"):
            units = CAP_UNITS if head == "*C_UNIT" else RES_UNITS
            if len(fields) != 3 or fields[2].upper() not in units:
                raise SpefError(f"{path}:{number}: unknown unit line: {line.strip()}")
            scale = float(fields[1]) * units[fields[2].upper()]
            if head == "*C_UNIT":
                cap_scale = scale
            else:
                res_scale = scale
        elif head in ("*DIVIDER", "*DELIMITER"):
            if fields[1:] != (["/"] if head == "*DIVIDER" else [":"]):
                raise SpefError(f"{path}:{number}: only '/' and ':' are read: {line.strip()}")
        elif head == "*NAME_MAP":
            section = "map"
        elif head in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
            section = "skip"
        elif head == "*D_NET":
            if cap_scale is None or res_scale is None:
                raise SpefError(f"{path}:{number}: net before the units")
            net = {"name": expand(fields[1]), "conns": [], "caps": [], "res": []}
            section = "net"
        elif head in ("*CONN", "*CAP", "*RES"):
            if net is None:
                raise SpefError(f"{path}:{number}: {head} outside a net")
            section = head[1:].lower()
        elif head == "*END":
            if net is None:
                raise SpefError(f"{path}:{number}: *END outside a net")
            if keep(net["conns"]):
                nets[net["name"]] = net
            net = None
            section = None
        elif head.startswith("*") and not MAPPED.match(head) and head not in ("*P", "*I"):
            if net is not None:
                raise SpefError(f"{path}:{number}: unread section in a net: {line.strip()}")
            section = "skip"
        elif section == "map":
            names[head[1:]] = fields[1]
        elif section == "skip" or section is None:
            continue
        elif section == "conn":
            if head not in ("*P", "*I") or len(fields) < 3:
                raise SpefError(f"{path}:{number}: unread connection: {line.strip()}")
            net["conns"].append((head, expand(fields[1]), fields[2]))
        elif section == "cap" and len(fields) in (3, 4):
            net["caps"].append(([expand(node) for node in fields[1:-1]], float(fields[-1]) * cap_scale))
        elif section == "res" and len(fields) == 4:
            net["res"].append(([expand(node) for node in fields[1:3]], float(fields[3]) * res_scale))
        else:
            raise SpefError(f"{path}:{number}: unread line: {line.strip()}")
    if net is not None or section == "map":
        raise SpefError(f"{path}: ends inside a section, the file is cut short")
    return nets


# renaming of one part's nodes into the joined net, and the test of whether a node is the part's own
def node_map(net, rename_node, rename_pin, port_node):
    own_pins = {name for kind, name, _ in net["conns"] if kind == "*I"}
    ports = {plain(name) for kind, name, _ in net["conns"] if kind == "*P"}
    prefix = net["name"] + ":"

    def rename(node):
        if node.startswith(prefix) and node[len(prefix):].isdigit():
            return rename_node(int(node[len(prefix):]))
        if plain(node) in ports:
            return port_node(node)
        if ":" in node:
            return rename_pin(node)
        raise SpefError(f"net {net['name']}: node {node} is neither a pin nor a port")

    def owned(node):
        return (node.startswith(prefix) and node[len(prefix):].isdigit()) or node in own_pins or plain(node) in ports

    return rename, owned


def add_part(merged, net, rename, owned):
    # coupling goes to ground on the part's own node, as the reader does by default
    for nodes, value in net["caps"]:
        node = nodes[0] if len(nodes) == 1 or owned(nodes[0]) else nodes[1]
        if not owned(node):
            raise SpefError(f"net {net['name']}: capacitor between two foreign nodes {nodes}")
        merged["caps"].append((rename(node), value))
    for nodes, value in net["res"]:
        merged["res"].append((rename(nodes[0]), rename(nodes[1]), value))


# The reader files a network under the top-level net, however deep its driver lies. Each partition's
# part keeps its own pins under the instance's name and meets the top's part at the partition pin.
def join(net, instances, port_nets, partition_file):
    name = net["name"]
    merged = {"name": name, "conns": list(net["conns"]), "caps": [], "res": []}
    rename, owned = node_map(net, lambda index: f"{name}:{index}", lambda pin: pin, lambda port: port)
    add_part(merged, net, rename, owned)

    pins = [entry for kind, entry, _ in net["conns"] if kind == "*I" and entry.split(":")[0] in instances]
    for part, pin in enumerate(pins, 1):
        instance, port = pin.split(":", 1)
        if plain(port) not in port_nets:
            raise SpefError(f"{pin} has no net in {partition_file}")
        inner = port_nets[plain(port)]
        offset = 1000000 * part
        merged["conns"] += [(kind, f"{instance}/{entry}", direction)
                            for kind, entry, direction in inner["conns"] if kind == "*I"]
        rename, owned = node_map(inner, lambda index: f"{name}:{offset + index}",
                                 lambda entry: f"{instance}/{entry}", lambda node: pin)
        add_part(merged, inner, rename, owned)
    return merged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    instances = set(options.instances)

    def boundary(conns):
        return any(kind == "*I" and name.split(":")[0] in instances for kind, name, _ in conns)

    try:
        top = read_spef(options.top, boundary)
        inside = read_spef(options.partition, lambda conns: any(kind == "*P" for kind, _, _ in conns))
    except SpefError as error:
        sys.exit(f"stitch: {error}")
    port_nets = {}
    for net in inside.values():
        for kind, name, _ in net["conns"]:
            if kind == "*P":
                port_nets[plain(name)] = net
    if not top:
        sys.exit(f"stitch: {options.top} has no net on a pin of {' '.join(sorted(instances))}")
    if not port_nets:
        sys.exit(f"stitch: {options.partition} has no port net")

    try:
        merged_nets = [join(net, instances, port_nets, options.partition) for net in top.values()]
    except SpefError as error:
        sys.exit(f"stitch: {error}")

    with open(options.out, "w") as out:
        out.write('*SPEF "ieee 1481-1999"\n*DESIGN "ldec_top"\n*DATE ""\n*VENDOR ""\n*PROGRAM "stitch_spef.py"\n')
        out.write('*VERSION ""\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n')
        out.write("*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n")
        out.write("*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n")
        for merged in merged_nets:
            total = sum(value for _, value in merged["caps"])
            out.write(f"*D_NET {merged['name']} {total:.6g}\n*CONN\n")
            for kind, entry, direction in merged["conns"]:
                out.write(f"{kind} {entry} {direction}\n")
            out.write("*CAP\n")
            for index, (node, value) in enumerate(merged["caps"], 1):
                out.write(f"{index} {node} {value:.6g}\n")
            out.write("*RES\n")
            for index, (first, second, value) in enumerate(merged["res"], 1):
                out.write(f"{index} {first} {second} {value:.6g}\n")
            out.write("*END\n\n")
    print(f"stitch: {len(merged_nets)} nets joined across the partition pins")


if __name__ == "__main__":
    main()
