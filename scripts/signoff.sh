#!/bin/sh
set -u
threads=${1:-4}
# A second argument of --release applies sign-off's release bars, under which nothing may be open.
release=${2:-}
mkdir -p build/signoff
rm -f build/signoff/own_*.result

# THREADS
# The sign-off runs take two thirds of the threads, and the project's own checks that read only the
# layout run beside them on the rest.
signoff_threads=$(( threads * 2 / 3 ))
[ "$signoff_threads" -lt 1 ] && signoff_threads=1
own_threads=$(( threads - signoff_threads ))
[ "$own_threads" -lt 1 ] && own_threads=1

own_check() {
    target=$1
    if make --no-print-directory THREADS="$own_threads" "$target" > "build/signoff/own_$target.log" 2>&1; then
        echo "PASS  $target" | tee "build/signoff/own_$target.result"
    else
        echo "FAIL  $target" | tee "build/signoff/own_$target.result"
        tail -n 20 "build/signoff/own_$target.log"
    fi
}

# SIGN-OFF OF BOTH LEVELS
# The partition first, since the top's levels check reads its run.
(
    status=0
    signoff run -j "$signoff_threads" signoff/lpm_bank.toml $release --out build/signoff/lpm_bank || status=1
    make --no-print-directory THREADS="$signoff_threads" bumps-check || status=1
    signoff run -j "$signoff_threads" signoff/palila_lpm.toml $release --out build/signoff/palila_lpm || status=1
    echo "$status" > build/signoff/levels.status
) > build/signoff/levels.log 2>&1 &
levels=$!

# OWN CHECKS ON THE LAYOUT
# Each check comes with the bad input that it must fail on.
layout_checks="floorplan-check floorplan-check-top floorplan-check-routed floorplan-check-clamp-fault \
vt-share vt-share-routed vt-share-top unit-sim lpm_bank-scan-sim lpm_bank-scan-sim-fault palila_lpm-scan-sim \
palila_lpm-scan-sim-fault netlist-power-x netlist-power-x-fault"
for target in $layout_checks; do
    own_check "$target"
done

wait "$levels"
cat build/signoff/levels.log

# OWN CHECKS ON THE SIGN-OFF RUNS
# Flat timing and idle power read the extracted parasitics of both runs, and the summed drop their
# IR figures, so they wait for the runs and then take every thread.
own_threads=$threads
signoff_checks="flat-timing flat-timing-fault idle-power idle-power-fault ir-total ir-total-fault"
for target in $signoff_checks; do
    own_check "$target"
done

# VERDICT
status=$(cat build/signoff/levels.status 2>/dev/null || echo 1)
for target in $layout_checks $signoff_checks; do
    grep -q "^PASS" "build/signoff/own_$target.result" 2>/dev/null || status=1
done
if [ "$status" -ne 0 ]; then
    echo "make signoff: not signed off"
fi
exit "$status"
