"""Figures of the strict antenna deck's report (antenna.sh): one line per gate shape over the deck's limit.

A transistor's gate is drawn as a shape on each side of its diffusion, and each shape is a marker. A shape's ratio is the largest cumulative ratio (the deck's sum_* values) among its markers. Ratios up to
220 are listed and pass; any over 220, and any marker of a rule other than Ant.b (poly, contacts, vias,
the diode rules), fail. A report that does not parse fails too.
"""
import sys
import xml.etree.ElementTree as ET

STANDING = 220.0


def main(level, lyrdb, out):
    try:
        root = ET.parse(lyrdb).getroot()
    except (OSError, ET.ParseError) as error:
        sys.exit(f"antenna: the deck's report {lyrdb} does not parse: {error}")
    items = root.find("items")
    if root.tag != "report-database" or items is None or root.find("categories") is None:
        sys.exit(f"antenna: {lyrdb} has no categories or items section")
    gates = {}
    others = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        polygon = None
        ratio = None
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon: "):
                polygon = text[len("polygon: "):]
            elif text.startswith("[#sum_"):
                name, _, number = text.partition(" float: ")
                ratio = max(ratio or 0.0, float(number))
        if not category.startswith("Ant.") or polygon is None:
            sys.exit(f"antenna: an item of {lyrdb} has no rule or no polygon: {ET.tostring(item)[:200]}")
        if not category.startswith("Ant.b_"):
            others.append((category, polygon))
            continue
        if ratio is None:
            sys.exit(f"antenna: a {category} marker at {polygon} gives no cumulative ratio")
        rules, worst = gates.get(polygon, (set(), 0.0))
        gates[polygon] = (rules | {category}, max(worst, ratio))
    over = sorted((ratio, polygon) for polygon, (_, ratio) in gates.items() if ratio > STANDING)
    worst = max((ratio for _, ratio in gates.values()), default=0.0)
    lines = [f"antenna {level}: {len(gates)} gate shapes over the deck's 200, {len(over)} over {STANDING:.0f}, "
             f"worst ratio {worst:.1f}; {len(others)} markers of other rules"]
    for polygon, (rules, ratio) in sorted(gates.items(), key=lambda entry: -entry[1][1]):
        first = polygon.split(";")[0].strip("()").replace(",", ", ")
        lines.append(f"  gate shape at ({first}) um: ratio {ratio:.1f} ({', '.join(sorted(rules))})")
    for category, polygon in others:
        lines.append(f"  {category} marker at ({polygon.split(';')[0].strip('()').replace(',', ', ')}) um")
    failed = bool(over or others)
    lines.append(f"antenna {level}: {'FAIL' if failed else 'PASS'}")
    text = "\n".join(lines) + "\n"
    if failed:
        print(text, end="", flush=True)
        sys.exit(f"antenna {level}: {len(over)} gate shapes over {STANDING:.0f} and {len(others)} markers of other rules")
    with open(out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: antenna_report.py LEVEL LYRDB REPORT")
    main(*sys.argv[1:])
