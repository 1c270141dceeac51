import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent

# single mutants of the band hold logic and the revision: name, file, text, replacement
MUTANTS = [
    ("hold_dropped", "rtl/lqe.v",
     "assign band_change     = switch_band && !band_hold;",
     "assign band_change     = switch_band;"),
    ("hold_inverted", "rtl/lqe.v",
     "assign band_change     = switch_band && !band_hold;",
     "assign band_change     = switch_band && band_hold;"),
    ("hold_late", "rtl/lqe.v",
     "assign band_change     = switch_band && !band_hold;",
     "reg band_hold_late;\n    always @(posedge clk) band_hold_late <= band_hold;\n"
     "    assign band_change     = switch_band && !band_hold_late;"),
    ("held_change_sent", "rtl/lqe.v",
     "decision_event <= band_change || rate_changed_a || rate_changed_b;",
     "decision_event <= switch_band || rate_changed_a || rate_changed_b;"),
    ("hold_reset_value", "rtl/host_registers.v",
     "lqe_band_hold <= 1'b0;",
     "lqe_band_hold <= 1'b1;"),
    ("hold_write_lost", "rtl/host_registers.v",
     "lqe_band_hold <= write_data[25];",
     "lqe_band_hold <= lqe_band_hold;"),
    ("hold_read_lost", "rtl/host_registers.v",
     "{6'd0, lqe_band_hold, lqe_enable, lqe_hysteresis, lqe_down, lqe_up}",
     "{7'd0, lqe_enable, lqe_hysteresis, lqe_down, lqe_up}"),
    ("revision_bit0", "rtl/host_registers.v",
     "ID:               read_data = 32'h4C484302;",
     "ID:               read_data = 32'h4C484303;"),
    ("revision_bit1", "rtl/host_registers.v",
     "ID:               read_data = 32'h4C484302;",
     "ID:               read_data = 32'h4C484300;"),
]

# the bench runs that reach the band hold and the ID, and the decision-cycle run of the wrapper
TESTS = ("boot", "lqe", "reset_core")
WRAPPER = ("band_hold_cycle", "tb/band_hold_cycle.sv", "+test=band_hold +decision_writes")

# the pads' function alone, without their supply and inout pins, as the signoff bench models them
PADS = """module sg13g2_IOPadIOVdd();
endmodule
module sg13g2_IOPadIOVss();
endmodule
module sg13g2_IOPadVdd();
endmodule
module sg13g2_IOPadVss();
endmodule
module sg13g2_IOPadIn(output wire p2c, input wire pad);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA(output wire pad, input wire c2p);
  assign pad = c2p;
endmodule
"""

RUN_SECONDS = 300


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd=ROOT):
    try:
        with open(log, "w") as out:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd).returncode
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")


def design():
    stated = json.loads((ROOT / "design.json").read_text())
    files = [path for pattern in stated["files"] for path in sorted(ROOT.glob(pattern))]
    bench = stated["bench"]
    runs = [entry for entry in bench["plusargs"] if entry.split()[0].removeprefix("+test=") in TESTS]
    if sorted({entry.split()[0].removeprefix("+test=") for entry in runs}) != sorted(TESTS):
        raise CheckError(f"design.json lacks one of the runs {', '.join(TESTS)}")
    period = stated["clocks"][0]["period_ns"]
    config = tomllib.loads((ROOT / "signoff" / "lanesboro.toml").read_text())
    macros = [ROOT / macro["model"] for macro in config.get("macro", [])]
    bench_files = [ROOT / path for path in bench["files"]]
    for path in [*files, *macros, *bench_files, ROOT / WRAPPER[1]]:
        if not path.is_file():
            raise CheckError(f"{path} is missing")
    return files, macros, bench_files, runs, period


# The bench's tasks are inlined into one long process, which takes minutes to optimise, so it is
# compiled on its own without optimisation.
def set_long_processes_aside(objects):
    function = re.compile(r"^(\w[^\n]*\)) \{\n.*?^\}\n", re.M | re.S)
    for file in sorted(objects.glob("Vbench___024root__*.cpp")):
        text = file.read_text(errors="surrogateescape")
        long = [match for match in function.finditer(text)
                if match[1].startswith("VlCoroutine ") and len(match[0]) > 200_000]
        declarations = function.sub(r"\1;\n", text) if long else ""
        for number, match in enumerate(long):
            text = text.replace(match[0], match[1] + ";\n")
            (objects / f"{file.stem}_long{number}.cpp").write_text(declarations + match[0], errors="surrogateescape")
            with open(objects / "Vbench_classes.mk", "a") as rules:
                rules.write(f"\nVM_PARALLEL_BUILDS = 1\nVM_CLASSES_SLOW += {file.stem}_long{number}\n")
        if long:
            file.write_text(text, errors="surrogateescape")


def build(work, rtl, macros, bench_files, cores):
    objects = work / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    pads = work / "pads.sv"
    pads.write_text(PADS)
    command = ["verilator", "--cc", "--main", "--exe", "--timing", "--prefix", "Vbench", "--top-module", WRAPPER[0],
               "-o", "bench", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
               "--output-groups", str(cores), "--output-split-cfuncs", "1000", "--Mdir", str(objects),
               str(pads), str(ROOT / "scripts" / "sim" / "sg13g2_slgcp_1.v"),
               *map(str, macros), *map(str, rtl), *map(str, bench_files), str(ROOT / WRAPPER[1])]
    try:
        read = run(command, work / "verilate.log", 900)
    except subprocess.TimeoutExpired:
        raise CheckError(f"Verilator ran past 900 s (log {work / 'verilate.log'})")
    if read:
        raise CheckError(f"Verilator could not read the design (log {work / 'verilate.log'})")
    set_long_processes_aside(objects)
    make = ["make", "-s", "-C", str(objects), "-f", "Vbench.mk", "-j", str(cores), "OPT_FAST=-O1", "OPT_GLOBAL=-O1",
            "OBJCACHE="]
    try:
        compiled = run(make, work / "compile.log", 1800)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the bench's compile ran past 1800 s (log {work / 'compile.log'})")
    if compiled or not (objects / "bench").is_file():
        raise CheckError(f"the bench did not compile (log {work / 'compile.log'})")
    return objects / "bench"


# a run passes as a signoff bench run does: BENCH PASS, and no BENCH FAIL, error or failed assertion
def simulate(binary, plusargs, period, log):
    start = time.monotonic()
    try:
        code = run([str(binary), "+verilator+seed+1", *plusargs.split(), f"+period_ns={period}"], log, RUN_SECONDS)
    except subprocess.TimeoutExpired:
        return False, f"no verdict after {RUN_SECONDS} s", RUN_SECONDS
    seconds = time.monotonic() - start
    lines = log.read_text(errors="replace").splitlines()
    errors = [line.strip() for line in lines
              if "check failed" in line or "%Error" in line or "Assertion failed" in line or "BENCH FAIL" in line]
    passed = code == 0 and "BENCH PASS" in lines and not errors
    return passed, errors[0] if errors else "BENCH PASS" if passed else f"exit code {code}, no BENCH PASS", seconds


def mutate(work, files, mutant):
    name, target, text, replacement = mutant
    source = ROOT / target
    content = source.read_text()
    if content.count(text) != 1:
        raise CheckError(f"mutant {name}: its text occurs {content.count(text)} times in {target}")
    copy = work / "rtl" / source.name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(content.replace(text, replacement))
    return [copy if path == source else path for path in files]


def variant(work, mutant, files, macros, bench_files, runs, period, cores):
    work.mkdir(parents=True, exist_ok=True)
    rtl = mutate(work, files, mutant) if mutant else files
    binary = build(work, rtl, macros, bench_files, cores)
    plusargs = [*runs, WRAPPER[2]]
    with concurrent.futures.ThreadPoolExecutor(len(plusargs)) as pool:
        results = list(pool.map(
            lambda entry: simulate(binary, entry[1], period, work / f"run{entry[0]}.log"), enumerate(plusargs)))
    return [(entry.split()[0], *result) for entry, result in zip(plusargs, results)]


def main():
    parser = argparse.ArgumentParser(description="single mutants of the band hold logic, each to be caught by the bench")
    parser.add_argument("--work", default="build/checks/band_hold_mutants")
    parser.add_argument("--only", nargs="*", help="mutant names, and none for the unmutated RTL")
    parser.add_argument("--jobs", type=int, default=5)
    arguments = parser.parse_args()
    work = (ROOT / arguments.work).resolve()
    files, macros, bench_files, runs, period = design()

    selected = [(None, "none")] + [(mutant, mutant[0]) for mutant in MUTANTS]
    if arguments.only:
        unknown = set(arguments.only) - {name for _, name in selected}
        if unknown:
            raise CheckError(f"no mutant named {', '.join(sorted(unknown))}")
        selected = [(mutant, name) for mutant, name in selected if name in arguments.only]
    cores = max(1, min(4, (os.cpu_count() or 4) // arguments.jobs))

    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        futures = {name: pool.submit(variant, work / name, mutant, files, macros, bench_files, runs, period, cores)
                   for mutant, name in selected}
        outcomes = {name: future.result() for name, future in futures.items()}

    # only a run that passes on the unmutated RTL can catch a mutant
    failures = 0
    usable = None
    if "none" in outcomes:
        usable = {test for test, passed, _, _ in outcomes["none"] if passed}
        for test, passed, text, seconds in outcomes["none"]:
            print(f"{'PASS' if passed else 'FAIL'} unmutated {test}: {text} ({seconds:.1f} s)")
            failures += not passed
    caught_count = 0
    for name, results in outcomes.items():
        if name == "none":
            continue
        caught = [(test, text) for test, passed, text, _ in results if not passed and (usable is None or test in usable)]
        aside = [test for test, passed, _, _ in results if not passed and usable is not None and test not in usable]
        detail = "; ".join(f"{test}: {text}" for test, text in caught) if caught else "every run that passes unmutated passes"
        if aside:
            detail += f" (also fails {', '.join(aside)}, which fails unmutated)"
        print(f"{'PASS' if caught else 'FAIL'} mutant {name} {'caught' if caught else 'survives'}: {detail}")
        caught_count += bool(caught)
        failures += not caught
    mutants = len(outcomes) - ("none" in outcomes)
    print(f"band_hold_mutants: {caught_count} of {mutants} mutants caught, "
          f"unmutated RTL {'not run' if usable is None else 'passes' if len(usable) == len(outcomes['none']) else 'fails'}, "
          f"{failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        print("band_hold_mutants: could not run")
        sys.exit(1)
