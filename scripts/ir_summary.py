import argparse
import csv
import hashlib
import json
import math
import pathlib
import re
import sys
import tomllib

# The specification's IR limit is 2% at 1.25 times the workload's power. Static drop is linear in
# the current, so sign-off judges ir_drop_pct = 2 / 1.25 = 1.6 at the workload's power itself.
POWER_FACTOR = 1.25
SPECIFIED_PCT = 2.0


class SummaryError(Exception):
    pass


def read(path):
    if not path.is_file():
        raise SummaryError(f"{path} is missing")
    return path.read_text()


def field(pattern, text, where):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        raise SummaryError(f"{where}: no line matches {pattern!r}")
    return match.groups()


def check_item(check, name, where):
    for item in check.get("items", []):
        if item.get("name") == name:
            return item
    raise SummaryError(f"{where}: no item {name}")


def pad_components(def_path):
    units = None
    die = None
    pads = {}
    in_components = False
    with def_path.open() as lines:
        for line in lines:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
                if match and (match[2].startswith("bondpad") or match[2].startswith("sg13g2_IOPad")):
                    pads[(int(match[3]), int(match[4]))] = match[1]
    if units is None or die is None or len(die) != 4:
        raise SummaryError(f"{def_path}: no UNITS DISTANCE MICRONS or DIEAREA line")
    if not pads:
        raise SummaryError(f"{def_path}: no pad in COMPONENTS")
    return units, [value / units for value in die], pads


def side(center, die):
    x, y = center
    x1, y1, x2, y2 = die
    distances = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
    return min(distances, key=distances.get)


def rail(folder, report, net, units, die, pads):
    ir = folder / "ir"
    script = read(ir / f"{net}.tcl")
    log = read(ir / f"{net}.log")

    # sign-off's feed points: each a layer and a box in database units
    (volts,) = field(r'^set ::so::volts "([^"]+)"', script, f"{net}.tcl")
    (source_list,) = field(r"^set ::so::sources (.*)$", script, f"{net}.tcl")
    sources = []
    for layer, *box in re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', source_list):
        x1, y1, x2, y2 = (int(value) for value in box)
        center = ((x1 + x2) / 2 / units, (y1 + y2) / 2 / units)
        sources.append({
            "layer": layer,
            "pad": pads.get((x1, y1), "no pad cell at this corner"),
            "center": center,
            "side": side(center, die),
            "size": ((x2 - x1) / units, (y2 - y1) / units),
        })
    if not sources:
        raise SummaryError(f"{net}.tcl: no feed point in ::so::sources")

    (power_w,) = field(r"^Total power\s*:\s*(\S+) W", log, f"{net}.log")
    (rail_v,) = field(r"^Supply voltage\s*:\s*(\S+) V", log, f"{net}.log")
    (worst_v,) = field(r"^Worstcase IR drop\s*:\s*(\S+) V", log, f"{net}.log")

    # sign-off's verdict line, and the worst node in its own voltage file as a cross-check
    item = check_item(report["checks"]["ir"], f"drop/{net}", "report.json ir")
    match = re.match(r"(\S+) % \(at most (\S+)\), (\S+) mV at (\S+) \((\S+), (\S+)\)", item["text"])
    if not match:
        raise SummaryError(f"report.json ir drop/{net}: unread text {item['text']!r}")
    percent, limit, millivolts, place, x, y = match.groups()
    # a ground rail sits at 0 V, so its drop is the rise above it
    rail_v = float(rail_v)
    nodes = 0
    extreme = None
    with (ir / f"{net}.voltage.csv").open() as table:
        for row in csv.DictReader(table):
            voltage = float(row["Voltage"])
            drop = rail_v - voltage if rail_v > 0 else voltage
            nodes += 1
            if extreme is None or drop > extreme:
                extreme = drop
    if not nodes:
        raise SummaryError(f"{net}.voltage.csv has no node")
    if abs(float(percent) - float(millivolts) / 10 / float(volts)) > 0.001:
        raise SummaryError(f"{net}: {percent}% is not {millivolts} mV of {volts} V")
    if abs(extreme * 1000 - float(millivolts)) > 0.01 or abs(float(worst_v) * 1000 - float(millivolts)) > 0.01:
        raise SummaryError(f"{net}: worst drop {millivolts} mV in report.json, {extreme * 1000:.3f} mV in the voltage file, "
                           f"{float(worst_v) * 1000:.3f} mV in the log")

    place_xy = (float(x), float(y))
    nearest = min(sources, key=lambda source: math.dist(source["center"], place_xy))
    return {
        "net": net,
        "status": item.get("status"),
        "supply_v": float(volts),
        "rail_v": rail_v,
        "percent": float(percent),
        "limit_pct": float(limit),
        "millivolts": float(millivolts),
        "place": place,
        "xy": place_xy,
        "nearest": nearest["pad"],
        "nearest_um": math.dist(nearest["center"], place_xy),
        "sources": sources,
        "analysed_w": float(power_w),
        "nodes": nodes,
    }


def summarize(folder, run, database, limits_path):
    report_text = read(folder / "report.json")
    try:
        report = json.loads(report_text)
    except json.JSONDecodeError as error:
        raise SummaryError(f"report.json: {error}")
    for check in ("power", "ir"):
        if check not in report.get("checks", {}):
            raise SummaryError(f"report.json has no {check} check")
    figures = report.get("figures", {})
    for name in ("power_mw", "pad_power_mw", "workload_ns", "ir_drop_pct"):
        if name not in figures:
            raise SummaryError(f"report.json has no figure {name}")

    # the sign-off run's database must be the one named
    if database:
        digest = hashlib.sha256(database.read_bytes()).hexdigest()
        odb_inputs = {path: value for path, value in report.get("inputs", {}).items() if path.endswith(".odb")}
        if digest not in odb_inputs.values():
            raise SummaryError(f"{database} is not the database of this sign-off run (its inputs: {', '.join(odb_inputs)})")

    limits = tomllib.loads(read(limits_path))
    limit_pct = limits.get("limits", {}).get("ir_drop_pct")
    if limit_pct is None:
        raise SummaryError(f"{limits_path} has no [limits] ir_drop_pct")

    total = check_item(report["checks"]["power"], "total", "report.json power")
    match = re.match(r"(\S+) mW on the run (\S+), mode (\S+), corner (\S+)", total["text"])
    if not match:
        raise SummaryError(f"report.json power total: unread text {total['text']!r}")
    _, workload_run, mode, corner = match.groups()

    nets = [item["name"].split("/", 1)[1] for item in report["checks"]["ir"].get("items", []) if item.get("name", "").startswith("drop/")]
    if not nets:
        raise SummaryError("report.json ir: no drop item")
    units, die, pads = pad_components(folder / "layout" / "final.def")
    rails = [rail(folder, report, net, units, die, pads) for net in nets]
    for entry in rails:
        if abs(entry["limit_pct"] - limit_pct) > 1e-9:
            raise SummaryError(f"{entry['net']}: sign-off judged against {entry['limit_pct']}%, the limits file says {limit_pct}%")
    return {
        "run": run,
        "folder": str(folder),
        "verdict": report.get("verdict"),
        "power_mw": figures["power_mw"],
        "pad_power_mw": figures["pad_power_mw"],
        "workload_ns": figures["workload_ns"],
        "workload_run": workload_run,
        "mode": mode,
        "corner": corner,
        "limit_pct": limit_pct,
        "notes": report["checks"]["ir"].get("notes", []),
        "other_items": [f"{item.get('status')} {item.get('name')}: {item.get('text')}" for item in report["checks"]["ir"].get("items", [])
                        if not item.get("name", "").startswith("drop/")],
        "ir_status": report["checks"]["ir"].get("status"),
        "rails": rails,
    }


def text(summary):
    run = summary["run"]
    lines = [
        f"run {run}, sign-off output {summary['folder']} (verdict {summary['verdict']}, ir check {summary['ir_status']})",
        f"workload power {summary['power_mw']:.2f} mW ({summary['pad_power_mw']:.2f} mW of it in the pads), "
        f"mode {summary['mode']}, corner {summary['corner']}, over {summary['workload_ns'] / 1000:.1f} us of {summary['workload_run']}",
        f"limit {summary['limit_pct']}% at the workload's power, {summary['limit_pct'] * POWER_FACTOR:.1f}% at {POWER_FACTOR} times it",
    ]
    for entry in summary["rails"]:
        lines.append(
            f"{entry['status']} {entry['net']}: {entry['percent']:.3f}% ({entry['millivolts']:.2f} mV of {entry['supply_v']} V, rail at {entry['rail_v']} V), "
            f"{entry['percent'] * POWER_FACTOR:.3f}% at {POWER_FACTOR} times the power; worst at {entry['place']} "
            f"({entry['xy'][0]:.1f}, {entry['xy'][1]:.1f}) um, {entry['nearest_um']:.0f} um from {entry['nearest']}; "
            f"{entry['analysed_w'] * 1000:.2f} mW analysed over {entry['nodes']} nodes")
        for source in entry["sources"]:
            lines.append(f"  feed {source['pad']} ({source['side']}): {source['layer']} {source['size'][0]:.0f} x {source['size'][1]:.0f} um "
                         f"at ({source['center'][0]:.0f}, {source['center'][1]:.0f})")
    lines += summary["other_items"]
    lines += [f"note: {note}" for note in summary["notes"]]
    return "\n".join(lines)


def rst(summary):
    run = summary["run"]
    rails = summary["rails"]
    analysed = rails[0]["analysed_w"] * 1000
    feeds = []
    for entry in rails:
        sides = {}
        for source in entry["sources"]:
            sides[source["side"]] = sides.get(source["side"], 0) + 1
        by_side = ", ".join(f"{count} {name}" for name, count in sorted(sides.items(), key=lambda pair: -pair[1]))
        feeds.append(f"{len(entry['sources'])} {entry['net']} ({by_side})")
    lines = [
        "Static IR drop",
        "--------------",
        "",
        f"Sign-off put the workload's power at {summary['power_mw']:.2f} mW in run {run}, in mode ``{summary['mode']}`` at "
        f"``{summary['corner']}``, with the activity of the bench run ``{summary['workload_run'].split(',')[0]}`` over "
        f"{summary['workload_ns'] / 1000:.1f} us. The pads take {summary['pad_power_mw']:.2f} mW of it, and their own "
        f"current is left out of the drop, which spreads {analysed:.2f} mW over each core rail.",
        "",
        f"The specification allows {SPECIFIED_PCT:.0f}% of static drop on each rail at {POWER_FACTOR} times the "
        f"workload's power. Static drop is proportional to the current, so sign-off holds each rail to "
        f"{summary['limit_pct']}% at the workload's power (``ir_drop_pct``), and the drop at {POWER_FACTOR} times the "
        f"power below is the measured drop scaled by {POWER_FACTOR}.",
        "",
        f"The sign-off configuration sets no ``[power] sources``, so each rail is fed over its pin shapes, the TopMetal2 "
        f"openings of the bond pads of the core supply pads: {' and '.join(feeds)}.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Rail",
        f"     - Drop ({run})",
        f"     - At {POWER_FACTOR} times the power",
        "     - Limit at the workload's power",
        "     - Worst place (um)",
        "     - Nearest feed",
    ]
    for entry in rails:
        lines += [
            f"   * - {entry['net']}",
            f"     - {entry['percent']:.2f}% ({entry['millivolts']:.2f} mV), {entry['status']}",
            f"     - {entry['percent'] * POWER_FACTOR:.2f}%",
            f"     - {entry['limit_pct']}%",
            f"     - ``{entry['place']}`` ({entry['xy'][0]:.0f}, {entry['xy'][1]:.0f})",
            f"     - ``{entry['nearest']}``, {entry['nearest_um']:.0f} um away",
        ]
    lines += ["", f"The check's other lines and notes in run {run}::", ""]
    lines += [f"    {line}" for line in summary["other_items"]]
    lines += [f"    note: {note}" for note in summary["notes"]]
    return "\n".join(lines) + "\n"


# one line a figure, named as the documents' placeholders name it (|RUN:name|)
def figures(summary):
    run = summary["run"]
    values = {"power_mw": f"{summary['power_mw']:.2f}", "pad_power_mw": f"{summary['pad_power_mw']:.2f}"}
    for entry in summary["rails"]:
        net = entry["net"].lower()
        values[f"ir_drop_{net}_pct"] = f"{entry['percent']:.2f}"
        values[f"ir_drop_{net}_mv"] = f"{entry['millivolts']:.2f}"
        values[f"ir_drop_{net}_scaled_pct"] = f"{entry['percent'] * POWER_FACTOR:.2f}"
        values[f"ir_drop_{net}_place"] = f"{entry['place']} ({entry['xy'][0]:.0f}, {entry['xy'][1]:.0f})"
    return "\n".join(f"|{run}:{name}| {value}" for name, value in values.items())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path, help="a signoff output folder")
    parser.add_argument("--run", required=True)
    parser.add_argument("--odb", type=pathlib.Path, help="the run's final database, checked against the sign-off inputs")
    parser.add_argument("--limits", type=pathlib.Path, default=pathlib.Path("signoff/lanesboro.limits.toml"))
    parser.add_argument("--rst", type=pathlib.Path, help="write the record section here")
    parser.add_argument("--figures", action="store_true", help="also print the figures by placeholder name")
    arguments = parser.parse_args()
    try:
        summary = summarize(arguments.folder, arguments.run, arguments.odb, arguments.limits)
    except (SummaryError, OSError, KeyError, ValueError) as error:
        print(f"FAIL ir summary: {error}")
        return 1
    print(text(summary))
    if arguments.figures:
        print(figures(summary))
    if arguments.rst:
        arguments.rst.write_text(rst(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
