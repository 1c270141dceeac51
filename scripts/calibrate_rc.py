import argparse
import pathlib
import re
import subprocess
import sys
import tempfile

import numpy

ROOT = pathlib.Path(__file__).resolve().parent.parent
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]


def plain(name):
    return name.replace("\\", "")


def write_def(odb, folder):
    script = folder / "write_def.tcl"
    target = folder / "routed.def"
    script.write_text(f"read_db {odb}\nwrite_def {target}\n")
    subprocess.run(["openroad", "-no_init", "-threads", "4", "-exit", str(script)], check=True,
                   stdout=subprocess.DEVNULL)
    return target


# routed length by layer (um) and via count by cut layer, for each net
def read_routes(path):
    text = path.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    via_cut = {}
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for match in re.finditer(r"-\s+(\S+)[^;]*?LAYERS \S+ (\S+) \S+", vias.group(1) if vias else ""):
        via_cut[match.group(1)] = match.group(2)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    routes = {}
    for block in nets.split(";\n"):
        head = re.match(r"\s*-\s+(\S+)", block)
        if not head:
            continue
        use = re.search(r"\+ USE (\w+)", block)
        use = use.group(1) if use else "SIGNAL"
        if use not in ("SIGNAL", "CLOCK"):
            continue
        length = dict.fromkeys(LAYERS, 0.0)
        count = dict.fromkeys(CUTS, 0)
        for statement in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            if not words or words[0] not in length or "RECT" in words or "VIRTUAL" in words:
                continue
            layer = words[0]
            points = []
            position = 1
            while position < len(words):
                if words[position] == "(":
                    x, y = words[position + 1], words[position + 2]
                    last = points[-1] if points else (None, None)
                    points.append((last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)))
                    position = words.index(")", position) + 1
                elif words[position] in ("+", "MASK", "STYLE", "SHAPE", "TAPER", "TAPERRULE"):
                    position += 2
                else:
                    via = words[position]
                    cut = via_cut.get(via)
                    if cut is None:
                        found = re.match(r"(?i)via(\d)", via)
                        cut = f"Via{found.group(1)}" if found else None
                    if cut in count:
                        count[cut] += 1
                    position += 1
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                length[layer] += (abs(x1 - x0) + abs(y1 - y0)) / units
        routes[plain(head.group(1))] = (use, length, count)
    return routes


# total capacitance (pF) and summed resistance (ohm) of each net; the resistance unit must come first
def read_spef(path):
    names = {}
    nets = {}
    capacitance_unit = 1.0
    resistance_unit = 1.0
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                words = line.split()
                capacitance_unit = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif line.startswith("*R_UNIT"):
                words = line.split()
                resistance_unit = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith(("*PORTS", "*POWER_NETS", "*GROUND_NETS")):
                section = None
            elif section == "map" and line.startswith("*"):
                key, value = line.split(None, 1)
                names[key] = plain(value.strip())
            elif line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], plain(words[1]))
                nets[net] = [float(words[2]) * capacitance_unit, 0.0]
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "res" and line.strip():
                nets[net][1] += float(line.split()[3]) * resistance_unit
    return nets


# Plain least squares, so the long nets that set the timing weigh most. Capacitance takes no via
# term: the via counts follow the pin count and length so closely that the split was unstable.
def fit(matrix, target, labels):
    solution, *_ = numpy.linalg.lstsq(matrix, target, rcond=None)
    predicted = matrix @ solution
    error = (predicted - target) / target
    return dict(zip(labels, solution)), predicted, error


def main():
    parser = argparse.ArgumentParser(description="fit per-layer wire R and C to an extracted SPEF")
    parser.add_argument("routed", help="routed database (.odb) or its DEF")
    parser.add_argument("spef", help="nominal extraction of the same database")
    parser.add_argument("--scale", type=float, default=1.12, help="capacitance scale of the slow corner")
    parser.add_argument("--min-length", type=float, default=20.0, help="shortest net in the fit, um")
    parser.add_argument("--table", help="write the per-net table here")
    arguments = parser.parse_args()

    with tempfile.TemporaryDirectory() as folder:
        routed = pathlib.Path(arguments.routed).resolve()
        if routed.suffix == ".odb":
            routed = write_def(routed, pathlib.Path(folder))
        routes = read_routes(routed)
    extracted = read_spef(arguments.spef)

    rows = []
    for name, (use, length, count) in routes.items():
        if name not in extracted:
            continue
        total = sum(length.values())
        if use != "SIGNAL" or total < arguments.min_length or extracted[name][0] <= 0:
            continue
        rows.append((name, [length[layer] for layer in LAYERS], [count[cut] for cut in CUTS], *extracted[name]))
    if len(rows) < 1000:
        sys.exit(f"only {len(rows)} nets matched between the routes and the SPEF")
    lengths = numpy.array([row[1] for row in rows])
    vias = numpy.array([row[2] for row in rows], dtype=float)
    capacitance = numpy.array([row[3] for row in rows])
    resistance = numpy.array([row[4] for row in rows])
    print(f"nets fitted {len(rows)} (signal, routed length at least {arguments.min_length} um)")
    print("routed length by layer, share: " + " ".join(
        f"{layer} {share:.3f}" for layer, share in zip(LAYERS, lengths.sum(0) / lengths.sum())))

    # capacitance: per-layer length plus a per-via term, no pin capacitance in the SPEF
    c_fit, c_predicted, c_error = fit(lengths, capacitance, LAYERS)
    r_fit, r_predicted, r_error = fit(numpy.hstack([lengths, vias]), resistance, LAYERS + CUTS)

    print("\nlayer  c_nominal_fF/um  c_slow_fF/um  r_ohm/um")
    for layer in LAYERS:
        print(f"{layer:7s}{c_fit[layer] * 1e3:10.4f}{c_fit[layer] * 1e3 * arguments.scale:14.4f}{r_fit[layer]:10.4f}")
    print("\ncut    r_ohm/via")
    for cut in CUTS:
        print(f"{cut:7s}{r_fit[cut]:10.3f}")

    # one value for every layer, for estimates from placement; vias are folded into the resistance
    total = lengths.sum(1)[:, None]
    c_wire = numpy.linalg.lstsq(total, capacitance, rcond=None)[0][0]
    r_wire = numpy.linalg.lstsq(total, resistance, rcond=None)[0][0]
    mix = lengths.sum(0) / lengths.sum()
    print("\nlength-weighted mix of the layer fit: c "
          f"{sum(c_fit[layer] * share for layer, share in zip(LAYERS, mix)) * 1e3:.4f} fF/um, r "
          f"{sum(r_fit[layer] * share for layer, share in zip(LAYERS, mix)):.4f} ohm/um")
    print(f"fit on total length: c {c_wire * 1e3:.4f} fF/um, r {r_wire:.4f} ohm/um with vias")

    for label, error in (("capacitance", c_error), ("resistance", r_error)):
        spread = numpy.percentile(error * 100, [5, 25, 50, 75, 95])
        print(f"{label} residual, % of extracted: p5 {spread[0]:.1f} p25 {spread[1]:.1f} median {spread[2]:.1f}"
              f" p75 {spread[3]:.1f} p95 {spread[4]:.1f}, rms {numpy.sqrt(numpy.mean(error ** 2)) * 100:.1f}")
    long_nets = lengths.sum(1) > 500
    if long_nets.any():
        print(f"nets over 500 um: {long_nets.sum()}, capacitance residual rms"
              f" {numpy.sqrt(numpy.mean(c_error[long_nets] ** 2)) * 100:.1f}%, resistance rms"
              f" {numpy.sqrt(numpy.mean(r_error[long_nets] ** 2)) * 100:.1f}%")

    # set_layer_rc takes kohm/um and pF/um, the units of the first Liberty read
    scale = arguments.scale
    print(f"\n# slow corner: capacitance of the nominal fit times {scale}")
    for layer in LAYERS:
        print(f"set_layer_rc -layer {layer} -resistance {r_fit[layer] * 1e-3:.5E}"
              f" -capacitance {c_fit[layer] * scale:.5E}")
    for cut in CUTS:
        print(f"set_layer_rc -via {cut} -resistance {max(r_fit[cut], 0.0) * 1e-3:.5E}")
    print(f"set_wire_rc -signal -resistance {r_wire * 1e-3:.5E} -capacitance {c_wire * scale:.5E}")

    if arguments.table:
        with open(arguments.table, "w") as table:
            table.write("net " + " ".join(LAYERS + CUTS) + " c_pf c_fit_pf r_ohm r_fit_ohm\n")
            for row, c_model, r_model in zip(rows, c_predicted, r_predicted):
                table.write(" ".join([row[0]] + [f"{value:.2f}" for value in row[1]] + [str(value) for value in row[2]]
                                     + [f"{row[3]:.6g}", f"{c_model:.6g}", f"{row[4]:.6g}", f"{r_model:.6g}"]) + "\n")


if __name__ == "__main__":
    main()
