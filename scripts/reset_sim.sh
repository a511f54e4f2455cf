#!/usr/bin/env bash
# ============================================================================
# reset_sim.sh : four-state reset simulation in Icarus
# ============================================================================

set -u -o pipefail

fail() {
    echo "RESET SIM FAIL: $*"
    exit 1
}

build=${RESET_SIM_BUILD:-build/checks/reset_sim}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
timeout_s=${RESET_SIM_TIMEOUT:-1800}
bench=tests/rdt_reset_tb.sv
gate_model=tests/models/ICGx2_ASAP7_75t_R.v

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------

for tool in iverilog vvp jq; do
    command -v $tool > /dev/null || fail "$tool not found"
done

if [ -n "${RESET_SIM_FILES:-}" ]; then
    sources=$RESET_SIM_FILES
else
    sources=$(jq -r '.files[]' design.json) || fail "design.json lists no RTL"
fi
[ -n "$sources" ] || fail "no RTL files"
for file in $sources $bench $gate_model; do
    [ -f "$file" ] || fail "$file missing"
done

mkdir -p "$build"

# ----------------------------------------------------------------------------
# Macro models
# ----------------------------------------------------------------------------

# The kit's models OR a write into the old word, so the copies write plainly.
# Their specify blocks hold edge paths that Icarus rejects, and are dropped.
macros=""
for macro in fakeram_256x64 fakeram_256x128 fakeram7_2048x39; do
    kit=$platform/verilog/$macro.v
    copy=$build/$macro.v
    [ -f "$kit" ] || fail "$kit missing"
    sed -e '/^ *specify/,/^ *endspecify/d' \
        -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit" > "$copy"
    grep -q 'mem\[addr_in\] <= wd_in;' "$copy" || fail "write line not found in $kit"
    ! grep -q specify "$copy" || fail "specify block left in $copy"
    macros="$macros $copy"
done

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

echo "reset-sim: RTL ($(echo $sources | wc -w) files), $gate_model, plain-write macro copies"
iverilog -g2012 -o "$build/reset_tb.vvp" -s rdt_reset_tb $sources $gate_model $macros $bench \
    > "$build/compile.log" 2>&1
status=$?
# Constant selects in always_* blocks widen the sensitivity list only
grep -v 'constant selects in always_\* processes are not fully supported' "$build/compile.log" | head -20
[ $status -eq 0 ] || fail "Icarus could not compile the RTL (log $build/compile.log)"

timeout "$timeout_s" vvp -n "$build/reset_tb.vvp" +seed=${RESET_SIM_SEED:-1} > "$build/run.log" 2>&1
status=$?
grep -m 10 '^ERROR' "$build/run.log"
grep -v -e '^ERROR' -e '^warning: ce_in=1' -e '\$finish called' "$build/run.log" | tail -12

# The macro models warn when an enabled access has an unknown address or
# write enable, which clears the whole array
corrupted=$(grep -c '^warning: ce_in=1' "$build/run.log")
[ "$corrupted" -eq 0 ] || echo "note: $corrupted macro accesses with an unknown address or write enable"
[ $status -ne 124 ] || fail "simulation passed the ${timeout_s} s time-out"
[ $status -eq 0 ] || fail "vvp exited with status $status"

grep -q '^RESET SIM FAIL' "$build/run.log" && exit 1
grep -q '^ERROR' "$build/run.log" && fail "errors in $build/run.log"
grep -q '^RESET SIM PASS' "$build/run.log" || fail "no verdict in $build/run.log"
exit 0
