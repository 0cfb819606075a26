#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

# TOP_COVERAGE=1 builds a separate line-coverage binary
COVERAGE=()
if [ -n "${TOP_COVERAGE:-}" ]; then
    COVERAGE=(--coverage-line)
fi
# TOP_THREADS=N builds a multithreaded model
THREADS=()
if [ -n "${TOP_THREADS:-}" ]; then
    THREADS=(--threads "$TOP_THREADS")
fi
BUILD_DIR=${TOP_BUILD_DIR:-build/top${TOP_COVERAGE:+-coverage}}
OBJ_DIR=$BUILD_DIR/obj
mkdir -p "$BUILD_DIR"

SOURCES=(rtl/common/*.v rtl/io/link_io.v rtl/io/rgmii_io.v rtl/io/ddr_clock_out.v rtl/io/sdram_io.v rtl/io/dtr_model.v
         rtl/io/usrmclk_model.v rtl/link/*.v rtl/ddc/*.v rtl/beam/*.v rtl/host/*.v rtl/pingstore/*.v rtl/eth/*.v
         rtl/top/*.v)
DEFINES=(-DSIMULATION -DSIM_DIRECT_CLOCKS)
HOOKS=(tests/top/hooks.vlt tests/top/board_hooks.vlt)
HOOK_FLAGS="-DTB_HOOKS -DTB_BOARD_HOOKS"
SPLIT=()
CXX_OPT=-O2

# TOP_NETLIST=FILE runs a synthesized netlist instead, on Yosys's ECP5 cell models and ours
if [ -n "${TOP_NETLIST:-}" ]; then
    CELLS=$(yosys-config --datdir)/ecp5
    for file in "$TOP_NETLIST" "$CELLS/common_sim.vh" "$CELLS/ccu2c_sim.vh"; do
        [ -f "$file" ] || { echo "missing $file" >&2; exit 1; }
    done

    # Verilator takes Yosys's TRELLIS_IO for a tristate at the top level, because it compares T
    # with z, so that one model is left out here and ours is used.
    sed '/^module TRELLIS_IO(/,/^endmodule/d' "$CELLS/common_sim.vh" > "$BUILD_DIR/common_sim.vh"
    if [ "$(grep -c '^module' "$BUILD_DIR/common_sim.vh")" -ne $(($(grep -c '^module' "$CELLS/common_sim.vh") - 1)) ]; then
        echo "TRELLIS_IO not found in $CELLS/common_sim.vh" >&2
        exit 1
    fi
    SOURCES=("$TOP_NETLIST" tests/netlist/cells.v rtl/io/dtr_model.v rtl/io/usrmclk_model.v
             "$BUILD_DIR/common_sim.vh" "$CELLS/ccu2c_sim.vh")
    DEFINES=(-DNETLIST -DNO_INCLUDES)
    HOOKS=(tests/top/board_hooks.vlt)
    HOOK_FLAGS="-DTB_BOARD_HOOKS"

    # The netlist's evaluation functions are megabytes long, and g++ at -O2 spent over 40 minutes
    # on one of them, so they are split and compiled at -O1.
    SPLIT=(--output-split 20000 --output-split-cfuncs 2000)
    CXX_OPT=-O1
fi
EXTRA_SOURCES=${TOP_EXTRA_SOURCES:-}
BENCH=(tests/top/testbench.cpp tests/top/front_end.cpp tests/top/ethernet.cpp
       tests/top/case_config.cpp tests/top/line_code.cpp tests/top/resend_check.cpp tests/top/rates.cpp)

# the board around the image
SOURCES+=(tests/common/sdram_model.v tests/common/spi_flash_model.v tests/top/tb_top.v)

# one build at a time, so parallel cases share it
exec 9> "$BUILD_DIR/build.lock"
flock 9

STAMP=$( (verilator --version; g++ --version | head -1; echo "$EXTRA_SOURCES ${COVERAGE[*]} ${DEFINES[*]} ${SPLIT[*]} ${THREADS[*]} $CXX_OPT";
          cat "${SOURCES[@]}" $EXTRA_SOURCES rtl/*/*.vh tests/top/*.h tests/top/*.cpp tests/top/*.vlt tests/top/build.sh) \
        2>/dev/null | sha256sum | cut -d' ' -f1)
if [ -x "$OBJ_DIR/Vtb_top" ] && [ "$(cat "$BUILD_DIR/stamp" 2>/dev/null)" = "$STAMP" ]; then
    exit 0
fi
rm -rf "$OBJ_DIR" "$BUILD_DIR/stamp"

verilator --cc --exe --build -j "${TOP_BUILD_JOBS:-$(nproc)}" \
    -Wno-fatal -Wno-lint -Wno-style \
    "${DEFINES[@]}" \
    -Irtl/ddc -Irtl/link -Irtl/beam \
    --top-module tb_top --x-assign fast --x-initial fast "${COVERAGE[@]}" "${SPLIT[@]}" "${THREADS[@]}" \
    -O3 -CFLAGS "$CXX_OPT -std=c++17 $HOOK_FLAGS" \
    --Mdir "$OBJ_DIR" -o Vtb_top \
    "${HOOKS[@]}" "${SOURCES[@]}" $EXTRA_SOURCES "${BENCH[@]/#/$PWD/}" \
    > "$BUILD_DIR/build.log" 2>&1 || { tail -40 "$BUILD_DIR/build.log"; echo "testbench build failed" >&2; exit 1; }
echo "$STAMP" > "$BUILD_DIR/stamp"
