#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

BUILD_DIR=${TOP_BUILD_DIR:-build/top}
WORK=$BUILD_DIR/bad_inputs
rm -rf "$WORK"
mkdir -p "$WORK"
FAILED=0

report() {
    if [ "$1" = ok ]; then
        echo "ok   $2"
    else
        echo "MISS $2"
        FAILED=$((FAILED + 1))
    fi
}

# LINE ENCODER AGAINST THE MODEL
if g++ -std=c++17 -O2 -o "$WORK/code_check" tests/top/code_check.cpp tests/top/line_code.cpp; then
    if "$WORK/code_check" | PYTHONPATH=model python3 tests/top/code_check.py; then
        report ok "8b/10b frames and CRC-16 equal to the model"
    else
        report miss "8b/10b frames and CRC-16 equal to the model"
    fi
    if "$WORK/code_check" --flip | PYTHONPATH=model python3 tests/top/code_check.py 2> "$WORK/flip.err"; then
        report miss "a flipped line bit is caught"
    else
        report ok "a flipped line bit is caught: $(cat "$WORK/flip.err")"
    fi
else
    report miss "encoder check build"
fi

# RESEND CHECKS ON MADE-UP LINES
if g++ -std=c++17 -O1 -o "$WORK/resend_check_test" tests/top/resend_check_test.cpp tests/top/resend_check.cpp \
       tests/top/ethernet.cpp tests/top/case_config.cpp; then
    "$WORK/resend_check_test" > "$WORK/resend_check_test.log"
    STATUS=$?
    sed 's/^/     /' "$WORK/resend_check_test.log"
    if [ $STATUS -eq 0 ] && grep -q "^0 resend checks missed" "$WORK/resend_check_test.log"; then
        report ok "resend sequences, good ones passed and bad ones caught"
    else
        report miss "resend sequences, good ones passed and bad ones caught"
    fi
else
    report miss "resend check build"
fi

# PPS TIMER LATENCIES AGAINST THE SPECIFICATION
if python3 tests/top/check_latencies.py > "$WORK/latencies.log"; then
    report ok "PPS timer latencies equal to the specification's figures"
else
    sed 's/^/     /' "$WORK/latencies.log"
    report miss "PPS timer latencies equal to the specification's figures"
fi
sed 's/RESET_PIN_EDGES = 3;/RESET_PIN_EDGES = 2;/' tests/top/pps.h > "$WORK/pps_short_reset.h"
if python3 tests/top/check_latencies.py --header "$WORK/pps_short_reset.h" > "$WORK/latencies_bad.log"; then
    report miss "a reset latency one edge short is caught"
else
    report ok "a reset latency one edge short is caught: $(grep -m1 MISS "$WORK/latencies_bad.log")"
fi

# BAD CASES
if ! tests/top/build.sh; then
    report miss "testbench build"
    echo "$FAILED checks missed"
    exit 1
fi

make_case() {
    mkdir -p "$WORK/$1"
    cp tests/cases/top/smoke/* "$WORK/$1/"
}

make_case flipped_beam
python3 - "$WORK/flipped_beam/expected.bin" <<'PY'
import sys
path = sys.argv[1]
data = bytearray(open(path, "rb").read())
data[2 * 12345] ^= 0x01
open(path, "wb").write(data)
PY

make_case unknown_directive
echo "ping_rate 7" >> "$WORK/unknown_directive/config.txt"

make_case no_stimulus
rm "$WORK/no_stimulus/stimulus.bin"

make_case short_expected
head -c 1000 tests/cases/top/smoke/expected.bin > "$WORK/short_expected/expected.bin"

make_case wrong_flags
sed -i 's/^expect_flags 1 2 00 ff$/expect_flags 1 2 08 ff/' "$WORK/wrong_flags/config.txt"

make_case unreached_event
echo "event 1 50000 crc_error 0 0" >> "$WORK/unreached_event/config.txt"

make_case time_out

make_case bad_settings
echo "event 1 100 settings 4 0 52 20" >> "$WORK/bad_settings/config.txt"

make_case lone_stale_commit
echo "event 1 2000 stale_commit" >> "$WORK/lone_stale_commit/config.txt"

make_case small_overflow
echo "event 1 3500 overflow 100" >> "$WORK/small_overflow/config.txt"

# held across the end of ping 1's window, so the last packets are dropped unseen
make_case late_overflow
echo "event 1 6500 overflow 90000" >> "$WORK/late_overflow/config.txt"

make_case wrong_links_out
echo "expect_links_out 1 4" >> "$WORK/wrong_links_out/config.txt"

make_case late_too_little
echo "late 1 3" >> "$WORK/late_too_little/config.txt"

make_case late_twice
printf 'late 2 20\nlate 2 30\n' >> "$WORK/late_twice/config.txt"

make_case bad_links_out
echo "expect_links_out 1 1f" >> "$WORK/bad_links_out/config.txt"

make_case bad_missed_marker
echo "event 0 100 missed_marker 4" >> "$WORK/bad_missed_marker/config.txt"

# smoke has no sync 2, so the marker to be missed never comes
make_case unreached_missed_marker
echo "event 1 100 missed_marker 0" >> "$WORK/unreached_missed_marker/config.txt"
make_case resend_bad_entry
echo "event 1 1000 resend 1/0/0" >> "$WORK/resend_bad_entry/config.txt"

make_case resend_without_expectation
echo "event 1 1000 resend 0/0/0/5" >> "$WORK/resend_without_expectation/config.txt"

make_case lone_resend_repeat
echo "event 1 1000 resend_repeat" >> "$WORK/lone_resend_repeat/config.txt"

make_case lone_two_hosts
echo "event 1 1000 two_hosts" >> "$WORK/lone_two_hosts/config.txt"

make_case bad_late_repeat
echo "event 1 1000 resend_late_repeat twice" >> "$WORK/bad_late_repeat/config.txt"

# ping 0 is complete at this point, so its first packet is held and accepted, not refused
make_case wrong_entry_status
echo "event 1 3000 resend 0/0/0/5" >> "$WORK/wrong_entry_status/config.txt"
echo "expect_entry 0 0 6 2 100 100 none" >> "$WORK/wrong_entry_status/config.txt"

make_case bad_wrong_index
echo "event 1 100 wrong_index 0 2 5" >> "$WORK/bad_wrong_index/config.txt"

make_case bad_bit_flip
echo "event 1 100 bit_flip 0 0 2 8" >> "$WORK/bad_bit_flip/config.txt"

make_case bad_code_error
echo "event 1 100 code_error 0 0 28 invalid" >> "$WORK/bad_code_error/config.txt"

make_case sync_fault_position
echo "event 1 -2 crc_error 0 0" >> "$WORK/sync_fault_position/config.txt"

make_case sync_fault_kind
echo "event 1 -1 link_stop 1 30" >> "$WORK/sync_fault_kind/config.txt"

# smoke has no sync 2, so the frame just before it is never sent
make_case unreached_sync_fault
echo "event 2 -1 wrong_index 1 0 0" >> "$WORK/unreached_sync_fault/config.txt"

make_case bad_count_jump
echo "event 1 100 count_jump 0 0" >> "$WORK/bad_count_jump/config.txt"

# a stop that starts in the first clocks of a frame may or may not take the frame before it
make_case bad_clock_stop
echo "event 1 100 clock_stop 0 5 800" >> "$WORK/bad_clock_stop/config.txt"

make_case bad_restart_stop
echo "event 1 100 restart_stop 1 9000 2400" >> "$WORK/bad_restart_stop/config.txt"

make_case long_short_reset
echo "event 1 100 reset dsp 481" >> "$WORK/long_short_reset/config.txt"

make_case bad_counter
echo "expect_counter 0 lost 0 0" >> "$WORK/bad_counter/config.txt"

make_case wrong_counter
echo "expect_counter 2 index 1 1" >> "$WORK/wrong_counter/config.txt"

# the image releases the PHY 2^20 clocks after the clk_dsp reset, not 1,048,000
make_case phy_reset_early
echo "phy_reset 1048000 10000" >> "$WORK/phy_reset_early/config.txt"

make_case bad_pll_b_loss
echo "event 1 1000 pll_b_loss 0" >> "$WORK/bad_pll_b_loss/config.txt"

# rate report of long runs: smoke is too short to see a row refreshed twice, and a held
# transmit path drops packets out of the measured span
make_case rates_short
make_case rates_drop
echo "event 1 3500 overflow 30000" >> "$WORK/rates_drop/config.txt"

# case | expected reason | extra options
CHECKS=(
    "flipped_beam|beam mismatch ping 1|"
    "unknown_directive|unknown directive|"
    "no_stimulus|cannot open|"
    "short_expected|expected.bin holds|"
    "wrong_flags|last packet flags 0x00, expected 0x08|"
    "unreached_event|never reached its frame|"
    "time_out|time-out|--timeout 3"
    "bad_settings|settings needs|"
    "lone_stale_commit|no earlier repeated commit|"
    "small_overflow|dropped no beam packet|"
    "late_overflow|seen lost of|"
    "wrong_links_out|links out 0x0, expected 0x4|"
    "late_too_little|must be at least align_latency|"
    "late_twice|late given twice|"
    "bad_links_out|expect_links_out needs a ping and a hex mask|"
    "bad_missed_marker|missed_marker needs BOARD|"
    "unreached_missed_marker|never reached its frame|"
    "resend_bad_entry|is not PING/SECTOR/FIRST/COUNT|"
    "resend_without_expectation|has no expect_entry line|"
    "lone_resend_repeat|no earlier resend datagram|"
    "lone_two_hosts|two hosts: no earlier resend datagram|"
    "bad_late_repeat|resend_late_repeat needs read or poll|"
    "wrong_entry_status|expected status 6, state 2, mark 100 to 100|"
    "bad_wrong_index|wrong_index needs BOARD LANE INDEX|"
    "bad_bit_flip|bit_flip needs BOARD LANE CHARACTER|"
    "bad_code_error|code_error needs BOARD LANE CHARACTER|"
    "sync_fault_position|bad event position|"
    "sync_fault_kind|only a frame fault takes index -1|"
    "unreached_sync_fault|never reached its frame|"
    "bad_count_jump|count_jump needs BOARD STEP|"
    "bad_clock_stop|clock_stop needs BOARD, OFFSET|"
    "bad_restart_stop|restart_stop needs BOARD DELAY|"
    "long_short_reset|reset dsp CLOCKS needs 1 to 480 clocks|"
    "bad_counter|expect_counter needs BOARD|"
    "wrong_counter|LINK_INDEX_ERRORS of board C is 0, expected 1|"
    "phy_reset_early|expected 1048000 within 2|"
    "bad_pll_b_loss|pll_b_loss needs NANOSECONDS|"
    "rates_short|no SDRAM row was refreshed twice|--rates $WORK/rates_short.rates"
    "rates_drop|ping1 live payload rate is|--rates $WORK/rates_drop.rates"
)
# Most bad inputs stop at the parser, but some run a whole case, so only a few run at once
# beside the other checks of make test
HARNESS_JOBS=${HARNESS_JOBS:-6}
for check in "${CHECKS[@]}"; do
    IFS='|' read -r name reason options <<< "$check"
    while [ "$(jobs -rp | wc -l)" -ge "$HARNESS_JOBS" ]; do
        wait -n
    done
    ( TOP_SKIP_BUILD=1 tests/top/run_case.sh "$WORK/$name" --quiet $options > "$WORK/$name.log" 2>&1
      echo $? > "$WORK/$name.status" ) &
done
wait

for check in "${CHECKS[@]}"; do
    IFS='|' read -r name reason options <<< "$check"
    status=$(cat "$WORK/$name.status")
    if [ "$status" != 0 ] && grep -q "^FAIL $name" "$WORK/$name.log" && grep -qF "$reason" "$WORK/$name.log"; then
        report ok "$name fails: $(grep -m1 -F "$reason" "$WORK/$name.log" | sed 's/^ *//')"
    else
        report miss "$name should fail with '$reason' (log $WORK/$name.log)"
    fi
done

# FAULTY RTL COPIES
# Each copy of the RTL carries one fault that a case must catch with the given reason: sectors
# 1 and 2 reading each other's steering table (caught by smoke, which gives every sector its own
# table), a sync in the clock of a PPS edge stamped with the old second, the golden region
# check removed from the flash unit (caught by the flash model), the aligner taking a word
# whatever its slot record says, a missing run of 8 periods instead of 16, a ping store that
# reads rows without checking the slot's ping number and mark (DR-3), and one that builds
# resent headers from the live ping's flags (DR-18).
rtl_copy() {
    local name=$1 file=$2 expression=$3
    local copy=$WORK/$name
    mkdir -p "$copy/tests"
    cp -r rtl "$copy/rtl"
    cp -r tests/top "$copy/tests/top"
    [ -d tests/common ] && cp -r tests/common "$copy/tests/common"
    ln -s "$PWD/tests/cases" "$copy/tests/cases"
    sed -i "$expression" "$copy/$file"
    ! cmp -s "$file" "$copy/$file"
}

# name | file | sed expression | case | expected reason
COPIES=(
    "sector_swap|rtl/beam/steering.v|s/\.read_address ({sector, slot_beam, sub_clock\[0\]})/.read_address ({sector[0], sector[1], slot_beam, sub_clock[0]})/|smoke|beam mismatch ping 1"
    "pps_same_clock|rtl/host/pps_timer.v|s/stamp_ticks   <= pps_edge ? 32'd0 : ticks;/stamp_ticks   <= ticks;/|pps_time_stamps|PPS stamp"
    "golden_open|rtl/host/health_flash.v|s/golden          = write_address\[23:22\] == 2'b00;/golden          = 1'b0;/|flash_golden_erase_refused|spi_flash_model: ERROR GOLDEN"
    "record_ignored|rtl/link/link_aligner.v|s/good\([01]\) \&\& record[01] \&\& /good\1 \&\& /|dr22_late_front_end|LINK_RESTARTS of board B"
    "missing_run_8|rtl/link/link_monitor.v|s/MISSING_PERIODS = 5'd16;/MISSING_PERIODS = 5'd8;/|dr23_missed_sync_marker|LINK_MISSING of board C is 192, expected 384"
    "no_row_recheck|rtl/pingstore/ping_store.v|s/(slot_ping\[\([01]\)\] == read_ping)/1'b1/;s/({1'b0, read_range} < slot_mark\[\([01]\)\])/1'b1/|dr3_resend_overtaken|the case expects stopped"
    "live_header|rtl/pingstore/ping_store.v|s/({slot_flags\[read_slot\]\[6:3\], slot_flags\[read_slot\]\[0\]})/({beam_ping_flags[6:3], beam_ping_flags[0]})/;s/(slot_links\[read_slot\])/(beam_links_out)/|dr18_resend_header_from_slot|the ping's last packet"
)
for copy in "${COPIES[@]}"; do
    IFS='|' read -r name file expression case reason <<< "$copy"
    if rtl_copy "$name" "$file" "$expression"; then
        while [ "$(jobs -rp | wc -l)" -ge "$HARNESS_JOBS" ]; do
            wait -n
        done
        ( cd "$WORK/$name" && TOP_BUILD_DIR="$PWD/build" TOP_BUILD_JOBS=2 tests/top/run_case.sh "$case" --quiet ) \
            > "$WORK/$name.log" 2>&1 &
    else
        echo "not applied" > "$WORK/$name.log"
    fi
done
wait
for copy in "${COPIES[@]}"; do
    IFS='|' read -r name file expression case reason <<< "$copy"
    if grep -q "^FAIL $case" "$WORK/$name.log" && grep -qF "$reason" "$WORK/$name.log"; then
        report ok "$name fails $case: $(grep -m1 -F "$reason" "$WORK/$name.log" | sed 's/^ *//')"
    else
        report miss "$name should fail $case with '$reason' (log $WORK/$name.log)"
    fi
done

echo "$FAILED checks missed"
[ $FAILED -eq 0 ]
