import argparse
import hashlib
import pathlib
import re
import sys

from gate_sim import ROOT, CheckError, Netlist, cell_models, kit_sram_models, port_directions, simulate, verilate

# one stuck bit in a 512-word and in a 256-word memory, by the fault model's plusargs
FAULTS = [
    ["+sram_fault=u_engine.u_work2", "+sram_fault_address=300", "+sram_fault_bit=17", "+sram_fault_value=1"],
    ["+sram_fault=u_engine.u_sine_chirp", "+sram_fault_address=45", "+sram_fault_bit=4", "+sram_fault_value=0"],
]


def main(netlist, shown, work, summary):
    failures = 0

    def verdict(ok, text):
        nonlocal failures
        line = ("PASS " if ok else "FAIL ") + text
        print(line)
        summary.append(line)
        failures += not ok

    if not netlist.is_file():
        raise CheckError(f"{netlist} is missing")
    summary.append(f"netlist {shown} sha256 {hashlib.sha256(netlist.read_bytes()).hexdigest()}")
    bench = ROOT / "scripts" / "bist_netlist_tb.sv"
    fault_models = [ROOT / "tb" / f"RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in ("512x32", "256x32")]
    for path in [bench, *fault_models]:
        if not path.is_file():
            raise CheckError(f"{path} is missing")
    cells = cell_models(work)

    # A floating cell input takes whatever value the simulator gives it, so none may be left open.
    directions = port_directions([*cells, *kit_sram_models()])
    open_inputs = []
    parsed = Netlist(netlist, "lanesboro")
    for name, (cell, pins) in parsed.instances.items():
        for pin, kind in directions.get(cell, {}).items():
            if kind == "input" and not pins.get(pin):
                open_inputs.append(f"{name}/{pin}")
    verdict(not open_inputs, f"every cell input of the netlist is connected ({len(open_inputs)} open: {open_inputs[:4]})")

    # Verilog gives instances and nets one name space, and Verilator refuses a name used for both.
    shared = sorted(parsed.nets & set(parsed.instances))
    verdict(not shared, f"no instance shares its name with a net ({len(shared)} do: {shared[:4]})")

    # the hand-off netlist is the one with the spare groups and the decap
    spares = sum(name.startswith("spare_") for name in parsed.instances)
    decaps = sum(cell.startswith("sg13g2_decap_") for cell, _ in parsed.instances.values())
    verdict(spares > 0 and decaps > 0, f"the netlist carries spare cells and decap ({len(parsed.instances)} instances, "
                                       f"{spares} spare, {decaps} decap)")

    def outcome(lines):
        endings = [line.strip() for line in lines if re.match(r"BIST (PASS|FAIL)$", line.strip())]
        seen = []
        for line in lines:
            if line.startswith("FIGURE bist_cycles"):
                seen.append(f"bist_done after {line.split()[-1]} cycles")
            elif line.startswith("RESULT"):
                seen.append(f"bist_fail {line.split()[-1]}")
            elif re.match(r"(bist_|results |sram fault)", line):
                seen.append(line.strip())
        return endings == ["BIST PASS"], "; ".join(seen)

    # the kit's functional SRAM models, from three random starts and from all ones
    binary = verilate(work, "bist_kit", "bist_netlist_tb", [*cells, *kit_sram_models(), bench, netlist],
                      defines=["FUNCTIONAL"])
    for seed, start, name in ((1, 2, "random 1"), (2, 2, "random 2"), (3, 2, "random 3"), (1, 1, "all ones")):
        lines = simulate(binary, [f"+verilator+seed+{seed}"], work / f"bist_kit_{name.replace(' ', '_')}.log", 900, start)
        ok, text = outcome(lines)
        verdict(ok, f"BIST with the kit's SRAM models from {name}, done within 11000 cycles and no fail: {text}")

    # the project's fault-capable models, with and without a stuck bit
    binary = verilate(work, "bist_fault", "bist_netlist_tb", [*cells, *fault_models, bench, netlist])
    ok, text = outcome(simulate(binary, ["+verilator+seed+1"], work / "bist_no_fault.log", 900))
    verdict(ok, f"BIST with the fault-capable models and no fault, done and no fail: {text}")
    for index, fault in enumerate(FAULTS):
        ok, text = outcome(simulate(binary, ["+verilator+seed+1", "+expect_fail", *fault],
                                    work / f"bist_fault_{index}.log", 900))
        verdict(ok, f"BIST with {' '.join(fault)}, fail with done: {text}")

    # the bench must refuse a stuck cell when it expects a clean run
    ok, text = outcome(simulate(binary, ["+verilator+seed+1", *FAULTS[0]], work / "bist_fault_refused.log", 900))
    verdict(not ok, f"BIST with {' '.join(FAULTS[0])} judged as a clean run is refused: {text}")

    return failures


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="memory BIST on a gate-level netlist of lanesboro")
    parser.add_argument("netlist")
    parser.add_argument("--work", default="build/checks/bist")
    arguments = parser.parse_args()
    work = (ROOT / arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # the lines kept for a run record, rewritten by every run
    summary = []
    try:
        failures = main(pathlib.Path(arguments.netlist).resolve(), arguments.netlist, work, summary)
        ending = f"bist_netlist_check: {failures} failures"
    except CheckError as error:
        failures = 1
        summary.append(f"FAIL {error}")
        print(f"FAIL {error}")
        ending = "bist_netlist_check: could not run"
    print(ending)
    (work / "summary.txt").write_text("\n".join([*summary, ending]) + "\n")
    print(f"summary in {pathlib.Path(arguments.work) / 'summary.txt'}")
    sys.exit(1 if failures else 0)
