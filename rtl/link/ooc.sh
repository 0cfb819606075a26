#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."

seed=${1:-1}
out=${BUILD:-build}/link/ooc/seed$seed
mkdir -p "$out"

sources="rtl/link/link_path.v rtl/link/link_aligner.v rtl/link/link_monitor.v rtl/link/link_buffer.v
         rtl/link/link_receiver.v rtl/link/link_lane.v rtl/link/link_decode_table.v
         rtl/link/link_error_window.v rtl/link/link_event_count.v
         rtl/common/reset_sync.v rtl/common/sync_bit.v rtl/common/pulse_sync.v"

yosys -q -l "$out/yosys.log" -p "read_verilog -Irtl/link $(echo $sources); synth_ecp5 -nowidelut -top link_path -json $out/link_path.json"

# nextpnr exits non-zero when a clock misses, and the report below still has to be read
status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json "$out/link_path.json" \
    --freq 128 --placer static --seed "$seed" --log "$out/nextpnr.log" > /dev/null 2>&1 || status=$?

python3 - "$out/nextpnr.log" "$seed" "$status" <<'EOF'
import re
import sys

log, seed, status = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(log).read()

used = {}
for cell in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"):
    found = re.findall(r"%s:\s+(\d+)/\s*\d+" % cell, text)
    if not found:
        sys.exit("FAIL no %s line in the utilisation report" % cell)
    used[cell] = int(found[-1])

routed = text.rfind("Info: Routing complete.")
if routed < 0 or "Program finished normally" not in text:
    sys.exit("FAIL routing did not complete")
clocks = dict()
for name, fmax, verdict, target in re.findall(
        r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", text[routed:]):
    clocks[name] = (float(fmax), verdict, float(target))
expected = ["clk_dsp"] + ["link_clk[%d]" % board for board in range(4)]
missing = [name for name in expected if name not in clocks]
if missing:
    sys.exit("FAIL no timing result for %s" % ", ".join(missing))

print("seed %s: %d LUT4, %d FF, %d RAMW, %d EBR, %d MULT18X18D" % (
    seed, used["TRELLIS_COMB"], used["TRELLIS_FF"], used["TRELLIS_RAMW"], used["DP16KD"], used["MULT18X18D"]))
for name in expected:
    print("  %-12s %7.2f MHz  %s at %.0f MHz" % (name, clocks[name][0], clocks[name][1], clocks[name][2]))
if status:
    print("  nextpnr exit status %d" % status)
sys.exit(0 if status == 0 and all(clocks[name][1] == "PASS" for name in expected) else 1)
EOF
