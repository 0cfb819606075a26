#!/bin/bash
# Builds and runs the Ethernet unit testbench in Verilator and checks its log.
set -euo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
work="${BUILD:-$root/build}/eth/unit"

mkdir -p "$work"
python3 "$here/make_cases.py" "$work/cases"

verilator --binary --timing -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
    --top-module eth_tb -Mdir "$work/obj" -o eth_tb \
    "$root/rtl/eth/eth.vlt" "$here/eth_tb.v" "$root"/rtl/eth/*.v \
    "$root/rtl/common/async_fifo.v" "$root/rtl/common/reset_sync.v" "$root/rtl/common/sync_bit.v" \
    > "$work/verilator.log" 2>&1 || { tail -30 "$work/verilator.log"; exit 1; }

cd "$work"
rm -f eth_tb.log
./obj/eth_tb > sim.log 2>&1 || { tail -20 sim.log; exit 1; }
python3 "$here/check.py" eth_tb.log cases/expect.json
