#!/bin/bash
set -uo pipefail

# tally
if [ "$1" = "--tally" ]; then
    record=$2
    awk '{ printf "%-18s %-7s %6d s\n", $1, $2, $3 }' "$record"
    passed=$(awk '$2 == "passed"' "$record" | wc -l)
    open=$(awk '$2 == "open"' "$record" | wc -l)
    failed=$(awk '$2 == "failed"' "$record" | wc -l)
    if [ "$open" -gt 0 ]; then
        echo "$open open, failing but listed in signoff/pending: $(awk '$2 == "open" { printf "%s ", $1 }' "$record")"
    fi
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit
fi

# one step
record=$1
name=$2
shift 2
mkdir -p "$(dirname "$record")"
log=$(dirname "$record")/$name.log
echo "== $name: $*"
start=$SECONDS
# a failing step that signoff/pending lists under its own name is open, not failed
# sign-off's own verdict counts: an open run is no pass (a partial one is what --only and --early give)
if "$@" > "$log" 2>&1 && ! grep -qs "^SIGNOFF OPEN" "$log"; then
    result=passed
elif grep -qs "^SIGNOFF OPEN" "$log"; then
    result=open
elif grep -qs "^$name[[:space:]]" signoff/pending; then
    result=open
else
    result=failed
fi
grep -v "^\[INFO\|^\[WARNING\|^read \|generated-by" "$log" | tail -n 22
echo "$name $result $((SECONDS - start))" >> "$record"
echo "== $name $result in $((SECONDS - start)) s, log in $log"
