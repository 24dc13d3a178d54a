#!/bin/bash
folder=$1
name=$2
step=$3
mkdir -p "$folder/logs" "$folder/status"
log=$folder/logs/$name.log
rm -f "$folder/status/$name"

# A make inside a step would otherwise join the jobserver of the parallel
# make and take more jobs than the step is given. Its options are dropped and
# the variables set on the command line are kept.
options=${MAKEFLAGS%% -- *}
variables=
[ "$options" != "$MAKEFLAGS" ] && variables=" -- ${MAKEFLAGS#* -- }"
kept=
for option in $options; do
    case $option in
        -j*|--jobserver-*|-O*|--output-sync*|--sync-mutex*) ;;
        *) kept="$kept $option" ;;
    esac
done
export MAKEFLAGS="$kept$variables"

# RUN
start=$SECONDS
echo "$step" > "$log"
bash -c "$step" >> "$log" 2>&1
status=$?
seconds=$((SECONDS - start))

# REPORT
grep -E '^(PASS|FAIL|OPEN|N/A) {2,}|^(ERROR|SIGNOFF) ' "$log"
if [ "$status" -eq 0 ]; then
    echo "passed $seconds" > "$folder/status/$name"
    echo "=== passed in $seconds s: $name"
else
    echo "failed $seconds" > "$folder/status/$name"
    tail -n 30 "$log"
    echo "=== FAILED in $seconds s: $name: $step (log $log)"
fi
