#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${PINS_BUILD:-build/pins}
mkdir -p "$out"

fail() {
    echo "run_io_pnr: FAIL: $*"
    exit 1
}

# PORTS OF THE TEST TOP AGAINST THE LPF
python3 tools/check_pinout.py --ports tests/pinout/io_only_top.v constraints/mbes.lpf

# SYNTHESIS
yosys -q -l "$out/yosys.log" -p "
    read_verilog -DSYNTHESIS rtl/common/reset_sync.v rtl/io/mbes_clocks.v rtl/io/mbes_pll_model.v \
        rtl/io/link_io.v rtl/io/rgmii_io.v rtl/io/ddr_clock_out.v tests/pinout/io_only_top.v
    synth_ecp5 -top io_only_top -json $out/io_only_top.json"

# PLACE AND ROUTE
nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json "$out/io_only_top.json" \
    --lpf constraints/mbes.lpf \
    --report "$out/report.json" \
    --textcfg "$out/io_only_top.config" \
    --log "$out/nextpnr.log" > /dev/null 2>&1 || fail "nextpnr failed, see $out/nextpnr.log"

# BITSTREAM
ecppack --input "$out/io_only_top.config" --bit "$out/io_only_top.bit" || fail "ecppack failed"

# EDGE CLOCKS AND DIVIDERS
log="$out/nextpnr.log"
config="$out/io_only_top.config"
for edge in "bank 7 ECLK0" "bank 7 ECLK1" "bank 2 ECLK0" "bank 2 ECLK1"; do
    grep -q "to $edge\.\$" "$log" || fail "no link edge clock on $edge"
done
for divider in CLKDIV_L0 CLKDIV_L1 CLKDIV_R0 CLKDIV_R1; do
    grep -q "enum: $divider.DIV 2.0" "$config" || fail "$divider is not used as a divide-by-2"
done
[ "$(grep -c 'Derived frequency constraint of 96.0 MHz for net link\[[0-3]\]\.link_clk$' "$log")" -eq 4 ] \
    || fail "nextpnr did not derive 96 MHz for all four link clocks"

# CLOCK REPORT
grep -E "Promoted|constraining clock net|Derived frequency|promoting clock net|Input frequency of PLL" "$log" | sed 's/^Info: *//'
python3 - "$out/report.json" <<'REPORT'
import json, sys
fmax = json.load(open(sys.argv[1]))["fmax"]
print("\nRouted clocks (MHz):")
for clock, figures in sorted(fmax.items()):
    verdict = "PASS" if figures["achieved"] >= figures["constraint"] else "FAIL"
    print(f"  {clock.replace('$glbnet$', ''):<32} {figures['achieved']:8.1f} against {figures['constraint']:6.1f}  {verdict}")
REPORT
warnings=$(grep -c '^Warning' "$log" || true)
echo "run_io_pnr: nextpnr warnings: $warnings"
grep '^Warning' "$log" | sort | uniq -c || true
echo "run_io_pnr: PASS"
