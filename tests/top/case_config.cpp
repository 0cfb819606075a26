#include "case_config.h"

#include <cerrno>
#include <climits>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <sstream>

namespace {

bool parse_integer(const std::string &word, int64_t &value, int base = 10) {
    if (word.empty())
        return false;
    errno = 0;
    char *end = nullptr;
    long long parsed = std::strtoll(word.c_str(), &end, base);
    if (errno != 0 || *end != 0)
        return false;
    value = parsed;
    return true;
}

bool read_binary(const std::string &path, std::vector<int16_t> &values, std::string &error) {
    std::ifstream file(path, std::ios::binary);
    if (!file) {
        error = "cannot open " + path;
        return false;
    }
    std::vector<char> bytes((std::istreambuf_iterator<char>(file)), std::istreambuf_iterator<char>());
    if (bytes.size() % 2) {
        error = path + " has an odd number of bytes";
        return false;
    }
    values.resize(bytes.size() / 2);
    for (size_t i = 0; i < values.size(); ++i) {
        uint16_t word = uint8_t(bytes[2 * i]) | (uint16_t(uint8_t(bytes[2 * i + 1])) << 8);
        values[i] = int16_t(word);
    }
    return true;
}

}  // namespace

int CaseConfig::compare_slot(int ping) const {
    for (size_t i = 0; i < compare.size(); ++i)
        if (compare[i] == ping)
            return int(i);
    return -1;
}

int64_t CaseConfig::tx_offset_of(int ping, int sector) const {
    int64_t offset = tx_offset[sector];
    for (const CaseEvent &event : events)
        if (event.kind == "settings" && ping >= event.ping + 2 && std::atoi(event.words[0].c_str()) == sector)
            offset = std::atoll(event.words[1].c_str());
    return offset;
}

int CaseConfig::resend_datagrams() const {
    int count = 0;
    for (const CaseEvent &event : events)
        count += event.kind == "resend";
    return count;
}

const EntryExpectation *CaseConfig::entry_expectation(int datagram, int entry) const {
    for (const EntryExpectation &expectation : entry_expectations)
        if (expectation.datagram == datagram && expectation.entry == entry)
            return &expectation;
    return nullptr;
}

const CounterExpectation *CaseConfig::counter_expectation(int board, const std::string &name) const {
    for (const CounterExpectation &expectation : counters)
        if (expectation.board == board && expectation.name == name)
            return &expectation;
    return nullptr;
}

bool load_case(const std::string &folder, CaseConfig &config, std::string &error) {
    config.folder = folder;
    size_t slash = folder.find_last_not_of('/');
    std::string trimmed = folder.substr(0, slash + 1);
    config.name = trimmed.substr(trimmed.find_last_of('/') + 1);

    std::string path = folder + "/config.txt";
    std::ifstream file(path);
    if (!file) {
        error = "cannot open " + path;
        return false;
    }

    // DIRECTIVES
    std::string text;
    int line_number = 0;
    while (std::getline(file, text)) {
        ++line_number;
        size_t hash = text.find('#');
        if (hash != std::string::npos)
            text.erase(hash);
        std::istringstream stream(text);
        std::vector<std::string> words;
        std::string word;
        while (stream >> word)
            words.push_back(word);
        if (words.empty())
            continue;

        auto fail = [&](const std::string &why) {
            error = path + ":" + std::to_string(line_number) + ": " + why + ": " + text;
            return false;
        };
        std::vector<int64_t> numbers;
        auto numeric = [&](size_t first, size_t count, int base = 10) {
            if (words.size() != first + count)
                return false;
            numbers.clear();
            for (size_t i = first; i < words.size(); ++i) {
                int64_t value;
                if (!parse_integer(words[i], value, base))
                    return false;
                numbers.push_back(value);
            }
            return true;
        };

        const std::string &key = words[0];
        if (key == "ping_period" || key == "window" || key == "tx_lead" || key == "base_lag" ||
            key == "align_latency" || key == "pings" || key == "table_period" ||
            key == "noise_amp" || key == "noise_seed" || key == "compare" || key == "pps") {
            if (!numeric(1, 1))
                return fail("expected one integer");
            int64_t value = numbers[0];
            if (key == "noise_seed") {
                if (value < 0 || value > 0xffffffffLL)
                    return fail("seed out of range");
                config.noise_seed = value;
                continue;
            }
            if (value < 0 || value > INT_MAX)
                return fail("value out of range");
            int small = int(value);
            if (key == "ping_period") config.ping_period = small;
            else if (key == "window") config.window = small;
            else if (key == "tx_lead") config.tx_lead = small;
            else if (key == "base_lag") config.base_lag = small;
            else if (key == "align_latency") config.align_latency = small;
            else if (key == "pings") config.pings = small;
            else if (key == "table_period") config.table_period = small;
            else if (key == "noise_amp") config.noise_amp = small;
            else if (key == "pps") {
                if (small < 100 || small > 2000000)
                    return fail("pps period must be 100 us to 2 s");
                config.pps_period_us = small;
            }
            else config.compare.push_back(small);
        } else if (key == "tx_offset" || key == "shift") {
            if (!numeric(1, 2) || numbers[0] < 0 || numbers[0] > 3)
                return fail("expected a sector and a value");
            if (key == "tx_offset")
                config.tx_offset[numbers[0]] = numbers[1];
            else
                config.shift[numbers[0]] = int(numbers[1]);
        } else if (key == "steer") {
            if (!numeric(1, 4) || numbers[0] < 0 || numbers[0] > 3 || numbers[1] < 0 || numbers[1] > 63)
                return fail("expected sector, beam, slope and rate");
            for (int i = 2; i < 4; ++i)
                if (numbers[i] < INT32_MIN || numbers[i] > INT32_MAX)
                    return fail("steering value out of 32 bits");
            config.slope[numbers[0]][numbers[1]] = int32_t(numbers[2]);
            config.rate[numbers[0]][numbers[1]] = int32_t(numbers[3]);
            config.steer_given[numbers[0]][numbers[1]] = true;
        } else if (key == "phy_reset") {
            if (!numeric(1, 2) || numbers[0] < 1 || numbers[0] > (int64_t(1) << 30) || numbers[1] < 1 || numbers[1] > 1000000)
                return fail("phy_reset needs CLOCKS (1 to 2^30) and WIDTH_US (1 to 1,000,000)");
            config.phy_reset_clocks = numbers[0];
            config.phy_reset_width_us = numbers[1];
        } else if (key == "late") {
            if (!numeric(1, 2) || numbers[0] < 0 || numbers[0] > 3 || numbers[1] < 1 || numbers[1] > 1000)
                return fail("late needs a board and 1 to 1000 sample periods");
            if (config.late[numbers[0]] != 0)
                return fail("late given twice for one board");
            config.late[numbers[0]] = int(numbers[1]);
        } else if (key == "expect_links_out") {
            int64_t ping, links;
            if (words.size() != 3 || !parse_integer(words[1], ping) || !parse_integer(words[2], links, 16) ||
                links < 0 || links > 15)
                return fail("expect_links_out needs a ping and a hex mask 0 to f");
            config.links_out.push_back({int(ping), int(links)});
        } else if (key == "expect_counter") {
            static const char *const names[] = {"crc", "code", "index", "missing", "restarts"};
            bool known = false;
            for (const char *name : names)
                known |= words.size() == 5 && words[2] == name;
            int64_t board, low, high;
            if (!known || !parse_integer(words[1], board) || !parse_integer(words[3], low) ||
                !parse_integer(words[4], high) || board < 0 || board > 3 || low < 0 || high < low ||
                high > 0xffffffffLL)
                return fail("expect_counter needs BOARD, one of crc code index missing restarts, LOW and HIGH");
            if (config.counter_expectation(int(board), words[2]))
                return fail("expect_counter given twice for one counter");
            config.counters.push_back({int(board), words[2], low, high});
        } else if (key == "expect_flags") {
            if (words.size() != 5)
                return fail("expected ping, sector, flags and mask");
            int64_t ping, sector, flags, mask;
            if (!parse_integer(words[1], ping) || !parse_integer(words[2], sector) ||
                !parse_integer(words[3], flags, 16) || !parse_integer(words[4], mask, 16) ||
                sector < 0 || sector > 3 || flags < 0 || flags > 255 || mask < 0 || mask > 255)
                return fail("bad expect_flags");
            config.flags.push_back({int(ping), int(sector), int(flags), int(mask)});
        } else if (key == "event") {
            if (words.size() < 4)
                return fail("expected ping, index and kind");
            CaseEvent event;
            int64_t ping, index;
            if (!parse_integer(words[1], ping) || !parse_integer(words[2], index) || ping < 0 || index < SYNC_FRAME)
                return fail("bad event position");
            event.ping = int(ping);
            event.index = int(index);
            event.kind = words[3];
            event.words.assign(words.begin() + 4, words.end());
            event.line = line_number;
            auto arguments = [&](size_t count) { return event.words.size() == count; };
            auto small_number = [&](size_t i, int64_t low, int64_t high) {
                int64_t value;
                return parse_integer(event.words[i], value) && value >= low && value <= high;
            };
            if (event.kind == "crc_error") {
                if (!arguments(2) || !small_number(0, 0, 3) || !small_number(1, 0, 1))
                    return fail("crc_error needs BOARD LANE");
            } else if (event.kind == "link_stop") {
                if (!arguments(2) || !small_number(0, 0, 3) || !small_number(1, 1, 1000000))
                    return fail("link_stop needs BOARD SAMPLES");
            } else if (event.kind == "missed_marker") {
                if (!arguments(1) || !small_number(0, 0, 3))
                    return fail("missed_marker needs BOARD");
            } else if (event.kind == "wrong_index") {
                if (!arguments(3) || !small_number(0, 0, 3) || !small_number(1, 0, 1) || !small_number(2, 0, 65535))
                    return fail("wrong_index needs BOARD LANE INDEX (0 to 65535)");
            } else if (event.kind == "bit_flip") {
                if (!arguments(4) || !small_number(0, 0, 3) || !small_number(1, 0, 1) || !small_number(2, 1, 27) ||
                    !small_number(3, 0, 7))
                    return fail("bit_flip needs BOARD LANE CHARACTER (1 to 27) BIT (0 to 7)");
            } else if (event.kind == "code_error") {
                if (!arguments(4) || !small_number(0, 0, 3) || !small_number(1, 0, 1) || !small_number(2, 1, 27) ||
                    (event.words[3] != "invalid" && event.words[3] != "K28.0"))
                    return fail("code_error needs BOARD LANE CHARACTER (1 to 27) and invalid or K28.0");
            } else if (event.kind == "count_jump") {
                if (!arguments(2) || !small_number(0, 0, 3) || !small_number(1, 1, 65535))
                    return fail("count_jump needs BOARD STEP (1 to 65535)");
            } else if (event.kind == "clock_stop") {
                bool good = event.words.size() >= 3 && event.words.size() % 2 == 1 && small_number(0, 0, 3) &&
                            (event.words[1] == "0" || small_number(1, 16, 79));
                for (size_t i = 2; good && i < event.words.size(); ++i)
                    good = small_number(i, 1, 1000000);
                if (!good)
                    return fail("clock_stop needs BOARD, OFFSET (0 or 16 to 79) and clk_dsp clocks STOP [RUN STOP ...], "
                                "each 1 to 1000000");
            } else if (event.kind == "restart_stop") {
                if (!arguments(3) || !small_number(0, 0, 3) || !small_number(1, 0, 8000) || !small_number(2, 1, 1000000))
                    return fail("restart_stop needs BOARD DELAY (0 to 8000 clocks) CLOCKS (1 to 1000000)");
            } else if (event.kind == "reset") {
                static const char *const domains[] = {"dsp", "link0", "link1", "link2", "link3", "eth_rx", "eth_tx"};
                bool known = false;
                for (const char *domain : domains)
                    known |= arguments(1) && event.words[0] == domain;
                if (arguments(2) && event.words[0] == "dsp") {
                    if (!small_number(1, 1, 480))
                        return fail("reset dsp CLOCKS needs 1 to 480 clocks");
                    known = true;
                }
                if (!known)
                    return fail("reset needs one of dsp, link0 to link3, eth_rx, eth_tx");
            } else if (event.kind == "resend") {
                if (event.words.empty() || event.words.size() > 127)
                    return fail("resend needs 1 to 127 entries PING/SECTOR/FIRST/COUNT");
                for (const std::string &text : event.words) {
                    int64_t field[4];
                    size_t start = 0;
                    bool good = true;
                    for (int i = 0; i < 4 && good; ++i) {
                        size_t slash = i < 3 ? text.find('/', start) : text.size();
                        good = slash != std::string::npos && parse_integer(text.substr(start, slash - start), field[i]);
                        start = slash + 1;
                    }
                    if (!good || field[0] < 0 || field[0] > 0xffffffffLL || field[1] < 0 || field[1] > 3 ||
                        field[2] < 0 || field[2] > 0x3fff || field[3] < 0 || field[3] > 0xffff)
                        return fail("resend entry " + text + " is not PING/SECTOR/FIRST/COUNT");
                    event.entries.push_back({uint32_t(field[0]), int(field[1]), int(field[2]), int(field[3])});
                }
            } else if (event.kind == "table_load_during_sync" || event.kind == "repeated_commit" ||
                       event.kind == "table_half_load" || event.kind == "stale_commit" || event.kind == "resend_repeat" ||
                       event.kind == "two_hosts" || event.kind == "host_table_eviction" || event.kind == "window_limit" ||
                       event.kind == "pps_stop" || event.kind == "pps_resume" || event.kind == "pps_at_sync") {
                if (!arguments(0))
                    return fail(event.kind + " takes no arguments");
            } else if (event.kind == "resend_late_repeat") {
                if (!arguments(1) || (event.words[0] != "read" && event.words[0] != "poll"))
                    return fail("resend_late_repeat needs read or poll");
            } else if (event.kind == "pll_b_loss") {
                if (!arguments(1) || !small_number(0, 1, 10000000))
                    return fail("pll_b_loss needs NANOSECONDS (1 to 10,000,000)");
            } else if (event.kind == "backpressure" || event.kind == "overflow") {
                if (!arguments(1) || !small_number(0, 1, 10000000))
                    return fail(event.kind + " needs CYCLES");
            } else if (event.kind == "flash_program") {
                if (!arguments(2) || !small_number(0, 64, 255) || !small_number(1, 1, 16))
                    return fail("flash_program needs SECTOR (64 to 255) and PAGES (1 to 16)");
            } else if (event.kind == "flash_golden") {
                if (!arguments(1) || !small_number(0, 0, 63))
                    return fail("flash_golden needs SECTOR (0 to 63)");
            } else if (event.kind == "flash_program_start" || event.kind == "flash_recover") {
                if (!arguments(1) || !small_number(0, 64, 255))
                    return fail(event.kind + " needs SECTOR (64 to 255)");
            } else if (event.kind == "health") {
                if (!arguments(0))
                    return fail("health takes no arguments");
            } else if (event.kind == "settings") {
                if (!arguments(4) || !small_number(0, 0, 3) || !small_number(1, 0, 144000) ||
                    !small_number(2, 0, 62) || !small_number(3, 0, 31))
                    return fail("settings needs SECTOR TX_OFFSET BASE_LAG SHIFT within their register ranges");
            } else {
                return fail("unknown event kind");
            }
            bool frame_fault = event.kind == "crc_error" || event.kind == "wrong_index" || event.kind == "bit_flip" ||
                               event.kind == "code_error";
            if (event.index == SYNC_FRAME && !frame_fault)
                return fail("only a frame fault takes index -1, the frame before the sync");
            config.events.push_back(event);
        } else if (key == "expect_entry") {
            static const char *const outcomes[] = {"done", "stopped", "any", "none", "maybe"};
            int outcome = -1;
            for (int i = 0; i < 5; ++i)
                if (words.size() == 8 && words[7] == outcomes[i])
                    outcome = i;
            if (outcome >= 0)
                words.pop_back();
            if (outcome < 0 || !numeric(1, 6))
                return fail("expect_entry needs DATAGRAM ENTRY STATUS STATE MARK_LOW MARK_HIGH OUTCOME");
            EntryExpectation expectation;
            expectation.datagram = int(numbers[0]);
            expectation.entry = int(numbers[1]);
            expectation.status = int(numbers[2]);
            expectation.state = int(numbers[3]);
            expectation.mark_low = int(numbers[4]);
            expectation.mark_high = int(numbers[5]);
            expectation.outcome = ResendOutcome(outcome);
            expectation.line = line_number;
            config.entry_expectations.push_back(expectation);
        } else {
            return fail("unknown directive");
        }
    }

    // COMPLETENESS
    std::string missing;
    if (config.ping_period < 0) missing += " ping_period";
    if (config.window < 0) missing += " window";
    if (config.tx_lead < 0) missing += " tx_lead";
    if (config.base_lag < 0) missing += " base_lag";
    if (config.align_latency < 0) missing += " align_latency";
    if (config.pings < 0) missing += " pings";
    if (config.table_period <= 0) missing += " table_period";
    if (config.noise_amp < 0) missing += " noise_amp";
    if (config.noise_seed < 0) missing += " noise_seed";
    for (int s = 0; s < 4; ++s) {
        if (config.tx_offset[s] < 0) missing += " tx_offset" + std::to_string(s);
        if (config.shift[s] < 0) missing += " shift" + std::to_string(s);
        for (int b = 0; b < 64; ++b)
            if (!config.steer_given[s][b])
                missing += " steer" + std::to_string(s) + "." + std::to_string(b);
    }
    if (!missing.empty()) {
        error = path + ": missing directives:" + missing;
        return false;
    }
    if (config.ping_period % 4 != 0 || config.ping_period == 0) {
        error = path + ": ping_period must be a non-zero multiple of 4";
        return false;
    }
    for (int ping : config.compare)
        if (ping < 1 || ping >= config.pings) {
            error = path + ": compare " + std::to_string(ping) + " is not a ping of the run after ping 0";
            return false;
        }
    for (const CaseEvent &event : config.events)
        if (event.kind.compare(0, 4, "pps_") == 0 && config.pps_period_us == 0) {
            error = path + ":" + std::to_string(event.line) + ": " + event.kind + " needs a pps directive";
            return false;
        }
    for (int board = 0; board < 4; ++board)
        if (config.late[board] != 0 && config.late[board] < config.align_latency) {
            error = path + ": late board " + std::to_string(board) + " must be at least align_latency periods late";
            return false;
        }
    for (const LinksOutExpectation &expectation : config.links_out)
        if (expectation.ping < 0 || expectation.ping >= config.pings) {
            error = path + ": expect_links_out for ping " + std::to_string(expectation.ping) + " outside the run";
            return false;
        }
    for (const FlagExpectation &flag : config.flags)
        if (flag.ping < 0 || flag.ping >= config.pings) {
            error = path + ": expect_flags for ping " + std::to_string(flag.ping) + " outside the run";
            return false;
        }

    // RESEND EXPECTATIONS
    std::vector<const CaseEvent *> datagrams;
    for (const CaseEvent &event : config.events)
        if (event.kind == "resend")
            datagrams.push_back(&event);
    for (const EntryExpectation &expectation : config.entry_expectations)
        if (expectation.datagram < 0 || expectation.datagram >= int(datagrams.size()) || expectation.entry < 0 ||
            expectation.entry >= int(datagrams[expectation.datagram]->entries.size())) {
            error = path + ":" + std::to_string(expectation.line) + ": expect_entry names no resend entry";
            return false;
        }
    for (size_t d = 0; d < datagrams.size(); ++d)
        for (size_t i = 0; i < datagrams[d]->entries.size(); ++i)
            if (!config.entry_expectation(int(d), int(i))) {
                error = path + ":" + std::to_string(datagrams[d]->line) + ": resend entry " + std::to_string(i) +
                        " has no expect_entry line";
                return false;
            }

    // DATA FILES
    if (!read_binary(folder + "/stimulus.bin", config.stimulus, error))
        return false;
    if (config.stimulus.size() != size_t(96) * config.table_period) {
        error = "stimulus.bin holds " + std::to_string(config.stimulus.size()) + " values, expected 96 x " +
                std::to_string(config.table_period);
        return false;
    }
    if (!read_binary(folder + "/expected.bin", config.expected, error))
        return false;
    size_t expected_values = config.compare.size() * 4 * size_t(config.window) * 64 * 2;
    if (config.expected.size() != expected_values) {
        error = "expected.bin holds " + std::to_string(config.expected.size()) + " values, expected " +
                std::to_string(expected_values);
        return false;
    }
    return true;
}

// NOISE

void NoiseSource::start(int64_t seed, int element, int amplitude) {
    state_ = uint32_t(uint64_t(seed) ^ (uint64_t(element + 1) * 0x9E3779B9ULL));
    if (state_ == 0)
        state_ = 1;
    next_g_ = 0;
    amplitude_ = amplitude;
    current_ = 0;
}

int NoiseSource::step() {
    int64_t sum = 0;
    for (int i = 0; i < 4; ++i) {
        state_ ^= state_ << 13;
        state_ ^= state_ >> 17;
        state_ ^= state_ << 5;
        sum += int64_t(state_ >> 16) - 32768;
    }
    int64_t product = sum * amplitude_;
    // floor division by 2^17
    return int(product >= 0 ? product >> 17 : -((-product + (1 << 17) - 1) >> 17));
}

int NoiseSource::value_at(int64_t g) {
    if (g < next_g_ - 1) {
        std::fprintf(stderr, "noise: sample %lld requested after %lld\n", (long long)g, (long long)next_g_ - 1);
        std::abort();
    }
    while (next_g_ <= g) {
        current_ = step();
        ++next_g_;
    }
    return current_;
}
