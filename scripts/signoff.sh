#!/usr/bin/env bash
# Every check runs even after a failure; the failures are the next work.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name: FAIL"
    fi
}

verdict() {
    local config=$1 out=$2
    # the log lies beside the run's folder, which sign-off makes only once it starts
    mkdir -p "$(dirname "$out")"
    # SIGNOFF_RELEASE=1 applies the release bars, under which no item may be open
    local release=()
    if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
        release=(--release)
    fi
    signoff run "$config" "${release[@]}" --out "$out" -j "${SIGNOFF_JOBS:-$threads}" | tee "$out.log"
    tail -1 "$out.log" | grep -q '^SIGNOFF PASS'
}

# the layout from rtl/, its sign-off run and the project's checks on its final netlist, chains and views
final=build/flow/final/dir_slice

step "layout from the RTL, and its GDS" make final gds THREADS="$threads"

# The sign-off run goes on beside the project's checks, which read only the layout and its views. The IR
# report of the hand-off waits for it.
mkdir -p build/signoff
verdict signoff/dir_slice.toml build/signoff/dir_slice > build/signoff/verdict.out 2>&1 &
signoff_pid=$!
signoff_result() {
    wait "$signoff_pid"
    local status=$?
    cat build/signoff/verdict.out
    return $status
}

step "floorplan, scan, threshold and layer targets" make check-floorplan CHECK_PLACED_DEF=$final.def
step "floorplan check refuses wrong settings" make check-floorplan-negative
step "bumps on straps of their own rail" make check-bumps BUMP_DEF=$final.def
step "bump check refuses a map off the grid" make check-bumps-negative BUMP_DEF=$final.def
step "clock insertion and skew" make check-clock
step "clock check refuses a tighter limit" make check-clock-negative
step "scan shift on the final netlist" make check-scan-shift DFT_NETLIST=$final.v
step "scan shift refuses a broken chain" make check-scan-shift-negative DFT_NETLIST=$final.v
step "reset from the ports in scan capture" make check-scan-reset DFT_NETLIST=$final.v
step "scan reset refuses the synchronizers in the reset path" make check-scan-reset-negative DFT_NETLIST=$final.v
step "BIST on the final netlist" make check-bist-netlist DFT_NETLIST=$final.v
step "BIST refuses a stuck bit" make check-bist-netlist-negative DFT_NETLIST=$final.v
step "the power run of sign-off is the heavier workload" make check-power-workloads
step "power comparison refuses swapped workloads" make check-power-workloads-negative
step "each VERSION bit set by its tie cell on the final netlist" make check-version VERSION_NETLIST=$final.v
step "VERSION check refuses a bit left unforced" make check-version-negative VERSION_NETLIST=$final.v
step "no unknown control output after reset" make check-xprop DFT_NETLIST=$final.v
step "reset check refuses a missing reset" make check-xprop-negative DFT_NETLIST=$final.v
step "hand-off views with the netlist's BIST length" make views
step "abstract, constraints and scan description of the hand-off" make check-views
step "view checks refuse a bad abstract, constraints and chain" make check-views-negative
step "abstract pins, shapes and order against release 1.2" make check-pins
step "pin comparison refuses two exchanged pins" make check-pins-negative
step "abstract and models against the routed block" make check-abstract
step "abstract comparison refuses the fast model on the slow block" make check-abstract-negative
step "sign-off" signoff_result
step "IR report and drop maps of the hand-off" make views-ir

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
