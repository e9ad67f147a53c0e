#!/bin/bash
# Prints an excerpt of 'signoff run' logs for runs/: for each log, its
# header line, one line a check with the notes and failed items under it,
# and the verdict line. The text of a pending row after '[open:' is cut.
# Usage: scripts/signoff_excerpt.sh TITLE=LOG [TITLE=LOG ...]
set -euo pipefail
[ $# -gt 0 ] || { echo "usage: $0 TITLE=LOG ..." >&2; exit 2; }
for item in "$@"; do
    title=${item%%=*}
    log=${item#*=}
    [ -f "$log" ] || { echo "signoff_excerpt: missing $log" >&2; exit 1; }
    echo "== $title"
    grep -E '^(signoff [0-9]|PASS |FAIL |OPEN |N/A |SKIP |SIGNOFF |figures:|        (note:|fail |open:|error |survivor))' "$log" \
        | sed -E 's/ \[open: .*$/ [open: ...]/'
    grep -q '^SIGNOFF ' "$log" || echo "(no verdict line: the run had not ended)"
    echo
done
