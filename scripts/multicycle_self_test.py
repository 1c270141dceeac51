import argparse
import os
import sys

os.environ.setdefault("NUM_CORES", "4")

from gate_sim import ROOT, CheckError, kit_path, run, verilate

# each broken relation, and the assertion that must stop its run
CASES = [
    ("sample", "sample_hold", "sample word not settled"),
    ("capture", "capture_phase", "sample capture register changed"),
    ("control_data", "control_data_phase", "control data changes"),
    ("control_load", "control_load_phase", "control load changes"),
]


def main():
    parser = argparse.ArgumentParser(description="the multicycle assertions, each seen to fail on a broken relation")
    parser.add_argument("--work", default="build/checks/multicycle")
    arguments = parser.parse_args()
    work = (ROOT / arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    files = [kit_path("sg13g2_io", "verilog", "sg13g2_io.v"), ROOT / "scripts" / "sim" / "sg13g2_slgcp_1.v",
             ROOT / "tb" / "RM_IHPSG13_1P_512x32_c2_bm_bist.v", ROOT / "tb" / "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
             *sorted((ROOT / "rtl").glob("*.v")),
             *(ROOT / "tb" / name for name in ("lanesboro_tb.sv", "front_end_model.sv", "host_link_model.sv",
                                              "multicycle_self_test.sv"))]
    binary = verilate(work, "multicycle", "multicycle_self_test", files)

    # the same run unbroken passes, so each failure below comes from its break
    failures = 0
    log = work / "none.log"
    run([str(binary), "+verilator+seed+1", "+test=bist", "+break=none", "+period_ns=8.547"], log, 300)
    lines = log.read_text().splitlines()
    errors = [line.strip() for line in lines if "%Error" in line or "check failed" in line]
    ok = not errors and lines.count("BENCH PASS") == 1
    print(("PASS " if ok else "FAIL ") + f"+break=none passes: {errors[0] if errors else 'BENCH PASS' if ok else 'no BENCH PASS'}")
    failures += not ok

    for broken, assertion, message in CASES:
        log = work / f"{broken}.log"
        run([str(binary), "+verilator+seed+1", "+test=bist", f"+break={broken}", "+period_ns=8.547"], log, 300)
        lines = log.read_text().splitlines()
        errors = [line for line in lines if "%Error" in line or "check failed" in line]
        first = errors[0].strip() if errors else "no error"
        ok = bool(errors) and assertion in errors[0] and message in errors[0] and "BENCH PASS" not in lines
        print(("PASS " if ok else "FAIL ") + f"+break={broken} stops on {assertion}: {first}")
        failures += not ok

    print(f"multicycle_self_test: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        print("multicycle_self_test: could not run")
        sys.exit(1)
