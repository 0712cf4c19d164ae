#!/bin/sh
# Run one of the own benches in poppy and require its pass line
# Usage: tools/sim.sh LOG PASS_LINE TOP [FILE | +PLUSARG]...
set -u

if [ $# -lt 4 ]; then
    echo "usage: $0 LOG PASS_LINE TOP [FILE | +PLUSARG]..." >&2
    exit 2
fi
log=$1
pass_line=$2
top=$3
shift 3

for file in "$@"; do
    case $file in
        +*) ;;
        *)
            if [ ! -s "$file" ]; then
                echo "FAIL: $top: missing input $file" >&2
                exit 1
            fi
            ;;
    esac
done

# Four states from X, no timing, two threads. The cell models' specify
# blocks are off, so the register outputs carry the delay that
# scripts/cell_models.py puts in.
threads=${SIM_THREADS:-2}
limit=${SIM_TIMEOUT_S:-3600}
mkdir -p "$(dirname "$log")"
start=$(date +%s)
timeout "$limit" poppy sim --threads "$threads" --build-threads "$threads" -nospecify --timescale 1ns/1ps \
    --top "$top" "$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -h -E 'PASS|FAIL' "$log" | tail -n 40
if [ $status -eq 124 ]; then
    echo "FAIL: $top: no end after $limit s ($log)" >&2
    exit 1
fi
if [ $status -ne 0 ]; then
    tail -n 20 "$log" >&2
    echo "FAIL: $top: simulator exit $status after $seconds s ($log)" >&2
    exit 1
fi
if ! grep -q "^$pass_line" "$log"; then
    tail -n 20 "$log" >&2
    echo "FAIL: $top: no '$pass_line' line ($log)" >&2
    exit 1
fi
echo "$top: passed in $seconds s ($log)"
