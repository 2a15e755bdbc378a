#!/bin/bash
# every check of a landing; the sign-off function checks run beside the flow
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result
threads=${CI_FLOW_THREADS:-8}
jobs=${CI_SIGNOFF_JOBS:-4}

# no partition is routed here, so the top is placed on views of the placed partitions
export VIEW_STAGE=3_3_place

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        echo "ok $((SECONDS - start))" > build/ci/$name.result
        echo "ok    $name ($((SECONDS - start)) s)"
    else
        echo "FAIL $((SECONDS - start))" > build/ci/$name.result
        echo "FAIL  $name ($((SECONDS - start)) s)"
        tail -n 30 "$log"
    fi
}

# signoff exits 0 on OPEN and PARTIAL, so the verdict line is read too
verdict() {
    local out
    out=$(mktemp -p build/ci verdict.XXXXXX)
    "$@" > "$out" 2>&1
    local status=$?
    cat "$out"
    [ "$status" -eq 0 ] && tail -n 1 "$out" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

function_checks() {
    step signoff-lock signoff lock
    step signoff-lab-top verdict signoff run signoff/lab_top.toml -j "$jobs" --out build/signoff/ci_lab_top --only lock,design,bench,coverage,mutants,faults
    step signoff-front-end verdict signoff run signoff/front_end.toml -j "$jobs" --out build/signoff/ci_front_end --only design,bench,coverage,mutants
    step signoff-bank-slice verdict signoff run signoff/bank_slice.toml -j "$jobs" --out build/signoff/ci_bank_slice --only design,bench,coverage,mutants
}

flow_checks() {
    step flow-front-end make NUM_THREADS="$threads" ci-flow
    step early-front-end verdict signoff run signoff/front_end.toml --early build/front_end/3_2_scan_stitch.odb --out build/signoff/ci_front_end.early
    step check-floorplan make NUM_THREADS="$threads" check-floorplan
    step check-floorplan-bad make NUM_THREADS="$threads" check-floorplan-bad
    step check-floorplan-lanes-bad make NUM_THREADS="$threads" check-floorplan-lanes-bad
    step check-routed-bad make NUM_THREADS="$threads" check-routed-bad
    step slvt-share-bad make NUM_THREADS="$threads" slvt-share-bad
    step power-sources-bad make NUM_THREADS="$threads" POWER_DB=build/lab_top/2_3_pdn.odb power-sources-bad
    step scan-shift-bad make NUM_THREADS="$threads" scan-shift-bad
    step xcheck-bad make NUM_THREADS="$threads" xcheck-bad
    step flat-timing-bad make flat-timing-bad
    step phy-drop-bad make phy-drop-bad
    step early-bank-slice verdict signoff run signoff/bank_slice.toml --early build/bank_slice/3_3_place.odb --out build/signoff/ci_bank_slice.early
    step early-lab-top verdict signoff run signoff/lab_top.toml --early build/lab_top/3_3_place.odb --out build/signoff/ci_lab_top.early
}

step model-selftest python3 model/lab_model.py --self-test
step xcheck-rtl make xcheck-rtl
step first-edge make first-edge
step first-edge-bad make first-edge-bad
function_checks > build/ci/function.out 2>&1 &
flow_checks
wait
cat build/ci/function.out

passed=$(grep -l '^ok' build/ci/*.result | wc -l)
failed=$(grep -l '^FAIL' build/ci/*.result | wc -l)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
