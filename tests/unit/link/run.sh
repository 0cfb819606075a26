#!/bin/sh
REPO=${REPO:-$(cd "$(dirname "$0")/../../.." && pwd)}
BUILD=${BUILD:-$REPO/build}/link-unit
cd "$REPO" || exit 1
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

for tool in verilator iverilog vvp python3; do
    command -v $tool > /dev/null || record fail "tool $tool not found"
done

RTL="rtl/link/link_path.v rtl/link/link_aligner.v rtl/link/link_monitor.v rtl/link/link_buffer.v
     rtl/link/link_receiver.v rtl/link/link_lane.v rtl/link/link_decode_table.v
     rtl/link/link_error_window.v rtl/link/link_event_count.v
     rtl/common/reset_sync.v rtl/common/sync_bit.v rtl/common/pulse_sync.v"

# LINT
if verilator --lint-only -Wall -Irtl/link --top-module link_path $RTL > "$BUILD/lint.log" 2>&1; then
    record pass lint
else
    cat "$BUILD/lint.log"
    record fail lint
fi

# GENERATED TABLE
if python3 rtl/link/gen_8b10b_table.py "$BUILD/decode_8b10b.vh" &&
        cmp -s "$BUILD/decode_8b10b.vh" rtl/link/decode_8b10b.vh; then
    record pass "decode table matches its generator"
else
    record fail "decode table matches its generator"
fi

# DECODE TABLE ROUND TRIP
if iverilog -g2005 -Wall -Irtl/link -Itests/unit/link -o "$BUILD/decode_table_tb" \
        tests/unit/link/decode_table_tb.v > "$BUILD/decode_table.log" 2>&1 &&
        vvp -n "$BUILD/decode_table_tb" >> "$BUILD/decode_table.log" 2>&1 &&
        grep -q "^PASS decode_table" "$BUILD/decode_table.log"; then
    record pass decode_table
else
    cat "$BUILD/decode_table.log"
    record fail decode_table
fi

# TESTBENCH BUILDS
TESTBENCH="tests/unit/link/link_tb.v tests/unit/link/drift_clock.v"
verilator --binary --timing -O2 -Wno-fatal -Wno-WIDTH -Wno-BLKSEQ -Wno-INITIALDLY -Wno-ZERODLY \
    -Irtl/link -Itests/unit/link --top-module link_tb -Mdir "$BUILD/verilator" -o link_tb \
    $TESTBENCH $RTL > "$BUILD/verilator_build.log" 2>&1
verilator_built=$?
iverilog -g2005 -Irtl/link -Itests/unit/link -o "$BUILD/link_tb_icarus" $TESTBENCH $RTL \
    > "$BUILD/icarus_build.log" 2>&1
icarus_built=$?

# SCENARIOS
log_name() {
    simulator=$1
    shift
    echo "$BUILD/$simulator-$(echo "$*" | tr -d '+' | tr ' =' '_-').log"
}

start_scenario() {
    simulator=$1
    shift
    log=$(log_name $simulator "$@")
    rm -f "$log"
    if [ "$simulator" = verilator ]; then
        [ $verilator_built -eq 0 ] && timeout 900 "$BUILD/verilator/link_tb" "$@" > "$log" 2>&1 &
    else
        [ $icarus_built -eq 0 ] && timeout 900 vvp -n "$BUILD/link_tb_icarus" "$@" > "$log" 2>&1 &
    fi
}

finish_scenario() {
    simulator=$1
    shift
    built=$verilator_built
    [ "$simulator" = verilator ] || built=$icarus_built
    [ $built -eq 0 ] || { record fail "$simulator $* (build failed)"; return; }
    log=$(log_name $simulator "$@")
    grep -v '^- ' "$log" | grep -v '^PASS\|^FAIL' | sed 's/^/    /'
    # a run that ends without its own PASS line, by a crash or a time-out, fails
    if grep -q '^PASS ' "$log" && ! grep -q '^FAIL ' "$log"; then
        record pass "$simulator $*"
    else
        record fail "$simulator $*"
    fi
}

run_scenario() {
    start_scenario "$@"
    wait $!
    finish_scenario "$@"
}

# An Icarus run takes minutes, so these go on in the background beside the Verilator runs.
start_scenario icarus +scenario=reset_x
start_scenario icarus +scenario=dsp_reset
start_scenario icarus +scenario=crc_error

run_scenario verilator +scenario=lock
run_scenario verilator +scenario=lock +seed=2
run_scenario verilator +scenario=lock +seed=3 +latency=4
run_scenario verilator +scenario=drift
run_scenario verilator +scenario=crc_error
run_scenario verilator +scenario=ping_lengths +long
run_scenario verilator +scenario=ping_lengths +latency=4 +seed=5
run_scenario verilator +scenario=ping_lengths +latency=24 +seed=6
run_scenario verilator +scenario=loss_relock
run_scenario verilator +scenario=loss_relock +seed=4 +latency=24
run_scenario verilator +scenario=restart
run_scenario verilator +scenario=dsp_reset
run_scenario verilator +scenario=errors
run_scenario verilator +scenario=latency_change
run_scenario verilator +scenario=latency_short
run_scenario verilator +scenario=late_front_end
run_scenario verilator +scenario=late_front_end +latency=24 +seed=7
run_scenario verilator +scenario=drifting_front_end
run_scenario verilator +scenario=missed_marker
run_scenario verilator +scenario=missed_marker +latency=4 +seed=8
run_scenario verilator +scenario=missing_burst
run_scenario verilator +scenario=index_after_start
run_scenario verilator +scenario=index_after_start +seed=2
run_scenario verilator +scenario=stop_in_start_up
run_scenario verilator +scenario=stop_in_start_up +seed=3
run_scenario verilator +scenario=index_at_sync
run_scenario verilator +scenario=index_zero_mid_ping
run_scenario verilator +scenario=count_jump
run_scenario verilator +scenario=count_through_reset
run_scenario verilator +scenario=lock_weight
run_scenario verilator +scenario=lock_weight +seed=2

wait
finish_scenario icarus +scenario=reset_x
finish_scenario icarus +scenario=dsp_reset
finish_scenario icarus +scenario=crc_error

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
