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
    signoff run signoff/dir_slice.toml "$@" --out "$out" -j "$threads" | tee "$out.log"
    local status=${PIPESTATUS[0]}
    tail -1 "$out.log" | grep -qE '^SIGNOFF (PARTIAL|OPEN|PASS)' && [ "$status" -eq 0 ]
}

mkdir -p build
step "sign-off lock, design and bench" signoff_step build/ci-signoff --only lock,design,bench
step "flow to global placement, scan stitch and its checks" make flow-ci THREADS="$threads"
step "floorplan and scan targets" make check-floorplan THREADS="$threads"
step "floorplan check refuses wrong settings" make check-floorplan-negative THREADS="$threads"
step "early sign-off on the placed design" signoff_step build/ci-early --early build/flow/scan_stitch/scan_stitch.def

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
