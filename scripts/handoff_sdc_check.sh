#!/bin/bash
# usage: handoff_sdc_check.sh LEVEL COMMITTED_MODE HANDOFF_SDC CORNER...
set -uo pipefail
level=$1
mode=$2
handoff=$3
shift 3

# Each corner is timed twice, under the committed SDC in its mode and under
# the hand-off file alone. The hand-off file names one reference register
# for all corners, with its distance from the mean taken off the delays,
# where a session of one corner takes the register nearest that corner's
# mean, so up to 1 ps of difference is allowed.
failed=0
for corner in "$@"; do
    for read in committed "$handoff"; do
        env LEVEL="$level" SIGNOFF_MODE="$mode" CORNER="$corner" READ="$read" \
            sta -no_init -no_splash -exit scripts/handoff_sdc_compare.tcl 2>&1 \
            | grep '^handoff_compare' > "$handoff.$corner.$(basename "$read").txt"
    done
    committed_lines=$(cat "$handoff.$corner.committed.txt")
    handoff_lines=$(cat "$handoff.$corner.$(basename "$handoff").txt")
    if [ "$(echo "$committed_lines" | wc -l)" -ne 4 ] || [ "$(echo "$handoff_lines" | wc -l)" -ne 4 ]; then
        echo "handoff_check: $level $mode $corner: a session did not give its four figures"
        failed=1
        continue
    fi
    paste -d ' ' <(echo "$committed_lines") <(echo "$handoff_lines") | while read -r _ name committed _ _ handed; do
        echo "handoff_check: $level $mode $corner $name committed $committed hand-off $handed"
        awk -v a="$committed" -v b="$handed" 'BEGIN { d = a - b; if (d < 0) d = -d; exit !(d > 1.0) }' && exit 1
        true
    done || failed=1
done
if [ "$failed" -ne 0 ]; then
    echo "handoff_check: FAIL"
    exit 1
fi
echo "handoff_check: PASS"
