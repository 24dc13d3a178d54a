#!/bin/bash
log=$1
pattern=$2
shift 2
mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
if [ "$status" -eq 0 ]; then
    cat "$log"
    echo "the check passed its bad case"
    exit 1
fi
if ! grep -qE -- "$pattern" "$log"; then
    cat "$log"
    echo "the check failed its bad case without printing: $pattern"
    exit 1
fi
echo "bad case failed as expected (exit $status): $(grep -E -- "$pattern" "$log" | head -n 1)"
