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
EXTRA_SOURCES=${TOP_EXTRA_SOURCES:-}
BENCH=(tests/top/testbench.cpp tests/top/front_end.cpp tests/top/ethernet.cpp
       tests/top/case_config.cpp tests/top/line_code.cpp tests/top/resend_check.cpp tests/top/rates.cpp)

# the board around the image
SOURCES+=(tests/common/sdram_model.v tests/common/spi_flash_model.v tests/top/tb_top.v)

# one build at a time, so parallel cases share it
exec 9> "$BUILD_DIR/build.lock"
flock 9

STAMP=$( (verilator --version; g++ --version | head -1; echo "$EXTRA_SOURCES ${COVERAGE[*]} ${THREADS[*]}";
          cat "${SOURCES[@]}" $EXTRA_SOURCES rtl/*/*.vh tests/top/*.h tests/top/*.cpp tests/top/hooks.vlt tests/top/build.sh) \
        2>/dev/null | sha256sum | cut -d' ' -f1)
if [ -x "$OBJ_DIR/Vtb_top" ] && [ "$(cat "$BUILD_DIR/stamp" 2>/dev/null)" = "$STAMP" ]; then
    exit 0
fi
rm -rf "$OBJ_DIR" "$BUILD_DIR/stamp"

verilator --cc --exe --build -j "$(nproc)" \
    -Wno-fatal -Wno-lint -Wno-style \
    -DSIMULATION -DSIM_DIRECT_CLOCKS \
    -Irtl/ddc -Irtl/link -Irtl/beam \
    --top-module tb_top --x-assign fast --x-initial fast "${COVERAGE[@]}" "${THREADS[@]}" \
    -O3 -CFLAGS "-O2 -std=c++17 -DTB_HOOKS" \
    --Mdir "$OBJ_DIR" -o Vtb_top \
    tests/top/hooks.vlt "${SOURCES[@]}" $EXTRA_SOURCES "${BENCH[@]/#/$PWD/}" \
    > "$BUILD_DIR/build.log" 2>&1 || { tail -40 "$BUILD_DIR/build.log"; echo "testbench build failed" >&2; exit 1; }
echo "$STAMP" > "$BUILD_DIR/stamp"
