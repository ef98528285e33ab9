#!/bin/sh
set -u
threads=${1:-8}
mkdir -p build/ci
rm -f build/ci/*.result

# STEPS
# The mutant runs take most of the time, so the release's two run in a lane of their own and the ECO's in a
# second lane, beside a third with the function, layout and early sign-off steps. The ECO's lane makes the
# patched copy in its first step, minutes before the third lane's ECO steps read it, so no two lanes build it.
mutant_steps="mutants-top mutants-bank"
eco_steps="eco-model-test eco-unit-sim eco-mutants"
other_steps="model-test unit-sim unit-sim-fault function-bank function-top lpm_bank-place lpm_bank-flow-faults \
lpm_bank-equiv floorplan-check floorplan-check-fault vt-share vt-share-fault palila_lpm-synth lpm_bank-early \
palila_lpm-early eco-function eco-early"

run_lane() {
    lane_threads=$1
    shift
    for step in "$@"; do
        start=$(date +%s)
        if make --no-print-directory THREADS="$lane_threads" "$step" > "build/ci/$step.log" 2>&1; then
            result=PASS
        else
            result=FAIL
        fi
        echo "$result  $step ($(( $(date +%s) - start )) s)" > "build/ci/$step.result"
        cat "build/ci/$step.result"
    done
}

# THREADS
# The release's mutant lane, with two levels to run, takes three sevenths of the threads, and the two other
# lanes share the rest.
mutant_threads=$(( threads * 3 / 7 ))
eco_threads=$(( threads * 2 / 7 ))
[ "$mutant_threads" -lt 1 ] && mutant_threads=1
[ "$eco_threads" -lt 1 ] && eco_threads=1
other_threads=$(( threads - mutant_threads - eco_threads ))
[ "$other_threads" -lt 1 ] && other_threads=1

run_lane "$mutant_threads" $mutant_steps &
mutant_lane=$!
run_lane "$eco_threads" $eco_steps &
eco_lane=$!
run_lane "$other_threads" $other_steps
wait "$mutant_lane"
wait "$eco_lane"

# SUMMARY
# A step without a result line crashed its lane and counts as failed.
passed=0
failed=0
failures=""
for step in $other_steps $mutant_steps $eco_steps; do
    if grep -q "^PASS" "build/ci/$step.result" 2>/dev/null; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures="$failures $step"
        echo "--- $step"
        tail -n 40 "build/ci/$step.log" 2>/dev/null || echo "no log"
    fi
done

[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
