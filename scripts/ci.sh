#!/bin/sh
set -u
threads=${1:-8}
mkdir -p build/ci
rm -f build/ci/*.result

# STEPS
# The mutant runs take most of the time, so each level's run in a lane of its own, beside a third with the
# function, layout and early sign-off steps.
top_mutant_steps="mutants-top"
bank_mutant_steps="mutants-bank"
other_steps="model-test unit-sim unit-sim-fault function-bank function-top lpm_bank-place lpm_bank-flow-faults \
lpm_bank-equiv floorplan-check floorplan-check-fault vt-share vt-share-fault palila_lpm-synth lpm_bank-early \
palila_lpm-early"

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
# Each mutant lane takes two sevenths of the threads, and the third lane the rest.
mutant_threads=$(( threads * 2 / 7 ))
[ "$mutant_threads" -lt 1 ] && mutant_threads=1
other_threads=$(( threads - 2 * mutant_threads ))
[ "$other_threads" -lt 1 ] && other_threads=1

run_lane "$mutant_threads" $top_mutant_steps &
top_mutant_lane=$!
run_lane "$mutant_threads" $bank_mutant_steps &
bank_mutant_lane=$!
run_lane "$other_threads" $other_steps
wait "$top_mutant_lane"
wait "$bank_mutant_lane"

# SUMMARY
# A step without a result line crashed its lane and counts as failed.
passed=0
failed=0
failures=""
for step in $other_steps $top_mutant_steps $bank_mutant_steps; do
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
