#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

if [ $# -lt 1 ]; then
    echo "usage: $0 CASE [--seed N] [--timeout SECONDS]" >&2
    exit 2
fi
CASE=$1
shift
[ -d "$CASE" ] || CASE=tests/cases/top/$CASE
NAME=$(basename "$CASE")
TIME_LIMIT=${TOP_CASE_TIME_LIMIT:-1800}

if [ ! -f "$CASE/config.txt" ]; then
    echo "FAIL $NAME: no config.txt in $CASE"
    exit 1
fi
if [ -z "${TOP_SKIP_BUILD:-}" ]; then
    tests/top/build.sh || { echo "FAIL $NAME: testbench build failed"; exit 1; }
fi

BINARY=${TOP_BUILD_DIR:-build/top${TOP_COVERAGE:+-coverage}}/obj/Vtb_top
OUTPUT=$(mktemp)
timeout --kill-after=30 $((TIME_LIMIT + 60)) "$BINARY" "$CASE" --timeout "$TIME_LIMIT" "$@" | tee "$OUTPUT"
STATUS=${PIPESTATUS[0]}
if [ $STATUS -eq 124 ] || [ $STATUS -eq 137 ]; then
    echo "FAIL $NAME: killed after $((TIME_LIMIT + 60)) s"
elif [ $STATUS -gt 1 ]; then
    echo "FAIL $NAME: testbench exited with status $STATUS"
elif ! grep -qE "^(PASS|FAIL) $NAME" "$OUTPUT"; then
    # a model's $fatal stops the run with status 1 and no verdict of the harness
    echo "FAIL $NAME: testbench stopped without a verdict"
    STATUS=1
fi
rm -f "$OUTPUT"
[ $STATUS -eq 0 ]
