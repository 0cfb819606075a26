#!/bin/sh
set -u
netlist=$1
out=$2
seed=$3
mkdir -p "$out"

nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json "$netlist" \
    --lpf constraints/mbes.lpf \
    --seed "$seed" \
    --placer static \
    --router router2 \
    --tmg-ripup \
    --pre-place flow/floorplan.py \
    --report "$out/report.json" \
    --write "$out/routed.json" \
    --sdf "$out/routed.sdf" \
    --textcfg "$out/mbes.config" \
    --log "$out/nextpnr.log" > /dev/null 2>&1
# An unmet clock makes nextpnr fail; the summary is still written and the
# status returned last
status=$?
echo "$status" > "$out/nextpnr.status"

if [ "$status" -eq 0 ]; then
    ecppack --input "$out/mbes.config" --bit "$out/mbes.bit" || status=1
fi

python3 tools/pnr_summary.py "$out" > "$out/summary.txt" || status=1
if [ -f "$out/routed.json" ]; then
    python3 tools/placement_png.py "$out/routed.json" "$out/placement.png" || status=1
fi

# CLOCK CROSSINGS
python3 tools/check_crossings.py "$out" --paths "$out/crossing_paths.txt" > "$out/crossings.txt" 2>&1 || status=1

exit "$status"
