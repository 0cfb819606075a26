#!/bin/bash
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"

k="${1:-17}"
seed="${2:-1}"
freq="${FREQ:-128}"
spread="${SPREAD:-}"
out="${BUILD:-build}/ddc/ooc/k${k}_seed${seed}${FREQ:+_f$freq}${spread:+_spread$spread}"
mkdir -p "$out"

yosys -q -l "$out/yosys.log" -p "read_verilog -Irtl/ddc rtl/ddc/sector_ddc.v rtl/ddc/ddc_lane.v rtl/ddc/ddc_combine.v rtl/ddc/ddc_fir.v rtl/common/mult18_pipe.v; chparam -set K $k sector_ddc; synth_ecp5 -nowidelut -top sector_ddc -json $out/sector_ddc.json"

# SPREAD=n pins the multipliers and EBRs across the whole die, shuffled by n,
# as the full device may place them.
spread_script=()
if [ -n "$spread" ]; then
    spread_script=(--pre-pack rtl/ddc/ooc_spread.py)
fi

# A missed clock makes nextpnr exit non-zero; the report is still read below.
status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json "$out/sector_ddc.json" \
    --freq "$freq" --placer static --seed "$seed" "${spread_script[@]}" \
    --log "$out/nextpnr.log" > /dev/null 2>&1 || status=$?

python3 - "$out/nextpnr.log" "$k" "$seed" "$status" "$spread" <<'EOF'
import re
import sys

log, k, seed, status, spread = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4]), sys.argv[5]
text = open(log).read()
used = {}
for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_RAMW"):
    found = re.findall(r"%s:\s+(\d+)/\s*(\d+)" % cell, text)
    if not found:
        sys.exit("no %s line in the utilisation report" % cell)
    used[cell] = int(found[-1][0])
# Only the report after routing counts; the placer prints estimates before it.
routed = text.rfind("Info: Routing complete.")
if routed < 0:
    sys.exit("no completed route in %s" % log)
clocks = re.findall(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)",
                    text[routed:])
if not clocks:
    sys.exit("no clock frequency after routing")
print("K %s seed %s%s: %d LUT4 (TRELLIS_COMB), %d FF, %d EBR, %d MULT18X18D" % (
    k, seed, " spread %s" % spread if spread else "", used["TRELLIS_COMB"], used["TRELLIS_FF"],
    used["DP16KD"], used["MULT18X18D"]))
for name, fmax, verdict, target in clocks:
    print("  Max frequency for clock '%s': %s MHz (%s at %s MHz)" % (name, fmax, verdict, target))
if status:
    print("  nextpnr exit status %d" % status)
sys.exit(0 if status == 0 and all(verdict == "PASS" for _, _, verdict, _ in clocks) else 1)
EOF
