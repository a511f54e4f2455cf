#!/usr/bin/env bash
# ============================================================================
# cfg_reset_probe.sh : register port timing around a core reset
# ============================================================================

set -u -o pipefail

fail() {
    echo "PROBE FAIL: $*"
    exit 1
}

build=${PROBE_BUILD:-build/checks/cfg_reset_probe}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
timeout_s=${PROBE_TIMEOUT:-480}
bench=tests/rdt_cfg_reset_tb.sv
gate_model=tb/cells/ICGx2_ASAP7_75t_R.v

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------

for tool in verilator jq timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done

if [ -n "${PROBE_FILES:-}" ]; then
    sources=$PROBE_FILES
else
    sources=$(jq -r '.files[]' design.json) || fail "design.json lists no RTL"
fi
[ -n "$sources" ] || fail "no RTL files"
for file in $sources $bench $gate_model; do
    [ -f "$file" ] || fail "$file missing"
done

mkdir -p "$build/rams"

# ----------------------------------------------------------------------------
# Macro models
# ----------------------------------------------------------------------------

# The kit's models OR a write into the old word, so the copies write plainly
macros=""
for macro in fakeram7_2048x39 fakeram_256x64 fakeram_256x128; do
    kit=$platform/verilog/$macro.v
    copy=$build/rams/$macro.v
    [ -f "$kit" ] || fail "$kit missing"
    sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit" > "$copy"
    grep -q 'mem\[addr_in\] <= wd_in;' "$copy" || fail "write line not found in $kit"
    macros="$macros $copy"
done

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

start=$(date +%s)
rm -f "$build/obj/rdt_cfg_reset_tb"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module rdt_cfg_reset_tb -Mdir "$build/obj" -o rdt_cfg_reset_tb \
    $sources $macros $gate_model $bench > "$build/build.log" 2>&1 \
    || { grep -A3 '%Error' "$build/build.log" | head -40; fail "Verilator build failed (log $build/build.log)"; }
[ -x "$build/obj/rdt_cfg_reset_tb" ] || fail "no simulator built"
built=$(date +%s)
echo "cfg-reset-probe: built in $((built - start)) s, running with: ${*:-default bounds}"

timeout "$timeout_s" "$build/obj/rdt_cfg_reset_tb" "$@" > "$build/run.log" 2>&1
status=$?
finish=$(date +%s)

grep -m 20 -e '^ERROR' -e '^CONTRADICTION' "$build/run.log"
grep -e '^handshakes' -e '^PHASE' -e '^CASE' -e '^WRITES' -e '^CAPTURES' -e '^FIGURE' -e '^PROBE' "$build/run.log"
echo "cfg-reset-probe: ran in $((finish - built)) s, trial lines in $build/run.log"

[ $status -ne 124 ] || fail "simulation passed the ${timeout_s} s time-out"
grep -q '^PROBE FAIL' "$build/run.log" && exit 1
[ $status -eq 0 ] || fail "simulator exited with status $status"
grep -q '^PROBE PASS' "$build/run.log" || fail "no verdict in $build/run.log"
exit 0
