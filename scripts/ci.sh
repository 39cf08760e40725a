#!/usr/bin/env bash
# Every step runs even after a failure, so that one CI run shows all of them.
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
        echo "--- $name: pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name: FAIL"
    fi
}

# the verdict line of a sign-off run, which exits 0 for PARTIAL and OPEN
signoff_step() {
    local out=$1
    shift
    signoff run signoff/dir_slice.toml "$@" --out "$out" -j "${SIGNOFF_JOBS:-$threads}" | tee "$out.log"
    local status=${PIPESTATUS[0]}
    tail -1 "$out.log" | grep -qE '^SIGNOFF (PARTIAL|OPEN|PASS)' && [ "$status" -eq 0 ]
}

mkdir -p build

# the function checks need no layout, so they run beside the flow
SIGNOFF_JOBS=6 signoff_step build/ci-signoff --only lock,design,bench,coverage,mutants > build/ci-signoff.out 2>&1 &
function_checks=$!

step "testbench at 48 and 64 pending entries" make bench-sizes -j 4
step "flow to global placement, scan stitch and its checks" make flow-ci THREADS="$threads"
step "floorplan and scan targets" make check-floorplan THREADS="$threads"
step "each VERSION bit set by its tie cell on the synthesized netlist" make check-version
step "VERSION check refuses a bit left unforced" make check-version-negative
step "floorplan check refuses wrong settings" make check-floorplan-negative THREADS="$threads"
step "bumps on straps of their own rail" make check-bumps
step "bump check refuses a map off the grid" make check-bumps-negative
step "early sign-off on the placed design" signoff_step build/ci-early --early build/flow/scan_stitch/scan_stitch.def

function_result() {
    wait "$function_checks"
    local status=$?
    cat build/ci-signoff.out
    return $status
}
step "sign-off lock, design, bench, coverage and mutants" function_result

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
