#!/usr/bin/env python3
"""Antenna check of a GDS with the kit's KLayout antenna deck and with a stricter copy of it.

The kit's deck (libs.tech/klayout/tech/drc/rule_decks/antenna.drc) relaxes a gate's limits once
its net carries a diode anywhere, so a gate that only a higher metal joins to its driver's drain
can pass. The stricter copy, made here at run time by three substitutions in the kit's deck (the
kit's file is not copied into the project), counts no diode flag at all and sets a gate's ratio to
zero only where a diode of over 0.16 um2 lies on its net at that layer. Both decks run side by
side on the GDS; the check fails on any marker of either deck, on a deck that fails to run or
writes no report, and on a substitution that no longer matches the kit's deck.

Usage: antenna_deck.py --gds FILE --top CELL --out DIR [--threads N]
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

SUBSTITUTIONS = [
    # (pattern, replacement, expected count)
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]


def strict_deck(kit_deck, deck_dir, path):
    text = open(kit_deck).read()
    for pattern, replacement, expected in SUBSTITUTIONS:
        text, count = re.subn(pattern, lambda match: replacement, text)
        if count != expected:
            sys.exit(f"antenna_deck: '{pattern}' matched {count} times in {kit_deck}, expected {expected}")
    # the deck finds its layer definitions beside itself
    text, count = re.subn(r"^( *)script_dir = .*$", lambda match: f"{match.group(1)}script_dir = '{deck_dir}'",
                          text, flags=re.M)
    if count != 1:
        sys.exit(f"antenna_deck: script_dir matched {count} times in {kit_deck}, expected 1")
    with open(path, "w") as out:
        out.write(text)


def markers(report):
    if not os.path.isfile(report):
        sys.exit(f"antenna_deck: no report {report}")
    root = ElementTree.parse(report).getroot()
    found = []
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        values = [value.text or "" for value in item.find("values")]
        numbers = [float(x) for x in re.findall(r"-?\d+(?:\.\d+)?", values[0])] if values else []
        if len(numbers) < 2:
            sys.exit(f"antenna_deck: {report}: marker of {category} without a shape: {values[:1]}")
        xs, ys = numbers[0::2], numbers[1::2]
        ratios = {}
        for value in values[1:]:
            match = re.match(r"\[#(\w+)\] float: ([-0-9.e+]+)", value)
            if match:
                ratios[match.group(1)] = float(match.group(2))
        cumulative = max([v for k, v in ratios.items() if k.startswith("sum_")], default=None)
        found.append((category, (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2, cumulative))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    kit_root = os.environ.get("PDK_ROOT")
    if not kit_root:
        sys.exit("antenna_deck: PDK_ROOT is not set")
    deck_dir = os.path.join(kit_root, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    kit_deck = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(kit_deck):
        sys.exit(f"antenna_deck: no deck {kit_deck}")
    if not os.path.isfile(args.gds):
        sys.exit(f"antenna_deck: no GDS {args.gds}")
    os.makedirs(args.out, exist_ok=True)
    strict = os.path.join(args.out, "antenna_strict.drc")
    strict_deck(kit_deck, deck_dir, strict)

    runs = {}
    for name, deck in (("kit", kit_deck), ("strict", strict)):
        report = os.path.join(args.out, f"antenna_{name}.lyrdb")
        if os.path.exists(report):
            os.remove(report)
        log = open(os.path.join(args.out, f"antenna_{name}.log"), "w")
        command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
                   "-rd", f"topcell={args.top}", "-rd", f"report={os.path.abspath(report)}",
                   "-rd", f"threads={args.threads}"]
        runs[name] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), report)
    failed = False
    lines = []
    for name, (process, report) in runs.items():
        if process.wait() != 0:
            sys.exit(f"antenna_deck: the {name} deck ended with status {process.returncode}")
        found = markers(report)
        categories = {}
        for category, x, y, cumulative in found:
            categories[category] = categories.get(category, 0) + 1
        lines.append(f"{name} deck: {len(found)} markers" +
                     (" (" + ", ".join(f"{c} {n}" for c, n in sorted(categories.items())) + ")" if found else ""))
        # one line for each marked gate, with its largest cumulative ratio over the layers marked
        gates = {}
        for category, x, y, cumulative in found:
            key = (round(x, 1), round(y, 1))
            if cumulative is not None:
                gates[key] = max(gates.get(key, 0.0), cumulative)
            else:
                gates.setdefault(key, None)
        for (x, y), cumulative in sorted(gates.items()):
            ratio = f"cumulative ratio {cumulative:.1f}" if cumulative is not None else "no ratio given"
            lines.append(f"  {name} marker at ({x:.1f}, {y:.1f}) um: {ratio}")
        failed = failed or bool(found)
    summary = "\n".join(lines)
    with open(os.path.join(args.out, "antenna_deck.txt"), "w") as out:
        out.write(summary + "\n")
    print(summary)
    print(("FAIL" if failed else "PASS") + f" antenna decks on {args.gds}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
