#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."
BUILD=${BUILD:-build}
OUT=$BUILD/netlist
NETLIST=$BUILD/synth/mbes_top_netlist.v
JOBS=${NETLIST_JOBS:-4}
export TOP_CASE_TIME_LIMIT=${NETLIST_TIME_LIMIT:-3600}
mkdir -p "$OUT"

for tool in yosys yosys-config verilator; do
    command -v $tool > /dev/null || { echo "netlist-smoke: FAIL, $tool not found"; exit 1; }
done

# NETLIST
make -s synth BUILD="$BUILD" || { echo "netlist-smoke: FAIL, synthesis"; exit 1; }
BUILD_DIR=$BUILD/synth yosys -q -c flow/netlist.tcl || { echo "netlist-smoke: FAIL, netlist not written"; exit 1; }

# SMOKE CASE ON THE NETLIST
TOP_NETLIST=$NETLIST TOP_BUILD_DIR=$OUT/image TOP_BUILD_JOBS=$JOBS tests/top/run_case.sh smoke > "$OUT/smoke.log" 2>&1
status=$?
grep -E "^(  beams|  PPS|  transmit|  [0-9.]+ ms simulated)|^(PASS|FAIL)" "$OUT/smoke.log"
if [ $status -ne 0 ]; then
    echo "netlist-smoke: FAIL, smoke on the netlist (see $OUT/smoke.log)"
    exit 1
fi

# BAD NETLIST
# Sectors 0 and 1 swap their filters, so sector 0 mixes at 285 kHz and sector 1 at 255 kHz.
# The smoke case must fail on the beams.
BAD=$OUT/swapped_sectors.v
python3 - "$NETLIST" "$BAD" <<'PYTHON' || { echo "netlist-smoke: FAIL, sectors not found in the netlist"; exit 1; }
import re, sys
source, target = sys.argv[1:]
names = ["\\$paramod\\sector_ddc\\K=s32'" + format(k, "032b") for k in (17, 19)]
text = open(source).read()
pattern = re.compile(r"^  (" + "|".join(re.escape(name) for name in names) + r") ( +\\sectors\[[01]\]\.ddc +\()", re.M)
if sorted(m.group(1) for m in pattern.finditer(text)) != sorted(names):
    sys.exit(1)
text = pattern.sub(lambda m: "  " + names[1 - names.index(m.group(1))] + " " + m.group(2), text)
open(target, "w").write(text)
PYTHON
TOP_NETLIST=$BAD TOP_BUILD_DIR=$OUT/swapped TOP_BUILD_JOBS=$JOBS tests/top/run_case.sh smoke > "$OUT/swapped.log" 2>&1
status=$?
grep -E "^(  beams)|^(PASS|FAIL)" "$OUT/swapped.log"
if [ $status -eq 0 ] || ! grep -qE "^  beams: [1-9][0-9]* of [0-9]+ samples differ" "$OUT/swapped.log"; then
    echo "netlist-smoke: FAIL, the netlist with swapped sectors was not caught on its beams"
    exit 1
fi
echo "netlist-smoke: PASS, smoke passes on the netlist and fails on the netlist with swapped sectors"
