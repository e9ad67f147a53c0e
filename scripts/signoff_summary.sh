#!/bin/bash
set -uo pipefail

run_dir=${1:?run folder}
shift

# One line per item: NAME=LOGS, where LOGS are the check's own logs with
# its FIGURE lines. Logs older than the start of the run are not read, so
# a check that stopped early shows no figure of an earlier run.
failed=0
for item in "$@"; do
    name=${item%%=*}
    logs=${item#*=}
    logs=${logs//,/ }
    code=$(cat "$run_dir/$name.rc" 2>/dev/null || echo missing)
    verdict=FAIL
    if [[ $name == signoff-* ]]; then
        detail=$(tail -n 1 "$run_dir/$name.log" 2>/dev/null)
        if [ "$code" = 0 ] && [ "$detail" = "SIGNOFF PASS" ]; then
            verdict=PASS
        fi
    else
        [ "$code" = 0 ] && verdict=PASS
        fresh=$(find $logs -newer "$run_dir/start" 2>/dev/null)
        detail=$( [ -n "$fresh" ] && grep -h '^FIGURE\|^RESET X' $fresh | sed 's/^FIGURE //' | paste -sd ',' | sed 's/,/, /g')
        if [ "$verdict" = FAIL ]; then
            # Only the lines the recipes print start with these words; make's
            # echo of a recipe, which holds the same words, does not.
            reason=$(grep -h -E '^(case [^ ]+ did not fail|[A-Za-z0-9_.-]+: missing input)' "$run_dir/$name.log" 2>/dev/null | head -n 1)
            detail=${reason:-$detail}
        fi
    fi
    [ "$verdict" = PASS ] || failed=$((failed + 1))
    printf '%-4s  %-26s %s\n' "$verdict" "$name" "${detail:-exit $code}"
done

if [ "$failed" -eq 0 ]; then
    echo "SIGN-OFF PASS: all $# items passed"
    exit 0
fi
echo "SIGN-OFF FAIL: $failed of $# items failed"
exit 1
