#!/bin/bash
# runs every CI step, counts them, and fails if any step fails
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "ok    $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL  $name ($((SECONDS - start)) s)"
        tail -n 40 "$log"
    fi
}

# signoff exits 0 on OPEN and PARTIAL, so a step also needs the verdict line
verdict() {
    local log=$1
    shift
    "$@" | tee "$log.out"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return "$status"
    tail -n 1 "$log.out" | grep -Eq 'SIGNOFF (PASS|OPEN|PARTIAL)'
}

step model-selftest python3 model/lab_model.py --self-test
step signoff-lock signoff lock
step signoff-top-function verdict build/ci/top-function signoff run signoff/lab_top.toml --only lock,design,bench,mutants
step flow-front-end make ci-flow
step check-floorplan make check-floorplan
step check-floorplan-bad make check-floorplan-bad
step early-front-end verdict build/ci/early-fe signoff run signoff/front_end.toml --early build/front_end/3_1_place_gp.odb
step synth-bank-slice make synth-bank_slice
step early-bank-slice verdict build/ci/early-bank signoff run signoff/bank_slice.toml --early build/bank_slice/1_synth.v
step synth-lab-top make synth-lab_top
step early-lab-top verdict build/ci/early-top signoff run signoff/lab_top.toml --early build/lab_top/1_synth.v

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
