#!/bin/sh
set -u
threads=${1:-4}
# A second argument of --release applies sign-off's release bars, under which nothing may be open.
release=${2:-}
# make signoff names the shipped top: its sign-off configuration and run folder, and the make variables that
# point the project's own checks at its layout and run.
top_configuration=${TOP_CONFIGURATION:?named by make signoff}
top_signoff=${TOP_SIGNOFF:?named by make signoff}
top_checks=${TOP_CHECKS:-}
# The check that the shipped top's committed bump feed points are its layout's, run before its sign-off, and
# the shipped top's own bump checks with their faults.
top_sources_check=${TOP_SOURCES_CHECK:?named by make signoff}
top_own_checks=${TOP_OWN_CHECKS:-}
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
    # top_checks holds several assignments and stays unquoted, so that it splits into them.
    if make --no-print-directory THREADS="$own_threads" $top_checks "$target" \
        > "build/signoff/own_$target.log" 2>&1; then
        echo "PASS  $target" | tee "build/signoff/own_$target.result"
    else
        echo "FAIL  $target" | tee "build/signoff/own_$target.result"
        tail -n 20 "build/signoff/own_$target.log"
    fi
}

# SIGN-OFF OF THE PARTITION AND THE SHIPPED TOP
# The partition first, since the top's levels check reads its run.
(
    status=0
    signoff run -j "$signoff_threads" signoff/lpm_bank.toml $release --out build/signoff/lpm_bank || status=1
    make --no-print-directory THREADS="$signoff_threads" $top_checks "$top_sources_check" || status=1
    signoff run -j "$signoff_threads" "$top_configuration" $release --out "$top_signoff" || status=1
    echo "$status" > build/signoff/levels.status
) > build/signoff/levels.log 2>&1 &
levels=$!

# OWN CHECKS ON THE LAYOUT
# Each check comes with the bad input that it must fail on.
layout_checks="floorplan-check floorplan-check-top floorplan-check-routed floorplan-check-clamp-fault \
vt-share vt-share-routed vt-share-top unit-sim lpm_bank-scan-sim lpm_bank-scan-sim-fault palila_lpm-scan-sim \
palila_lpm-scan-sim-fault netlist-power-x netlist-power-x-fault $top_own_checks"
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
