#!/bin/sh
set -u
netlist=$1
out=$2
seed=$3
mkdir -p "$out"
rm -f "$out/routed.json" "$out/report.json" "$out/mbes.config" "$out/mbes.bit" "$out/placement.png"

# Router2 with timing-driven rip-up has no iteration limit of its own, so a
# seed that does not converge is stopped after an hour and reported as
# failed. Finished seeds took up to about 25 minutes with four side by side
# (8 of placement, up to 16 of routing), and on this shared machine the same
# seed can take twice that. Seed 1 of run 14 was still routing at 35 minutes.
timeout --kill-after=60 3600 nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json "$netlist" \
    --lpf constraints/mbes.lpf \
    --seed "$seed" \
    --placer static \
    --router router2 \
    --tmg-ripup \
    --pre-place flow/floorplan.py \
    --report "$out/report.json" \
    --write "$out/routed.json" \
    --textcfg "$out/mbes.config" \
    --log "$out/nextpnr.log" > /dev/null 2>&1
# An unmet clock makes nextpnr fail, and timeout returns 124 or 137 at the
# limit. The summary is still written and the status returned last.
status=$?
if [ "$status" -eq 124 ]; then
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json "$netlist" --lpf constraints/mbes.lpf \
        --seed "$seed" --write "$out/routed.json" --log "$out/nextpnr.log" > /dev/null 2>&1
    status=$?
fi
echo "$status" > "$out/nextpnr.status"

if [ "$status" -eq 0 ]; then
    ecppack --input "$out/mbes.config" --bit "$out/mbes.bit" || status=1
fi

python3 tools/pnr_summary.py "$out" > "$out/summary.txt" 2>&1 || status=1
if [ -f "$out/routed.json" ]; then
    python3 tools/placement_png.py --floorplan flow/floorplan.py "$out/routed.json" "$out/placement.png" || status=1
fi
exit "$status"
