import argparse
import re
import sys

import klayout.db as db

LIMIT = 200.0
DIODE_AREA = 0.16
WIRE_WIDTH = 0.20
CONTROL = re.compile(r"^A_(BIST_)?(ADDR\[[0-9]+\]|MEN|WEN|REN|EN)$")
LEVELS = [("Metal1", None, (8, 0)), ("Metal2", (19, 0), (10, 0)), ("Metal3", (29, 0), (30, 0)),
          ("Metal4", (49, 0), (50, 0)), ("Metal5", (66, 0), (67, 0)), ("TopMetal1", (125, 0), (126, 0)),
          ("TopMetal2", (133, 0), (134, 0))]


def lef_antenna(path, cell):
    pins = {}
    inside = False
    name = None
    for line in open(path):
        words = line.split()
        if words[:2] == ["MACRO", cell]:
            inside = True
        elif not inside or not words:
            continue
        elif words[0] == "PIN":
            name = words[1]
            pins[name] = {("DIRECTION",): None}
        elif words[0] == "DIRECTION" and name:
            pins[name][("DIRECTION",)] = words[1]
        elif words[0].startswith("ANTENNA") and name and "LAYER" in words:
            pins[name][(words[0], words[words.index("LAYER") + 1])] = float(words[1])
        elif words[:2] == ["END", cell]:
            break
    return pins


def derive(extraction, layout):
    def layer(number, datatype):
        return extraction.make_layer(layout.layer(number, datatype), f"layer_{number}_{datatype}")

    activ, gatpoly, cont = layer(1, 0), layer(5, 0), layer(6, 0)
    nsd_block, psd, nwell, recog_diode = layer(7, 21), layer(14, 0), layer(31, 0), layer(99, 31)
    gate = gatpoly & activ
    poly_on_field = gatpoly - activ
    nactiv_con = (activ - gatpoly) - (psd + nsd_block)
    pactiv_con = (activ - gatpoly) & psd
    dantenna = (nactiv_con & recog_diode) - nwell
    dpantenna = (pactiv_con & recog_diode) & nwell
    diode = nactiv_con + pactiv_con
    for name, region in (("gate", gate), ("poly_on_field", poly_on_field), ("dantenna", dantenna),
                         ("dpantenna", dpantenna), ("diode", diode)):
        extraction.register(region, name)
    for lower, upper in ((poly_on_field, gate), (gate, cont), (poly_on_field, cont), (dantenna, cont),
                         (dpantenna, cont), (diode, cont)):
        connect(extraction, lower, upper)
    return gate, diode, cont, layer


def connect(extraction, lower, upper):
    extraction.connect(lower)
    extraction.connect(upper)
    extraction.connect(lower, upper)


def key(box):
    return (box.left, box.bottom, box.right, box.top)


def measure(gds, cell_name, pin_names, threads):
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(cell_name)
    if cell is None:
        sys.exit(f"sram_antenna: no cell {cell_name} in {gds}")
    labels = {}
    for shape in cell.shapes(layout.layer(10, 25)).each():
        if shape.is_text():
            name = re.sub(r"<(\d+)>", r"[\1]", shape.text_string)
            if name in pin_names:
                labels[name] = shape.text.trans.disp
    extraction = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, cell, []))
    extraction.threads = threads
    gate, diode, previous, layer = derive(extraction, layout)
    present = set(layout.get_info(index).to_s() for index in layout.layer_indexes()
                  if not cell.bbox_per_layer(index).empty())
    scale = layout.dbu ** 2
    levels = []
    pins = {name: [] for name in labels}
    metal2 = None
    for level, via, metal in LEVELS:
        if f"{metal[0]}/{metal[1]}" not in present:
            break
        if via:
            via_region = layer(*via)
            connect(extraction, previous, via_region)
            previous = via_region
        metal_region = layer(*metal)
        connect(extraction, previous, metal_region)
        previous = metal_region
        metal2 = metal2 or (metal_region if level == "Metal2" else None)
        if extraction.is_extracted():
            extraction.reset_extracted()
        extraction.extract_netlist()
        # deck's measure per gate
        result = extraction.evaluate_nets(gate, {"metal": metal_region, "diode": diode},
                                          "put('gate', area); put('metal', area(metal)); put('diode', area(diode))")
        values = {}
        for polygon in result.each():
            properties = polygon.properties()
            values[key(polygon.bbox())] = (properties["gate"], properties["metal"], properties["diode"])
        levels.append((level, values))
        if metal2 is None:
            continue
        for name, point in labels.items():
            path = []
            net = extraction.probe_net(metal2, point, path)
            if net is None:
                pins[name].append((level, [], 0.0, 0.0))
                continue
            trans = db.DCplxTrans()
            for subcircuit in path:
                trans = trans * subcircuit.trans
            trans = db.ICplxTrans(trans, layout.dbu)
            gates = [polygon.bbox() for polygon in extraction.shapes_of_net(net, gate, True, trans).merged().each()]
            metal_area = extraction.shapes_of_net(net, metal_region, True).area() * scale
            diode_area = extraction.shapes_of_net(net, diode, True).area() * scale
            pins[name].append((level, gates, metal_area, diode_area))
    return layout.dbu, levels, pins


def analyse(levels, nets):
    gates = {key(box): box for level, boxes, metal_area, diode_area in nets for box in boxes}
    cumulative = {gate: [] for gate in gates}
    for level, values in levels:
        for gate in gates:
            if gate not in values:
                return None
            gate_area, metal_area, diode_area = values[gate]
            ratio = 0.0 if diode_area > DIODE_AREA else metal_area / gate_area
            cumulative[gate].append((cumulative[gate][-1] if cumulative[gate] else 0.0) + ratio)
    return gates, cumulative


def budget(levels, nets, cumulative, level):
    names = [name for name, values in levels]
    start = names.index(level)
    for name, boxes, metal_area, diode_area in nets:
        if name != level:
            continue
        # a pin whose gates join it only at a higher layer has no gate on its net at this layer, so the deck
        # counts none of this layer's wire on the pin side
        if not boxes:
            return "no gate"
        if diode_area > DIODE_AREA:
            return "diode"
        values = levels[start][1]
        gate_area = values[key(boxes[0])][0]
        worst = max(max(cumulative[key(box)][start:]) for box in boxes)
        return (LIMIT - worst) * gate_area
    return None


def lef_text(pin, keyword):
    found = [(name[1], value) for name, value in pin.items() if name[0] == keyword] if pin else []
    return " ".join(f"{layer.replace('Metal', 'M')}:{value:g}" for layer, value in found) or "-"


def table(unit, lef, levels, pins, names):
    level_names = [name for name, values in levels]
    short = [name.replace("Metal", "M") for name in level_names]
    header = (["pin", "gate M2 um2", "gate top um2", "M1 um2", "M2 um2", "M3 um2"] +
              [f"ratio {name}" for name in short] +
              ["M2 budget um2", "M2 budget um", "M3 budget um2", "diode um2", "LEF gate", "LEF partial",
               "LEF CAR", "gates at um"])
    rows = [header]
    for name in names:
        nets = pins.get(name)
        found = analyse(levels, nets) if nets else None
        lef_columns = [lef_text(lef.get(name), keyword) for keyword in
                       ("ANTENNAGATEAREA", "ANTENNAPARTIALMETALAREA", "ANTENNAMAXAREACAR")]
        if not found or not found[0]:
            rows.append([name, "no gate"] + ["-"] * (len(header) - 6) + lef_columns + ["-"])
            continue
        gates, cumulative = found
        by_level = {level: (boxes, metal_area, diode_area) for level, boxes, metal_area, diode_area in nets}

        def gate_area(level):
            boxes = by_level[level][0]
            return levels[level_names.index(level)][1][key(boxes[0])][0] if boxes else 0.0

        metal1 = max(levels[0][1][gate][1] for gate in gates)
        metal = [f"{by_level[level][1]:.4f}" if level in by_level else "-" for level in ("Metal2", "Metal3")]
        ratios = [f"{max(values[index] for values in cumulative.values()):.2f}" for index in range(len(levels))]
        metal2 = budget(levels, nets, cumulative, "Metal2")
        metal3 = budget(levels, nets, cumulative, "Metal3") if "Metal3" in by_level else None
        places = ";".join(f"{box.center().x * unit:.2f},{box.center().y * unit:.2f}" for box in gates.values())
        if len(gates) > 4:
            extent = db.Box()
            for box in gates.values():
                extent += box
            places = (f"{len(gates)} gates within {extent.left * unit:.2f},{extent.bottom * unit:.2f} "
                      f"to {extent.right * unit:.2f},{extent.top * unit:.2f}")
        first = f"{gate_area('Metal2'):.5f}" if by_level["Metal2"][0] else "none"
        rows.append([name, first, f"{gate_area(level_names[-1]):.5f}", f"{metal1:.4f}"] + metal + ratios +
                    [metal2 if isinstance(metal2, str) else f"{metal2:.3f}",
                     metal2 if isinstance(metal2, str) else f"{metal2 / WIRE_WIDTH:.1f}",
                     "-" if metal3 is None else metal3 if isinstance(metal3, str) else f"{metal3:.3f}",
                     f"{max(diode_area for level, boxes, metal_area, diode_area in nets):.3f}"] +
                    lef_columns + [places])
    widths = [max(len(row[index]) for row in rows) for index in range(len(header))]
    return "\n".join("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows)


def order(name):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
    return (match.group(1), int(match.group(2) or -1))


def main():
    parser = argparse.ArgumentParser(description="Inside antenna figures of an SRAM's input pins")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()
    lef = lef_antenna(args.lef, args.cell)
    inputs = sorted((name for name, pin in lef.items() if pin[("DIRECTION",)] == "INPUT"), key=order)
    unit, levels, pins = measure(args.gds, args.cell, set(inputs), args.threads)
    missing = [name for name in inputs if name not in pins]
    control = [name for name in inputs if CONTROL.match(name)]
    other = [name for name in inputs if not CONTROL.match(name)]
    text = [f"{args.cell}: strict cumulative ratios with no outside wire, limit {LIMIT:g}, "
            "budgets with no diode at or below the layer",
            "", table(unit, lef, levels, pins, control), "", table(unit, lef, levels, pins, other)]
    if missing:
        text += ["", "no label for " + " ".join(missing)]
    with open(args.out, "w") as out:
        out.write("\n".join(text) + "\n")
    print("\n".join(text))


if __name__ == "__main__":
    main()
