#!/bin/bash
# every level from RTL to GDS, the sign-off command at every level, and the project's own checks
set -u
cd "$(dirname "$0")/.."
out=build/release
mkdir -p $out
rm -f $out/*.result
threads=${SIGNOFF_THREADS:-8}
jobs=${SIGNOFF_JOBS:-4}
export VIEW_STAGE=6_final

# SIGNOFF_RECORD=1 writes each level's main figures to runs/signoff.csv, to be committed after a change that moves them
record=${SIGNOFF_RECORD:+--record}

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > $out/$name.log 2>&1; then
        echo "ok   $name ($((SECONDS - start)) s)" | tee $out/$name.result
    else
        echo "FAIL $name ($((SECONDS - start)) s)" | tee $out/$name.result
        tail -n 20 $out/$name.log
    fi
}

# only SIGNOFF PASS signs a level off; the verdict line is kept beside the result
verdict() {
    local log=$out/signoff-$1.log
    signoff run signoff/$1.toml -j "$jobs" $record --out build/signoff/$1 > $log 2>&1
    tail -n 1 $log
    tail -n 1 $log | grep -q '^SIGNOFF PASS'
}

# partitions, then the top on their views while the partitions are signed off and checked
step flow-partitions make -j 2 NUM_THREADS="$threads" final-front_end final-bank_slice
partition_checks() {
    step signoff-front-end verdict front_end &
    step signoff-bank-slice verdict bank_slice &
    wait

    # no second make runs on the build folder until the top's make has read the partitions' views
    for level in front_end bank_slice; do
        step scan-shift-$level make CHECK_STAGE=6_final scan-shift-$level
        step xcheck-$level make CHECK_STAGE=6_final xcheck-$level
        step clock-report-$level make CLOCK_STAGE=6_final clock-report-$level
    done
}
partition_checks &
step flow-top make NUM_THREADS="$threads" final-lab_top
wait

# the top's own checks on its final database while the sign-off command runs on it
step signoff-lab-top verdict lab_top &
step scan-shift-lab_top make CHECK_STAGE=6_final scan-shift-lab_top
step xcheck-lab_top make CHECK_STAGE=6_final xcheck-lab_top
step clock-report-lab_top make CLOCK_STAGE=6_final clock-report-lab_top
step floorplan make check-floorplan
step keepouts-routed make check-routed
step slvt-share make slvt-share
step power-sources make POWER_DB=build/lab_top/6_final.odb POWER_TOML=$out/lab_top.power.toml power-sources
step power-sources-committed cmp $out/lab_top.power.toml signoff/lab_top.power.toml
wait

# flat timing and the PHY drop read the sign-off command's results
step flat-timing make flat-timing
step flat-compare make flat-compare
step phy-drop make phy-drop

passed=$(grep -l '^ok' $out/*.result | wc -l)
failed=$(grep -l '^FAIL' $out/*.result | wc -l)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
