#!/usr/bin/env bash
# usage: scripts/four_state_check.sh [--self-test [module]]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${FOUR_STATE_BUILD:-$root/build/bench/four_state}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
command -v iverilog >/dev/null || { echo "FOUR-STATE FAIL: iverilog not found" >&2; exit 1; }
command -v vvp >/dev/null || { echo "FOUR-STATE FAIL: vvp not found" >&2; exit 1; }

models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_io/verilog/sg13g2_io.v"
)

# returns 0 when every control output is known after reset
check() {
    local rtl=$1 work=$2
    mkdir -p "$work"
    if ! iverilog -g2005-sv -DFUNCTIONAL -s four_state_check -o "$work/four_state.vvp" \
            "$root/scripts/four_state_check.v" "$rtl"/*.v "${models[@]}" > "$work/compile.log" 2>&1; then
        cat "$work/compile.log" >&2
        echo "FOUR-STATE FAIL: compile of $rtl failed" >&2
        return 1
    fi
    vvp -n "$work/four_state.vvp" > "$work/run.log" 2>&1 || true
    grep -E "^(unknown|FOUR-STATE)" "$work/run.log" || true
    grep -q "^FOUR-STATE PASS" "$work/run.log"
}

if [ "${1:-}" != "--self-test" ]; then
    check "$root/rtl" "$build"
    exit $?
fi

# self-test: the same check on a copy of the RTL whose module has its reset branches disabled
module=${2:-clock_reset}
copy=$(mktemp -d)
trap 'rm -rf "$copy"' EXIT
cp "$root"/rtl/*.v "$copy"/
target="$copy/$module.v"
[ -f "$target" ] || { echo "FOUR-STATE FAIL: no rtl/$module.v to break" >&2; exit 1; }
count=$(perl -0ne '$n = () = /if\s*\(\s*[!~]\s*\w*(rst|reset)\w*\s*\)/g; print $n' "$target")
[ "$count" -gt 0 ] || { echo "FOUR-STATE FAIL: no reset branch found in rtl/$module.v" >&2; exit 1; }
perl -0pi -e "s/if\\s*\\(\\s*[!~]\\s*\\w*(rst|reset)\\w*\\s*\\)/if (1'b0)/g" "$target"
echo "self-test: $count reset branches of $module.v disabled in a copy of the RTL"
if check "$copy" "$build/self_test"; then
    echo "FOUR-STATE FAIL: the check passed on RTL without the resets of $module.v" >&2
    exit 1
fi
echo "self-test: the check failed on the broken copy, as it must"
