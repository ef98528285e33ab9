#!/bin/sh
set -u
threads=${1:-4}
status=0

# The partition first, since the top's levels check reads its run.
signoff run -j "$threads" signoff/lpm_bank.toml --out build/signoff/lpm_bank || status=1
make --no-print-directory THREADS="$threads" bumps-check || status=1
signoff run -j "$threads" signoff/palila_lpm.toml --out build/signoff/palila_lpm || status=1

# The project's own checks, each with the bad input that it must fail on.
for target in floorplan-check floorplan-check-top floorplan-check-routed floorplan-check-clamp-fault \
        vt-share vt-share-top unit-sim \
        lpm_bank-scan-sim lpm_bank-scan-sim-fault palila_lpm-scan-sim palila_lpm-scan-sim-fault \
        flat-timing flat-timing-fault netlist-power-x netlist-power-x-fault idle-power idle-power-fault \
        ir-total ir-total-fault; do
    if make --no-print-directory THREADS="$threads" "$target" > "build/signoff/own_$target.log" 2>&1; then
        echo "PASS  $target"
    else
        echo "FAIL  $target"
        tail -n 20 "build/signoff/own_$target.log"
        status=1
    fi
done

if [ "$status" -ne 0 ]; then
    echo "make signoff: not signed off"
fi
exit $status
