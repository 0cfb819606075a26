#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

BUILD_DIR=${TOP_BUILD_DIR:-build/top${TOP_COVERAGE:+-coverage}}
LOGS=$BUILD_DIR/logs
JOBS=${JOBS:-$(nproc)}
rm -rf "$LOGS"
mkdir -p "$LOGS"

# Longest cases first (pings times ping period), so that no long case starts last
CASES=()
while read -r _ name; do
    CASES+=("$name")
done < <(for folder in tests/cases/top/*/; do
             awk -v name="$(basename "$folder")" '$1 == "pings" {p = $2} $1 == "ping_period" {t = $2}
                 END {print p * t, name}' "$folder/config.txt"
         done | sort -k1,1nr -k2,2)
if [ ${#CASES[@]} -eq 0 ]; then
    echo "no cases in tests/cases/top"
    echo "0 passed, 1 failed"
    exit 1
fi

if ! tests/top/build.sh; then
    echo "testbench build failed"
    echo "0 passed, ${#CASES[@]} failed"
    exit 1
fi

export TOP_SKIP_BUILD=1
COVERAGE_OPTION=
[ -n "${TOP_COVERAGE:-}" ] && COVERAGE_OPTION=--coverage
printf '%s\n' "${CASES[@]}" | xargs -P "$JOBS" -I{} sh -c \
    'tests/top/run_case.sh {} --quiet ${1:+$1 $0/{}.dat} > "$0/{}.log" 2>&1' "$LOGS" "$COVERAGE_OPTION"

# A case listed in misses.txt fails for a known reason. It still runs, and it must be taken off
# the list once it passes.
listed_reason() {
    sed -n "s/^$1 *| *//p" tests/top/misses.txt
}

PASSED=0
FAILED=0
MISSED=0
for name in "${CASES[@]}"; do
    LOG=$LOGS/$name.log
    VERDICT=$(tail -1 "$LOG" 2>/dev/null)
    REASON=$(listed_reason "$name")
    if [ "$VERDICT" = "PASS $name" ] && [ -n "$REASON" ]; then
        FAILED=$((FAILED + 1))
        echo "FAIL $name passes but is listed in tests/top/misses.txt"
    elif [ "$VERDICT" = "PASS $name" ]; then
        PASSED=$((PASSED + 1))
        echo "PASS $name"
    elif [ -n "$REASON" ]; then
        MISSED=$((MISSED + 1))
        echo "MISS $name, listed: $REASON (log $LOG)"
        grep -m 3 'fault:' "$LOG" | sed 's/^/    /'
    else
        FAILED=$((FAILED + 1))
        echo "FAIL $name (log $LOG)"
        grep -m 8 'fault:' "$LOG" | sed 's/^/    /'
    fi
done
for name in $(sed -n 's/^\([a-z0-9_]*\) *|.*/\1/p' tests/top/misses.txt); do
    if [ ! -d "tests/cases/top/$name" ]; then
        FAILED=$((FAILED + 1))
        echo "FAIL $name is listed in tests/top/misses.txt but is not a case"
    fi
done
if [ -n "${TOP_COVERAGE:-}" ]; then
    # line coverage of the RTL over every case, failed ones included
    verilator_coverage --write-info "$BUILD_DIR/coverage.info" "$LOGS"/*.dat > /dev/null &&
        python3 tests/top/coverage_summary.py "$BUILD_DIR/coverage.info" | tee "$BUILD_DIR/coverage.txt" ||
        { echo "coverage summary failed"; FAILED=$((FAILED + 1)); }
fi
echo "$PASSED passed, $FAILED failed, $MISSED listed misses"
[ $FAILED -eq 0 ]
