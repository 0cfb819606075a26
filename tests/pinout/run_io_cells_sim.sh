#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${PINS_BUILD:-build/pins}/sim
rtl=${PINS_RTL:-rtl/io}
mkdir -p "$out"

# The testbench comes first, because its timescale carries over to the cells, which have none.
sources="tests/pinout/io_cells_tb.v $rtl/mbes_clocks.v $rtl/mbes_pll_model.v $rtl/link_io.v $rtl/rgmii_io.v $rtl/ddr_clock_out.v"
status=0

# ICARUS
iverilog -g2005 -Wall -Wno-timescale -o "$out/io_cells_tb.vvp" $sources
timeout 300 vvp -n "$out/io_cells_tb.vvp" | tee "$out/icarus.log"
grep -q "^io_cells_tb: [0-9]* passed, 0 failed$" "$out/icarus.log" || { echo "run_io_cells_sim: Icarus run failed"; status=1; }

# VERILATOR
rm -rf "$out/verilator"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module io_cells_tb \
    -Mdir "$out/verilator" $sources > "$out/verilator_build.log" 2>&1 \
    || { tail -20 "$out/verilator_build.log"; echo "run_io_cells_sim: Verilator build failed"; exit 1; }
timeout 300 "$out/verilator/Vio_cells_tb" | tee "$out/verilator.log"
grep -q "^io_cells_tb: [0-9]* passed, 0 failed$" "$out/verilator.log" || { echo "run_io_cells_sim: Verilator run failed"; status=1; }

exit "$status"
