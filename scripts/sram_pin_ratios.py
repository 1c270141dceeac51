import argparse
import re
import sys

LEVELS = ["Metal2", "Metal3", "Metal4", "Metal5"]
METALS = ["Metal1"] + LEVELS
WIDTH = {"Metal1": 0.16, "Metal2": 0.20, "Metal3": 0.20, "Metal4": 0.20, "Metal5": 0.20}
KEYWORDS = {"(", ")"}
# a drain joined to a gate protects it over this area, as in the kit's deck
DIODE_AREA = 0.16


def fail(message):
    sys.exit(f"sram_pin_ratios: {message}")


def lef_vias(path):
    vias = {}
    name = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0].upper() == "VIA" and len(words) >= 2 and name is None:
            name, rects = words[1], []
        elif name and words[0] == "LAYER":
            layer = words[1].rstrip(";")
        elif name and words[0] == "RECT":
            rects.append((layer,) + tuple(map(float, words[1:5])))
        elif name and words[:2] == ["END", name]:
            vias[name] = rects
            name = None
    return vias


def def_vias(text, units):
    vias = {}
    section = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    for entry in section.group(1).split(";") if section else []:
        words = entry.split()
        if not words:
            continue
        rects = []
        if "+ VIARULE" in entry:
            rule = dict(re.findall(r"\+ (\w+) ([^+]*)", entry))
            bottom, _, top = rule["LAYERS"].split()
            size = [float(v) / units for v in rule["CUTSIZE"].split()]
            enclosure = [float(v) / units for v in rule["ENCLOSURE"].split()]
            rows, columns = map(int, rule.get("ROWCOL", "1 1").split())
            spacing = [float(v) / units for v in rule.get("CUTSPACING", "0 0").split()]
            width = columns * size[0] + (columns - 1) * spacing[0]
            height = rows * size[1] + (rows - 1) * spacing[1]
            rects.append((bottom, -width / 2 - enclosure[0], -height / 2 - enclosure[1],
                          width / 2 + enclosure[0], height / 2 + enclosure[1]))
            rects.append((top, -width / 2 - enclosure[2], -height / 2 - enclosure[3],
                           width / 2 + enclosure[2], height / 2 + enclosure[3]))
        else:
            for match in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                rects.append((match.group(1),) + tuple(float(match.group(i)) / units for i in range(2, 6)))
        if not rects:
            fail(f"via {words[1]} has no shape that can be read")
        vias[words[1]] = rects
    return vias


def def_nets(text):
    nets = {}
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not section:
        fail("the DEF has no NETS section")
    for entry in section.group(1).split(";\n"):
        match = re.match(r"\s*- (\S+)", entry)
        if match:
            nets[match.group(1).replace("\\", "")] = entry
    return nets


def net_shapes(entry, units, vias):
    shapes = []
    parts = re.split(r"\+ ROUTED|\n\s+NEW", entry)
    for part in parts[1:]:
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        layer = words[0]
        if layer not in METALS:
            fail(f"route on an unknown layer {layer}")
        points = []
        last = None
        i = 1
        while i < len(words):
            word = words[i]
            if word == "(":
                x, y = words[i + 1], words[i + 2]
                end = words.index(")", i)
                last = (last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units)
                points.append(last)
                i = end + 1
            elif word == "RECT":
                x1, y1, x2, y2 = (float(words[k]) / units for k in range(i + 2, i + 6))
                shapes.append((layer, last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
                i += 7
            elif word in vias:
                for via_layer, x1, y1, x2, y2 in vias[word]:
                    shapes.append((via_layer, last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
                i += 1
            elif word in ("+", ";"):
                break
            elif word in KEYWORDS or re.fullmatch(r"-?\d+", word):
                i += 1
            else:
                fail(f"unread word '{word}' in a route")
        half = WIDTH[layer] / 2
        for a, b in zip(points, points[1:]):
            shapes.append((layer, min(a[0], b[0]) - half, min(a[1], b[1]) - half,
                           max(a[0], b[0]) + half, max(a[1], b[1]) + half))
    return shapes


def touches(a, b):
    return a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def area(shapes):
    xs = sorted({s[1] for s in shapes} | {s[3] for s in shapes})
    total = 0.0
    for x1, x2 in zip(xs, xs[1:]):
        spans = sorted((s[2], s[4]) for s in shapes if s[1] <= x1 and s[3] >= x2)
        covered, end = 0.0, None
        for y1, y2 in spans:
            if end is None or y1 > end:
                covered += y2 - y1
                end = y2
            elif y2 > end:
                covered += y2 - end
                end = y2
        total += covered * (x2 - x1)
    return total


# the net's shapes joined to the pin through layers up to the level only
def component(shapes, pin, level):
    metals = METALS[:METALS.index(level) + 1]
    cuts = [f"Via{n}" for n in range(1, len(metals))]
    usable = [s for s in shapes if s[0] in metals or s[0] in cuts]
    found = {i for i, s in enumerate(usable) if s[0] == "Metal2" and touches(s, ("Metal2",) + pin)}
    frontier = list(found)
    while frontier:
        a = usable[frontier.pop()]
        for j, b in enumerate(usable):
            if j in found or not touches(a, b):
                continue
            if a[0] == b[0] or any(c[0].startswith("Via") and m[0] in (f"Metal{c[0][3:]}", f"Metal{int(c[0][3:]) + 1}")
                                   for c, m in ((a, b), (b, a))):
                found.add(j)
                frontier.append(j)
    return [usable[i] for i in found]


def inside_table(path):
    table = {}
    for line in open(path):
        words = line.split()
        if words and words[0].startswith("A_"):
            table[words[0]] = {"gate2": None if words[1] == "none" else float(words[1]), "gate": float(words[2]),
                               "Metal2": float(words[4]), "Metal3": float(words[5]), "ratio1": float(words[6])}
    if not table:
        fail(f"no pin in {path}")
    return table


def tcl_list(text):
    items, depth, current = [], 0, None
    for c in text:
        if c == "{":
            if depth:
                current += c
            else:
                current = ""
            depth += 1
        elif c == "}":
            depth -= 1
            if depth:
                current += c
            else:
                items.append(current)
                current = None
        elif c == " " and depth == 0:
            if current is not None:
                items.append(current)
            current = None
        else:
            current = (current or "") + c
    if current is not None:
        items.append(current)
    return items


def cell_antenna(path):
    """ANTENNAGATEAREA and ANTENNADIFFAREA of each cell pin in a cell LEF, summed over layers."""
    cells = {}
    macro = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro, pin = words[1], None
            cells[macro] = {}
        elif words[0] == "PIN" and macro:
            pin = words[1]
            cells[macro][pin] = {"gate": 0.0, "diff": 0.0}
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and macro and pin:
            cells[macro][pin]["gate" if words[0] == "ANTENNAGATEAREA" else "diff"] += float(words[1])
    if not cells:
        fail(f"no cell in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser(description="per-layer cumulative antenna ratios of SRAM inputs")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True, help="the standard cells' LEF, for their gate and drain areas")
    parser.add_argument("--pins", required=True)
    parser.add_argument("--inside", nargs="+", required=True, help="MASTER=TABLE from scripts/sram_antenna.py")
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=float, default=200.0)
    parser.add_argument("--table-only", action="store_true",
                        help="write the table and exit 0 with pins over the limit (the ECO's measured diode round reads it)")
    args = parser.parse_args()

    inside = {}
    for item in args.inside:
        master, path = item.split("=", 1)
        inside[master] = inside_table(path)
    cells = cell_antenna(args.cell_lef)
    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias = lef_vias(args.tech_lef)
    vias.update(def_vias(text, units))
    nets = def_nets(text)

    # The SRAM inputs, and every terminal of their nets. A terminal joins the net's metal at its pin
    # shapes: an SRAM input brings its gates and the SRAM's own metal (--inside), a cell input its
    # gate area, and a cell output or a diode its drain area, which protects the gates joined to it
    # where it is over DIODE_AREA, as a diode does in the deck.
    pins, terms = [], {}
    for line in open(args.pins):
        fields = tcl_list(line.strip())
        if fields[:1] == ["pin"] and len(fields) == 6:
            pins.append(fields[1:])
        elif fields[:1] == ["term"] and len(fields) == 7:
            net, inst, master, pin, direction, boxes = fields[1:]
            boxes = [tuple(map(float, b.split())) for b in tcl_list(boxes)]
            if master in inside:
                if direction != "INPUT" or pin not in inside[master]:
                    fail(f"no inside figures for {master} {pin} ({direction}) on {net}")
                figures = inside[master][pin]
                term = {"sram": figures, "layer": "Metal2", "gate": 0.0, "diff": 0.0}
            elif master in cells and pin in cells[master]:
                term = {"sram": None, "layer": "Metal1", **cells[master][pin]}
                if term["gate"] == 0.0 and term["diff"] == 0.0:
                    fail(f"{master}/{pin} on {net} has neither gate nor drain area in {args.cell_lef}")
            else:
                fail(f"no antenna figures for {master}/{pin} on {net}")
            term.update(name=f"{inst}/{pin}", boxes=boxes)
            terms.setdefault(net, []).append(term)
        else:
            fail(f"unread line in {args.pins}: {line.strip()}")
    if not pins:
        fail(f"no pin in {args.pins}")

    lines = ["%-44s %-16s %8s %8s %8s %8s  %-9s %7s %7s %7s %7s" % (
        "instance", "pin", "out_M2", "out_M3", "out_M4", "out_M5", "protected", "cum_M2", "cum_M3", "cum_M4", "cum_M5")]
    worst = {}
    joined = {}
    over = []
    shapes_of = {}
    for net, inst, master, pin, box in pins:
        if master not in inside or pin not in inside[master]:
            fail(f"no inside figures for {master} {pin}")
        box = tuple(map(float, box.split()))
        if net.replace("\\", "") not in nets:
            fail(f"net {net} is not in the DEF")
        if net not in terms or f"{inst}/{pin}" not in [t["name"] for t in terms[net]]:
            fail(f"{inst}/{pin} is not among the terminals of {net}")
        if net not in shapes_of:
            shapes_of[net] = net_shapes(nets[net.replace("\\", "")], units, vias)
        shapes = shapes_of[net]
        cumulative = inside[master][pin]["ratio1"]
        outside, protected, sums = [], [], []
        for level in LEVELS:
            found = component(shapes, box, level)
            joined_terms = [t for t in terms[net] if t["name"] == f"{inst}/{pin}" or any(
                touches((t["layer"],) + b, s) for b in t["boxes"] for s in found if s[0] == t["layer"])]
            metal = [s for s in found if s[0] == level]
            value = area(metal) if metal else 0.0
            gate, inner = 0.0, 0.0
            for t in joined_terms:
                if t["sram"]:
                    if level == "Metal2":
                        # the pin square is counted inside
                        b = t["boxes"][0]
                        value -= (b[2] - b[0]) * (b[3] - b[1])
                    inner += t["sram"].get(level, 0.0)
                    gate += (t["sram"]["gate2"] or 0.0) if level == "Metal2" else t["sram"]["gate"]
                else:
                    gate += t["gate"]
            value = max(0.0, value)
            diode = sum(t["diff"] for t in joined_terms) > DIODE_AREA
            if gate > 0.0 and not diode:
                cumulative += (inner + value) / gate
            outside.append(value)
            protected.append(diode)
            sums.append(cumulative)
        first = next((level for level, diode in zip(LEVELS, protected) if diode), "none")
        joined[first] = joined.get(first, 0) + 1
        lines.append("%-44s %-16s %8.2f %8.2f %8.2f %8.2f  %-9s %7.1f %7.1f %7.1f %7.1f" % (
            inst, pin, *outside, first, *sums))
        if max(sums) > args.limit:
            over.append((f"{inst}/{pin}", max(sums)))
        for level, value in zip(LEVELS, sums):
            if value >= worst.get(level, (-1.0,))[0]:
                worst[level] = (value, f"{inst}/{pin}")
    lines.append("")
    lines.append("a drain or diode joined first at: " + ", ".join(f"{level} {count}" for level, count in sorted(joined.items())))
    for level in LEVELS:
        value, where = worst[level]
        lines.append(f"worst cumulative ratio at {level}: {value:.1f} ({where})")
    lines += [f"over {args.limit:.0f}: {name} at {value:.1f}" for name, value in over]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[len(lines) - len(over) - 5:]))
    print(("FAIL" if over else "PASS") + f" SRAM input ratios by layer, {len(pins)} pins read, {len(over)} over {args.limit:.0f}")
    return 1 if over and not args.table_only else 0


if __name__ == "__main__":
    sys.exit(main())
