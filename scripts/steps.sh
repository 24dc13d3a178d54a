#!/bin/bash
passed=0
failed=0
for step in "$@"; do
    echo "=== $step"
    start=$SECONDS
    if bash -c "$step"; then
        passed=$((passed + 1))
        echo "=== passed in $((SECONDS - start)) s: $step"
    else
        failed=$((failed + 1))
        echo "=== FAILED in $((SECONDS - start)) s: $step"
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
