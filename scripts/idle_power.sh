#!/usr/bin/env bash
# ============================================================================
# idle_power.sh : idle against workload standard-cell power
# ============================================================================

set -u -o pipefail

fail() {
    echo "IDLE POWER FAIL: $*"
    exit 1
}

odb=${POWER_ODB:-build/flow/3_place.odb}
netlist=${POWER_NETLIST:-}
spef=${POWER_SPEF:-}
build=${POWER_BUILD:-build/checks/power}
threads=${POWER_THREADS:-3}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
bench_files=$(jq -r '.bench.files[]' design.json 2> /dev/null) || fail "design.json lists no bench"
idle_limit_pct=15

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

for tool in verilator yosys openroad jq; do
    command -v $tool > /dev/null || fail "$tool not found"
done
for file in $odb $netlist $spef $bench_files tests/rdt_activity_tb.sv; do
    [ -f "$file" ] || fail "$file not found"
done
mkdir -p "$build"

# The database is copied first, so a flow run that rewrites it meanwhile
# cannot pair the activity of one netlist with the cells of another.
cp "$odb" "$build/design.odb" || fail "cannot copy $odb"
if [ -z "$netlist" ]; then
    netlist=$build/netlist.v
    rm -f "$netlist"
    printf 'read_db %s\nwrite_verilog %s\n' "$build/design.odb" "$netlist" > "$build/write_netlist.tcl"
    openroad -no_init -exit -threads 1 "$build/write_netlist.tcl" > "$build/write_netlist.log" 2>&1 \
        || fail "cannot write a netlist from $odb"
fi
[ -s "$netlist" ] || fail "$netlist is empty"

{
    echo "database    $odb"
    echo "netlist     $netlist$([ -z "${POWER_NETLIST:-}" ] && echo ', written from the database')"
    echo "parasitics  ${spef:-estimated from placement}"
    echo "corner      typical (TT Liberty of the L, R and SL cells), macros left out"
} | tee "$build/inputs.txt"

# ----------------------------------------------------------------------------
# Gate-level testbench
# ----------------------------------------------------------------------------

MODELS_NETLIST=$netlist MODELS_OUT=$build/cells.v yosys -q -c scripts/cell_models.tcl \
    > "$build/cell_models.log" 2>&1 || { tail -5 "$build/cell_models.log"; fail "no cell models"; }

# The kit's macro models OR a write into the old word, so the copies write plainly
macros=""
for macro in fakeram_256x64 fakeram_256x128 fakeram7_2048x39; do
    kit=$platform/verilog/$macro.v
    [ -f "$kit" ] || fail "$kit not found"
    sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit" > "$build/$macro.v"
    grep -q 'mem\[addr_in\] <= wd_in;' "$build/$macro.v" || fail "write line not found in $kit"
    macros="$macros $build/$macro.v"
done

# The build takes about ten minutes, so it is kept while its sources are
# unchanged. Instances named with a leading underscore are traced only with
# --trace-underscore.
simulator=$build/obj/rdt_activity_tb
sources="$bench_files tests/rdt_activity_tb.sv $netlist $build/cells.v $macros"
sha256sum $sources | awk '{ print $1 }' > "$build/sources.sha"
if [ -x "$simulator" ] && cmp -s "$build/sources.sha" "$build/obj/sources.sha"; then
    echo "gate-level testbench unchanged, kept"
else
    rm -f "$build/obj/sources.sha" "$simulator"
    verilator --binary --timing --trace-vcd --trace-underscore -j "$threads" \
        -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --top-module rdt_activity_tb -Mdir "$build/obj" -o rdt_activity_tb $sources \
        > "$build/verilator.log" 2>&1 || { grep -A3 '%Error' "$build/verilator.log" | head -20; fail "Verilator build failed"; }
    cp "$build/sources.sha" "$build/obj/sources.sha"
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Each run goes twice: once whole, which must pass and gives its window, and
# once more with the dump over that window. The bench is seeded, so both
# runs are the same cycle for cycle.
for test in idle workload; do
    log=$build/$test.log
    rm -f "$build/$test.vcd" "$build/$test.power"
    timeout 1800 "$simulator" +test=$test +period_ns=1.25 > "$log" 2>&1
    last=$(sed '/^- .*Verilog \$finish/,$d; /^- S i m u l a t i o n/,$d' "$log" | tail -1)
    [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log" || fail "the $test run fails on the netlist ($log)"
    from=$(awk -v n=${test}_start_ns '$1 == "FIGURE" && $2 == n { print $3 }' "$log")
    to=$(awk -v n=${test}_end_ns '$1 == "FIGURE" && $2 == n { print $3 }' "$log")
    [ -n "$from" ] && [ -n "$to" ] || fail "the $test run printed no FIGURE ${test}_start_ns and ${test}_end_ns"

    timeout 1800 "$simulator" +test=$test +period_ns=1.25 \
        +activity_from_ns=$from +activity_to_ns=$to +activity_file="$build/$test.vcd" > "$build/${test}_dump.log" 2>&1 \
        || fail "the $test dump run failed"
    grep -q "^FIGURE ${test}_start_ns $from\$" "$build/${test}_dump.log" \
        || fail "the $test dump run moved its window"
    [ -s "$build/$test.vcd" ] || fail "no activity written for $test"

    # Verilator traces the bench's real variables as well, and read_vcd stops
    # on their value changes, so those lines are dropped
    sed -i '/^r/d' "$build/$test.vcd"
    echo "$test: activity from $from ns to $to ns"

    POWER_ODB=$build/design.odb POWER_VCD=$build/$test.vcd POWER_SPEF=$spef POWER_OUT=$build/$test.power \
        openroad -no_init -exit -threads "$threads" scripts/activity_power.tcl > "$build/${test}_power.log" 2>&1
    status=$?
    grep -E '^(activity|power|ACTIVITY POWER FAIL):' "$build/${test}_power.log"
    [ $status -eq 0 ] && [ -s "$build/$test.power" ] || fail "no power for $test ($build/${test}_power.log)"
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

idle=$(awk '$1 == "cell_power_mw" { print $2 }' "$build/idle.power")
workload=$(awk '$1 == "cell_power_mw" { print $2 }' "$build/workload.power")
[ -n "$idle" ] && [ -n "$workload" ] || fail "power figures missing"

awk -v idle=$idle -v workload=$workload -v limit=$idle_limit_pct 'BEGIN {
    if (workload <= 0) {
        print "IDLE POWER FAIL: workload power is not positive"
        exit 1
    }
    share = 100.0 * idle / workload
    printf "idle_cell_power_mw      %.4f\n", idle
    printf "workload_cell_power_mw  %.4f\n", workload
    printf "idle_share_pct          %.2f (the specification'"'"'s limit: %d%%)\n", share, limit
    if (share > limit) {
        printf "IDLE POWER FAIL: idle is %.2f%% of workload standard-cell power, over the specification'"'"'s %d%%\n", share, limit
        exit 1
    }
    print "IDLE POWER PASS"
}' | tee "$build/idle_power.txt"
exit ${PIPESTATUS[0]}
