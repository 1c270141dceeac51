import argparse
import pathlib
import re
import sys

from gate_sim import ROOT, CheckError, Netlist, cell_models, kit_sram_models, port_directions, simulate, verilate

# the specification's chain table: scan-in and scan-out pins, in chain order
CHAINS = [
    ("band_a_sample[0]", "band_a_ctl_data"),
    ("band_a_sample[1]", "band_a_ctl_load"),
    ("band_a_sample[2]", "band_b_ctl_data"),
    ("band_b_sample[0]", "band_b_ctl_load"),
    ("band_b_sample[1]", "bist_done"),
    ("band_b_sample[2]", "bist_fail"),
    ("host_rx_data[1]", "host_tx_data[1]"),
    ("host_rx_data[0]", "host_tx_data[0]"),
]
MAX_LENGTH = 16384 - 256

# Cells that a chain may pass between two scan flops without adding a shift cycle: buffers, delay
# cells, inverters, lockup latches and input pads. Each entry gives input, output and inversion.
THROUGH = [
    (r"sg13g2_(buf|dlygate4sd\d)_\d+$", "A", "X", 0),
    (r"sg13g2_inv_\d+$", "A", "Y", 1),
    (r"sg13g2_dl[hl]r?q?_\d+$", "D", "Q", 0),
    (r"sg13g2_dl[hl]r_\d+$", "D", "Q_N", 1),
    (r"sg13g2_IOPadIn$", "pad", "p2c", 0),
]

# chains 0 to 6 shift on clk, chain 7 on host_rx_clk; a clock passes buffers, pads and clock gates
CLOCKS = ["clk"] * 7 + ["host_rx_clk"]
CLOCK_GATES = {"sg13g2_slgcp_1": ("CLK", "GCLK", 0), "sg13g2_lgcp_1": ("CLK", "GCLK", 0)}


def trace(netlist, directions):
    loads = {}
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, bits in pins.items():
            direction = directions.get(cell, {}).get(pin)
            if len(bits) == 1 and direction in ("input", "inout"):
                loads.setdefault(netlist.find(bits[0]), []).append((name, pin))
            if len(bits) == 1 and direction == "output":
                drivers[netlist.find(bits[0])] = (name, pin)
    through = {}
    for cell in directions:
        for pattern, source, target, invert in THROUGH:
            if re.match(pattern, cell):
                through[cell] = (source, target, invert)
    clock_through = {**through, **CLOCK_GATES}

    def clock_source(net):
        for _ in range(256):
            net = netlist.find(net)
            if net not in drivers:
                return net
            name, pin = drivers[net]
            cell, pins = netlist.instances[name]
            if cell not in clock_through or pin != clock_through[cell][1] or not pins.get(clock_through[cell][0]):
                return name
            net = pins[clock_through[cell][0]][0]
        return net

    def scan_inputs(net, invert):
        """The scan flops whose SCD this net reaches through the cells above, with inversion."""
        found = []
        pending = [(netlist.find(net), invert)]
        visited = set()
        while pending:
            net, invert = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for name, pin in loads.get(net, []):
                cell, pins = netlist.instances[name]
                if pin == "SCD":
                    found.append((name, invert))
                elif cell in through and pin == through[cell][0] and through[cell][1] in pins:
                    pending.append((netlist.find(pins[through[cell][1]][0]), invert ^ through[cell][2]))
        return found

    scan_flops = {name for name, (cell, _) in netlist.instances.items()
                  if {"SCD", "SCE"} <= set(directions.get(cell, {}))}
    chains = []
    problems = []
    owner = {}
    for index, (scan_in, scan_out) in enumerate(CHAINS):
        flops = []
        invert = 0
        reached = scan_inputs(scan_in, 0)
        while reached:
            if len(reached) > 1:
                problems.append(f"chain {index} forks after {len(flops)} flops into {[name for name, _ in reached[:4]]}")
                break
            name, invert = reached[0]
            if name in owner:
                problems.append(f"chain {index} runs into {name}, already on chain {owner[name]}")
                break
            owner[name] = index
            flops.append(name)
            cell, pins = netlist.instances[name]
            reached = []
            for pin, inverted in (("Q", 0), ("Q_N", 1)):
                if pin in pins and len(pins[pin]) == 1:
                    reached += scan_inputs(pins[pin][0], invert ^ inverted)
        clocks = {clock_source(netlist.instances[name][1]["CLK"][0]) for name in flops if netlist.instances[name][1].get("CLK")}
        if flops and clocks != {netlist.find(CLOCKS[index])}:
            problems.append(f"chain {index} shifts on {sorted(clocks)[:4]}, not on {CLOCKS[index]} alone")
        chains.append((scan_in, scan_out, flops, invert))
    return chains, scan_flops - set(owner), scan_flops, problems


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="lanesboro")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--chains", help="the scan stage's chain report, compared with the chains traced")
    arguments = parser.parse_args()
    work = (ROOT / arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    failures = 0

    def verdict(ok, text):
        nonlocal failures
        print(("PASS " if ok else "FAIL ") + text)
        failures += not ok

    netlist_path = pathlib.Path(arguments.netlist).resolve()
    if not netlist_path.is_file():
        raise CheckError(f"{netlist_path} is missing")
    models = cell_models(work) + kit_sram_models()
    directions = port_directions(models)
    netlist = Netlist(netlist_path, arguments.top)
    unknown = sorted({cell for cell, _ in netlist.instances.values() if cell not in directions})
    verdict(not unknown, f"every cell of the netlist has a model ({len(unknown)} without: {unknown[:6]})")

    # Verilog gives instances and nets one name space, and Verilator refuses a name used for both.
    shared = sorted(netlist.nets & set(netlist.instances))
    verdict(not shared, f"no instance shares its name with a net ({len(shared)} do: {shared[:4]})")

    # chains by their SCD and Q connections
    chains, loose, scan_flops, problems = trace(netlist, directions)
    for problem in problems:
        verdict(False, problem)
    for index, (scan_in, scan_out, flops, invert) in enumerate(chains):
        verdict(0 < len(flops) <= MAX_LENGTH, f"chain {index} from {scan_in} traced through {len(flops)} scan flops"
                + (", inverting" if invert else "") + (f", last {flops[-1]}" if flops else ""))
    verdict(scan_flops and not loose, f"{len(scan_flops) - len(loose)} of {len(scan_flops)} scan flops on a chain"
            + (f" (off every chain: {sorted(loose)[:4]})" if loose else ""))
    lengths = [len(flops) for _, _, flops, _ in chains]
    if arguments.chains:
        report = pathlib.Path(arguments.chains)
        if not report.is_file():
            raise CheckError(f"{report} is missing")
        listed = {}
        for line in report.read_text().splitlines():
            header = re.match(r"chain (\d+) (\S+) (\S+) (\d+)$", line)
            if header:
                current = listed.setdefault(int(header.group(1)), [])
            elif line.startswith("  ") and listed:
                current.append(line.strip())
        for index, (_, _, flops, _) in enumerate(chains):
            same = listed.get(index) == flops
            verdict(same, f"chain {index} as the scan stage reports it ({len(listed.get(index, []))} flops"
                    + (", in the same order)" if same else ", not the traced order)"))
    (work / "chains.txt").write_text("".join(
        f"chain {index} {scan_in} {scan_out} {len(flops)}\n" + "".join(f"  {name}\n" for name in flops)
        for index, (scan_in, scan_out, flops, _) in enumerate(chains)))

    # shift simulation
    if max(lengths) <= MAX_LENGTH:
        binary = verilate(work, "scan_shift", "scan_shift_tb",
                          models + [ROOT / "scripts" / "scan_shift_tb.sv", netlist_path], defines=["FUNCTIONAL"])
        plusargs = [f"+length{index}={length}" for index, length in enumerate(lengths)]
        lines = simulate(binary, plusargs, work / "scan_shift.log", 1800)
        results = {}
        for line in lines:
            match = re.match(r"CHAIN (\d+) length (\d+) out_after (-?\d+) (\w+)", line)
            if match:
                results[int(match.group(1))] = (int(match.group(3)), match.group(4))
        for index, (scan_in, scan_out, _, _) in enumerate(chains):
            if index not in results:
                verdict(False, f"chain {index}: the simulation printed no result")
                continue
            out_after, polarity = results[index]
            seen = f"after {out_after} cycles ({polarity})" if out_after >= 0 else "never"
            verdict(out_after == lengths[index],
                    f"chain {index}: the pattern shifted in at {scan_in} comes out at {scan_out} {seen}, "
                    f"the chain holds {lengths[index]}")
        endings = [line.strip() for line in lines if re.match(r"SCAN (PASS|FAIL)$", line.strip())]
        verdict(endings == ["SCAN PASS"], f"simulation ends with {endings or 'no verdict'}")

    print(f"scan_shift_check: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        print("scan_shift_check: could not run")
        sys.exit(1)
