#pragma once

#include <cstdint>
#include <string>
#include <vector>

struct ResendEntry {
    uint32_t ping = 0;
    int sector = 0;
    int first = 0;
    int count = 0;
};

// Event index of a frame fault in the frame just before the sync of its ping
constexpr int SYNC_FRAME = -1;

struct CaseEvent {
    int ping = 0;
    int index = 0;
    std::string kind;               // crc_error, link_stop, reset, table_load_during_sync, backpressure, overflow,
                                    // repeated_commit, table_half_load, stale_commit, settings, resend, resend_repeat,
                                    // pps_stop, pps_resume, pps_at_sync, flash_program, flash_golden,
                                    // flash_program_start, flash_recover, health, missed_marker, resend_late_repeat,
                                    // two_hosts, host_table_eviction, window_limit, wrong_index, bit_flip,
                                    // code_error, count_jump, clock_stop, restart_stop, pll_b_loss
    std::vector<std::string> words; // arguments after the kind
    std::vector<ResendEntry> entries;   // of a resend datagram
    int line = 0;
};

// Outcome of a resend entry: an end answer that says done or stopped, either of them, none,
// or none allowed (an entry that a clk_dsp reset may cut)
enum class ResendOutcome { done, stopped, any, none, maybe };

struct EntryExpectation {
    int datagram = 0;               // resend events in file order
    int entry = 0;
    int status = 0;
    int state = 0;
    int mark_low = 0;
    int mark_high = 0;
    ResendOutcome outcome = ResendOutcome::any;
    int line = 0;
};

struct FlagExpectation {
    int ping = 0;
    int sector = 0;
    int flags = 0;
    int mask = 0;
};

struct LinksOutExpectation {
    int ping = 0;
    int links = 0;
};

// A link counter of one board at the end of the run (LINK_RESTARTS: its growth since the
// ping enable), from LOW to HIGH
struct CounterExpectation {
    int board = 0;
    std::string name;               // crc, code, index, missing, restarts
    int64_t low = 0;
    int64_t high = 0;
};

struct CaseConfig {
    std::string name;
    std::string folder;

    int ping_period = -1;           // output periods
    int window = -1;
    int tx_lead = -1;
    int base_lag = -1;
    int align_latency = -1;
    int64_t tx_offset[4] = {-1, -1, -1, -1};
    int shift[4] = {-1, -1, -1, -1};
    int32_t slope[4][64] = {};
    int32_t rate[4][64] = {};
    bool steer_given[4][64] = {};
    int pings = -1;
    std::vector<int> compare;
    std::vector<FlagExpectation> flags;
    std::vector<LinksOutExpectation> links_out;
    std::vector<CounterExpectation> counters;
    int table_period = -1;
    int noise_amp = -1;
    int64_t noise_seed = -1;
    std::vector<CaseEvent> events;
    std::vector<EntryExpectation> entry_expectations;
    int pps_period_us = 0;          // 0: no PPS edges
    int late[4] = {};               // sample periods that each board's frames go out late
    int64_t phy_reset_clocks = 0;   // 0: phy_reset_n is not checked
    int64_t phy_reset_width_us = 0; // the PHY's least reset width

    std::vector<int16_t> stimulus;  // 96 x table_period, element-major
    std::vector<int16_t> expected;  // compared pings x 4 x window x 64 x (I, Q)

    int ping_samples() const { return 40 * ping_period; }
    int compare_slot(int ping) const;
    int64_t tx_offset_of(int ping, int sector) const;   // after settings events, committed two pings on
    int resend_datagrams() const;
    const EntryExpectation *entry_expectation(int datagram, int entry) const;
    const CounterExpectation *counter_expectation(int board, const std::string &name) const;
};

// Reads config.txt, stimulus.bin and expected.bin. Returns false with a message on any fault.
bool load_case(const std::string &folder, CaseConfig &config, std::string &error);

// Front-end noise of one element, advanced in sample order from g = 0
class NoiseSource {
public:
    void start(int64_t seed, int element, int amplitude);
    int value_at(int64_t g);        // g never decreases between calls

private:
    uint32_t state_ = 1;
    int64_t next_g_ = 0;
    int amplitude_ = 0;
    int current_ = 0;
    int step();
};
