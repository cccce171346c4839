#!/bin/sh
# Check the ordering models with Rumur
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${1:-$root/build/murphi}
mkdir -p "$build" || exit 1

status=0
for model in messages pipeline inflight; do
    log=$build/$model.log

    if ! rumur --threads 4 --output "$build/$model.c" "$here/$model.m"; then
        echo "$model: FAIL (rumur could not generate the verifier)"
        status=1
        continue
    fi
    if ! cc -O2 -mcx16 -o "$build/$model" "$build/$model.c" -lpthread; then
        echo "$model: FAIL (verifier did not compile)"
        status=1
        continue
    fi

    # Each model must finish in five minutes, so a time-out counts as a failure.
    timeout 300 "$build/$model" > "$log" 2>&1
    code=$?
    summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in ' "$log" | sed 's/^[[:space:]]*//')
    if [ $code -eq 0 ] && grep -q 'No error found' "$log" && [ -n "$summary" ]; then
        echo "$model: PASS ($summary)"
    else
        echo "$model: FAIL (exit $code, see $log)"
        grep -A2 'error trace for the error' "$log" | grep -v -e '^[[:space:]]*$' -e 'error trace' | head -1
        status=1
    fi
done
exit $status
