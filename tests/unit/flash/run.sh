#!/bin/bash
REPO=${REPO:-$(cd "$(dirname "$0")/../../.." && pwd)}
BUILD=${BUILD:-$REPO/build}/flash-unit
cd "$REPO" || exit 1
rm -rf "$BUILD"
mkdir -p "$BUILD"

passed=0
failed=0

record() {
    if [ "$1" = pass ]; then
        passed=$((passed + 1))
        echo "PASS $2"
    else
        failed=$((failed + 1))
        echo "FAIL $2"
    fi
}

for tool in verilator iverilog vvp; do
    command -v $tool > /dev/null || record fail "tool $tool not found"
done

MODEL=tests/common/spi_flash_model.v

# FLASH MODEL
# Each bad input must end in the model's own error line for its rule, and a good run in PASS.

build_model() {
    local name=$1
    shift
    iverilog -g2012 -Wall -o "$BUILD/$name" "$@" tests/unit/flash/flash_model_tb.v $MODEL \
        > "$BUILD/$name.build.log" 2>&1
}

expect_pass() {
    local log=$1 label=$2
    if grep -q '^PASS ' "$log" && ! grep -q '^FAIL \|ERROR' "$log"; then
        record pass "$label"
    else
        sed 's/^/    /' "$log" | head -20
        record fail "$label"
    fi
}

expect_error() {
    local log=$1 rule=$2 label=$3
    if grep -q "^spi_flash_model: ERROR $rule:" "$log" && ! grep -q '^PASS ' "$log"; then
        record pass "$label"
    else
        sed 's/^/    /' "$log" | head -20
        record fail "$label"
    fi
}

if build_model model_icarus && build_model model_open -P flash_model_tb.GOLDEN_CHECK=0 -P flash_model_tb.GOLDEN_PATTERN=1; then
    for scenario in normal cut; do
        timeout 120 vvp -n "$BUILD/model_icarus" +scenario=$scenario > "$BUILD/model-$scenario.log" 2>&1
        expect_pass "$BUILD/model-$scenario.log" "model icarus $scenario"
    done
    timeout 120 vvp -n "$BUILD/model_open" +scenario=normal > "$BUILD/model-open-normal.log" 2>&1
    expect_pass "$BUILD/model-open-normal.log" "model icarus normal, golden pattern"
    timeout 120 vvp -n "$BUILD/model_open" +scenario=golden_writes > "$BUILD/model-open-golden.log" 2>&1
    expect_pass "$BUILD/model-open-golden.log" "model icarus golden region written with its check off"
    timeout 120 vvp -n "$BUILD/model_icarus" +scenario=golden_writes > "$BUILD/model-golden.log" 2>&1
    expect_error "$BUILD/model-golden.log" GOLDEN "model icarus golden region written with its check on"
    for pair in busy:BUSY wel:WEL cs_byte:CS_BYTE golden_program:GOLDEN golden_erase:GOLDEN unknown:COMMAND \
                length:LENGTH short:LENGTH mode:MODE timing:TIMING hold:HOLD; do
        scenario=${pair%%:*}
        rule=${pair#*:}
        timeout 120 vvp -n "$BUILD/model_icarus" +scenario=$scenario > "$BUILD/model-$scenario.log" 2>&1
        expect_error "$BUILD/model-$scenario.log" "$rule" "model icarus bad input $scenario gives $rule"
    done
else
    cat "$BUILD"/model_*.build.log
    record fail "flash model testbench build (icarus)"
fi

if verilator --binary --timing -O1 -Wno-fatal -Wno-lint -Wno-style --top-module flash_model_tb \
        -Mdir "$BUILD/model_verilator" -o model_tb tests/unit/flash/flash_model_tb.v $MODEL \
        > "$BUILD/model_verilator.build.log" 2>&1; then
    for scenario in normal cut; do
        timeout 120 "$BUILD/model_verilator/model_tb" +scenario=$scenario > "$BUILD/model-v-$scenario.log" 2>&1
        expect_pass "$BUILD/model-v-$scenario.log" "model verilator $scenario"
    done
    for pair in busy:BUSY golden_erase:GOLDEN cs_byte:CS_BYTE; do
        scenario=${pair%%:*}
        rule=${pair#*:}
        timeout 120 "$BUILD/model_verilator/model_tb" +scenario=$scenario > "$BUILD/model-v-$scenario.log" 2>&1
        expect_error "$BUILD/model-v-$scenario.log" "$rule" "model verilator bad input $scenario gives $rule"
    done
else
    tail -20 "$BUILD/model_verilator.build.log"
    record fail "flash model testbench build (verilator)"
fi

# HEALTH AND FLASH UNIT

RTL="rtl/host/health_flash.v rtl/host/flash_controller.v rtl/io/dtr_model.v rtl/common/sync_bit.v"
UNIT_BENCH="tests/unit/flash/tb_flash_unit.v $MODEL"
UNIT_GROUPS="reset_values identify page_buffer program wrap golden range busy wip_at_start no_enable timeout
        reset_boundary reset_mid_byte reset_read temperature pll reboot_guard reboot"

build_unit() {
    local name=$1 sources=$2
    shift 2
    iverilog -g2012 -o "$BUILD/$name" "$@" $UNIT_BENCH $sources > "$BUILD/$name.build.log" 2>&1 ||
        { cat "$BUILD/$name.build.log"; return 1; }
}

# The 175 ms time-out of the temperature group runs beside the others. It takes about four
# minutes of one core, so on a loaded machine it gets most of the check's ten minutes.
if build_unit unit "$RTL"; then
    timeout 540 vvp -n "$BUILD/unit" +group=temperature_timeout > "$BUILD/unit-temperature_timeout.log" 2>&1 &
    timeout_run=$!
    timeout 300 vvp -n "$BUILD/unit" > "$BUILD/unit-all.log" 2>&1
    grep '^FAIL\|^  ' "$BUILD/unit-all.log" | sed 's/^/    /'
    expect_pass "$BUILD/unit-all.log" "unit, every group in one run"

    # each group with one expected value made wrong must fail
    for group in $UNIT_GROUPS; do
        timeout 120 vvp -n "$BUILD/unit" +group=$group +wrong=$group > "$BUILD/unit-wrong-$group.log" 2>&1
        if grep -q "^FAIL $group: " "$BUILD/unit-wrong-$group.log" && ! grep -q '^PASS ' "$BUILD/unit-wrong-$group.log"; then
            record pass "unit group $group fails on a wrong expected value"
        else
            record fail "unit group $group fails on a wrong expected value"
        fi
    done

    wait $timeout_run
    expect_pass "$BUILD/unit-temperature_timeout.log" "unit temperature time-out"
else
    record fail "unit testbench build"
fi

# PLANTED FAULTS
# Copies of the RTL with one fault each. The group named must fail, or the flash model must
# stop with the rule named. A fault whose text is no longer in the RTL fails too.

plant() {
    local name=$1 file=$2 old=$3 new=$4
    mkdir -p "$BUILD/$name"
    python3 - "$file" "$BUILD/$name/$(basename "$file")" "$old" "$new" << 'PYTHON'
import sys
source, target, old, new = sys.argv[1:]
text = open(source).read()
if text.count(old) != 1:
    sys.exit("%s: the planted fault's text is found %d times" % (source, text.count(old)))
open(target, "w").write(text.replace(old, new))
PYTHON
}

planted_sources() {
    local name=$1 file=$2 sources=""
    for source in $RTL; do
        if [ "$source" = "$file" ]; then
            sources="$sources $BUILD/$name/$(basename "$file")"
        else
            sources="$sources $source"
        fi
    done
    echo "$sources"
}

run_planted() {
    local name=$1 file=$2 old=$3 new=$4 group=$5 rule=$6 check=$7
    shift 7
    if ! plant "$name" "$file" "$old" "$new" > "$BUILD/$name.plant.log" 2>&1; then
        cat "$BUILD/$name.plant.log"
        record fail "planted fault $name: not applied"
        return
    fi
    if ! build_unit "$name.vvp" "$(planted_sources "$name" "$file")" "$@"; then
        record fail "planted fault $name: build"
        return
    fi
    timeout 120 vvp -n "$BUILD/$name.vvp" +group=$group > "$BUILD/$name.log" 2>&1
    if [ "$rule" = - ]; then
        grep -m 3 "^FAIL $group: $check" "$BUILD/$name.log" | sed 's/^/    /'
        if grep -q "^FAIL $group: $check" "$BUILD/$name.log"; then
            record pass "planted fault $name caught by group $group"
        else
            record fail "planted fault $name caught by group $group"
        fi
    else
        expect_error "$BUILD/$name.log" "$rule" "planted fault $name stopped by the flash model with $rule"
    fi
}

GOLDEN_LINE="golden          = write_address[23:22] == 2'b00;"
run_planted no_protection rtl/host/health_flash.v "$GOLDEN_LINE" "golden          = 1'b0;" \
    golden - "write status" -P tb_flash_unit.GOLDEN_CHECK=0
run_planted no_protection_model rtl/host/health_flash.v "$GOLDEN_LINE" "golden          = 1'b0;" \
    golden GOLDEN ""
run_planted key_alone rtl/host/health_flash.v \
    "else if (request_data == REBOOT_KEY)
                            reboot_armed <= 1'b1;" \
    "else if (request_data == REBOOT_KEY)
                            reboot_pending <= 1'b1;" \
    reboot_guard - "PROGRAMN driven without the reboot sequence"
run_planted reset_holds_select rtl/host/flash_controller.v \
    "            cs_n           <= 1'b1;
            buffer_address" \
    "            cs_n           <= cs_n;
            buffer_address" \
    reset_boundary - "CS high as the reset asserts"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
