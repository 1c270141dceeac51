import argparse
import pathlib
import re
import sys

from gate_sim import ROOT, CheckError, Netlist, cell_models, kit_sram_models, port_directions, simulate, verilate

# one stuck bit in a 512-word and in a 256-word memory, by the fault model's plusargs
FAULTS = [
    ["+sram_fault=u_engine.u_work2", "+sram_fault_address=300", "+sram_fault_bit=17", "+sram_fault_value=1"],
    ["+sram_fault=u_engine.u_sine_chirp", "+sram_fault_address=45", "+sram_fault_bit=4", "+sram_fault_value=0"],
]


def main():
    parser = argparse.ArgumentParser(description="memory BIST on a gate-level netlist of lanesboro")
    parser.add_argument("netlist")
    parser.add_argument("--work", default="build/checks/bist")
    arguments = parser.parse_args()
    work = (ROOT / arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    failures = 0

    def verdict(ok, text):
        nonlocal failures
        print(("PASS " if ok else "FAIL ") + text)
        failures += not ok

    netlist = pathlib.Path(arguments.netlist).resolve()
    if not netlist.is_file():
        raise CheckError(f"{netlist} is missing")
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

    print(f"bist_netlist_check: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        print("bist_netlist_check: could not run")
        sys.exit(1)
