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
    signoff run "$config" --out "$out" -j "${SIGNOFF_JOBS:-$threads}" | tee "$out.log"
    tail -1 "$out.log" | grep -q '^SIGNOFF PASS'
}

# release 1.2: the ECO on the release 1.1 layout, its sign-off and the project's checks on its netlist
eco_vars=$(make -s print-eco-check-vars)
eco() {
    # shellcheck disable=SC2086
    make "$@" $eco_vars
}
final=build/eco/final/dir_slice

step "ECO on the release 1.1 layout, and its GDS" make eco eco-gds THREADS="$threads"
step "sign-off of the ECO" verdict signoff/dir_slice_eco.toml build/signoff/dir_slice-eco
step "floorplan, scan, threshold and layer targets" eco check-floorplan
step "floorplan check refuses wrong settings" make check-floorplan-negative
step "bumps on straps of their own rail" eco check-bumps
step "bump check refuses a map off the grid" eco check-bumps-negative
step "clock insertion and skew" eco check-clock
step "clock check refuses a tighter limit" eco check-clock-negative
step "scan shift on the final netlist" eco check-scan-shift
step "scan shift refuses a broken chain" eco check-scan-shift-negative
step "reset from the ports in scan capture" eco check-scan-reset
step "scan reset refuses the synchronizers in the reset path" eco check-scan-reset-negative
step "BIST on the final netlist" eco check-bist-netlist
step "BIST refuses a stuck bit" eco check-bist-netlist-negative
step "the power run of sign-off is the heavier workload" eco check-power-workloads
step "power comparison refuses swapped workloads" eco check-power-workloads-negative
step "no unknown control output after reset" eco check-xprop
step "reset check refuses a missing reset" eco check-xprop-negative
step "hand-off views with the netlist's BIST length" eco views
step "abstract, constraints and scan description of the hand-off" eco check-views
step "view checks refuse a bad abstract, constraints and chain" eco check-views-negative
step "abstract and models against the routed block" eco check-abstract
step "abstract comparison refuses the fast model on the slow block" eco check-abstract-negative
step "IR report and drop maps of the hand-off" eco views-ir

# release 1.1, whose layout the ECO started from, signed off again unless SIGNOFF_BASE=0
if [ "${SIGNOFF_BASE:-1}" = 1 ]; then
    step "sign-off of release 1.1" verdict signoff/dir_slice.toml build/signoff/dir_slice
fi

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
