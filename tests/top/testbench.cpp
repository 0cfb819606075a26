#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <memory>
#include <string>
#include <vector>

#include "Vtb_top.h"
#include "verilated.h"
#if defined(TB_HOOKS) || defined(TB_BOARD_HOOKS)
#include "Vtb_top___024root.h"
#endif

#include "case_config.h"
#include "clocks.h"
#include "ethernet.h"
#include "front_end.h"
#include "pps.h"
#include "rates.h"
#include "resend_check.h"

namespace {

constexpr int64_t NS = 1000;
constexpr int64_t US = 1000 * NS;
constexpr int64_t MS = 1000 * US;
constexpr double SAMPLE_PERIOD_PS = 80.0 * 1e6 / 96.0;

// REGISTERS
enum : uint32_t {
    REG_ID = 0x00, REG_VERSION = 0x01, REG_CONTROL = 0x02, REG_STATUS = 0x03, REG_PING_NUMBER = 0x04,
    REG_COMMIT = 0x05, REG_ALIGN_LATENCY = 0x06, REG_PING_PERIOD = 0x10, REG_WINDOW = 0x11,
    REG_TX_LEAD = 0x12, REG_BASE_LAG = 0x13, REG_TX_OFFSET = 0x14, REG_SHIFT = 0x18,
    REG_LINK_COUNTERS = 0x30, REG_DDC_SATURATIONS = 0x50, REG_LAG_CLAMPS = 0x54,
    REG_REQUANT_SATURATIONS = 0x58, REG_DEST_MAC_HIGH = 0x60, REG_DEST_MAC_LOW = 0x61,
    REG_DEST_IP = 0x62, REG_DEST_PORT = 0x63, REG_TX_PACKETS = 0x70, REG_TX_DROPPED = 0x71,
    REG_RX_DATAGRAMS = 0x72, REG_RX_FCS_ERRORS = 0x73, REG_RX_DROPPED = 0x74, REG_TX_LOST = 0x75,
    REG_STORE_ROWS_WRITTEN = 0x97, REG_STORE_ROWS_BEYOND = 0x98, REG_SDRAM_REFRESHES = 0x99, REG_SDRAM_TIMING = 0x9a,
    REG_STORE_STATUS = 0x9b, REG_SLOT0 = 0x9c, REG_SLOT0_PING = 0x9d, REG_SLOT1 = 0x9e, REG_SLOT1_PING = 0x9f,
    REG_TEMPERATURE = 0x80, REG_TEMPERATURE_MAX = 0x81, REG_PLL_B_LOSSES = 0x82, REG_FLASH_COMMAND = 0xa0,
    REG_FLASH_STATUS = 0xa1, REG_FLASH_ID = 0xa2, REG_FLASH_REFUSALS = 0xa3, REG_REBOOT = 0xa8,
    REG_FLASH_PAGE = 0x200, REG_TABLE = 0x1000,
};

// FLASH AND HEALTH
enum : uint8_t { FLASH_READ = 1, FLASH_PROGRAM = 2, FLASH_ERASE = 3, FLASH_STATUS_READ = 4, FLASH_IDENTIFY = 5 };
constexpr uint32_t FLASH_JEDEC_ID = 0xef4018;       // the flash model's default
constexpr uint32_t DTR_CODE = 36;                   // the DTR model's code at its default 25 degrees
constexpr uint64_t DTR_FIRST_READING = 1000;        // clocks after the reset, with margin

// Page word w of the test data for the page at a flash address
uint32_t flash_word(uint32_t address, int word) {
    uint32_t x = address * 2654435761u ^ uint32_t(word + 1) * 40503u;
    x ^= x >> 15;
    return x * 0x2c1b3c6du;
}

// Bytes of the golden region as the flash model starts them
uint32_t golden_word(uint32_t address) {
    uint32_t word = 0;
    for (uint32_t a = address; a < address + 4; ++a)
        word = word << 8 | ((a & 0xff) ^ ((a >> 8) & 0xff) ^ ((a >> 16) & 0xff) ^ 0xa5);
    return word;
}

uint32_t string_hash(const std::string &text) {
    uint32_t hash = 2166136261u;
    for (char c : text)
        hash = (hash ^ uint8_t(c)) * 16777619u;
    return hash;
}

// Small deterministic generator for the per-case clock and board settings
struct Random {
    uint64_t state;
    explicit Random(uint64_t seed) : state(seed * 2862933555777941757ULL + 3037000493ULL) {}
    double uniform() {
        state = state * 6364136223846793005ULL + 1442695040888963407ULL;
        return double(state >> 11) / double(1ULL << 53);
    }
    double between(double low, double high) { return low + (high - low) * uniform(); }
};

struct Options {
    std::string folder;
    std::string coverage;
    std::string dump;               // received beams of the compared pings, in the layout of expected.bin
    std::string rates;              // rate report, with the rate checks of a full-length run
    double timeout_seconds = 0;
    int seed = 0;
    bool quiet = false;
};

class Bench {
public:
    Bench(const CaseConfig &config, const Options &options);
    int run();

private:
    const CaseConfig &config_;
    Options options_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vtb_top> top_;
    int64_t now_ = 0;
    std::unique_ptr<DspClock> dsp_clock_;
    std::unique_ptr<EthTransmitClock> tx_clock_;
    std::unique_ptr<RgmiiReceive> receive_;
    std::unique_ptr<Host> host_;
    std::unique_ptr<FrontEnd> boards_[4];
    std::unique_ptr<PpsSource> pps_;
    std::vector<Source *> sources_;
    uint8_t sclk_seen_[4] = {};
    uint8_t txc_seen_ = 0;
    std::chrono::steady_clock::time_point wall_start_;
    bool timed_out_ = false;
    int64_t enabled_at_ = 0;

    std::vector<std::string> faults_;
    std::vector<std::string> notes_;
    std::vector<bool> event_done_;
    int64_t next_poll_ = 0;
    int polls_ = 0;
    uint32_t link_restarts_before_[4] = {};
    bool restarts_known_ = false;
    bool mirrored_committed_ = false;       // the mirrored steering table has been committed
    bool commit_known_ = false;             // commit datagram kept for a late copy
    uint32_t commit_sequence_ = 0;
    std::vector<ControlEntry> commit_entries_;
    int overflow_events_ = 0;

    // RESENDS
    struct ResendDatagram {
        int index = 0;                      // resend events in file order
        int epoch = 0;
        uint32_t sequence = 0;
        std::vector<ResendEntry> entries;
        std::vector<ControlEntry> request;
        int64_t sent_at = 0;
        Bytes reply;
        uint64_t datagrams_before = 0;      // control datagrams sent up to its reply
    };
    std::vector<ResendDatagram> resend_datagrams_;
    std::vector<AcceptedEntry> accepted_;
    uint64_t resend_records_missing_ = 0;   // resent packets and end answers lost to a transmit reset

    // SIMULATION
    void step();
    void after_eval();
    bool run_until(const std::function<bool()> &done, int64_t timeout, const std::string &what, int every = 32,
                   bool report = true);
    void run_for(int64_t duration) { int64_t end = now_ + duration; run_until([&] { return now_ >= end; }, duration + US, "run"); }
    bool wall_clock_exceeded();

    // HOST ACCESS
    const ControlReply *transact(uint8_t opcode, const std::vector<ControlEntry> &entries, const std::string &what);
    bool write_registers(const std::vector<ControlEntry> &entries, const std::string &what);
    bool read_registers(const std::vector<uint32_t> &addresses, std::vector<uint32_t> &values, const std::string &what);
    bool read_entries(const std::vector<uint32_t> &addresses, std::vector<uint32_t> &values, std::vector<uint8_t> &status,
                      const std::string &what);
    void fault(const std::string &text);
    void note(const std::string &text);

    // SCENARIO
    void power_up();
    bool configure();
    bool write_table(bool mirrored, int first_datagram, int last_datagram);
    bool enable_pings();
    void service_events();
    void poll_status();
    std::vector<ControlEntry> destination_rewrite() const;
    void event_reset_dsp(int clocks);
    void event_reset_link(int board);
    void event_restart_stop(const CaseEvent &event);
    void event_reset_eth_rx();
    void event_reset_eth_tx();
    void event_pll_b_loss(const CaseEvent &event);
    void event_table_load(const CaseEvent &event);
    void event_repeated_commit(const CaseEvent &event);
    void event_table_half_load(const CaseEvent &event);
    void event_stale_commit(const CaseEvent &event);
    void event_settings(const CaseEvent &event);
    void event_overflow(const CaseEvent &event);
    void event_resend(const CaseEvent &event);
    void event_resend_repeat();
    void event_resend_late_repeat(const CaseEvent &event);
    void event_two_hosts();
    void event_host_table_eviction();
    void event_window_limit(const CaseEvent &event);
    const ControlReply *send_once(int host, uint8_t opcode, const std::vector<ControlEntry> &entries, uint32_t sequence,
                                  const std::string &what);
    bool expect_repeat_notice(const ControlReply *reply, const std::string &what);
    bool expect_executed(const ControlReply *reply, const std::string &what);
    const ResendDatagram *last_resend_unfollowed(const std::string &what);
    bool resends_settled() const;
    void check_resends();
    bool check_commit_state(uint32_t wanted, const std::string &when);
    bool run_complete() const;
    void final_checks();
    void check_rates();

    // PPS TIMER MODEL
    PpsStamps stamps_;
    int64_t timer_start_ = 0;               // first clk_dsp edge of the PPS timer after its reset
    size_t rises_counted_ = 0;
    uint32_t model_seconds_ = 0;
    int64_t model_tick_origin_ = 0;         // edge at which the tick count was last 1
    int64_t last_sync_cycle_ = -1;
    int64_t pps_at_sync_cycle_ = -1;        // sync that a moved PPS rise must meet
    void pps_model_release();
    void pps_model_sync(int64_t pin_edge, int ping);
    void event_pps(const CaseEvent &event);

    int hook_reset(const std::string &domain) const;
    bool wait_reset_end(const std::string &domain, int64_t timeout);
    bool first_cycle_access(const std::string &domain);
    uint32_t tx_packets_before_ = 0;
    uint32_t tx_dropped_before_ = 0;
    uint32_t tx_lost_before_ = 0;
    bool tx_counters_known_ = false;
    bool tx_lost_known_ = false;

    // FLASH AND HEALTH
    int pll_b_drops_ = 0;                   // since the last clk_dsp reset
    int golden_refusals_ = 0;               // since the last clk_dsp reset
    bool flash_in_reset_ = false;
    int flash_selects_in_reset_ = 0;
    bool programn_seen_ = false;
    int flash_hook(const char *name) const;
    void set_flash_cut(bool allowed);
    void flash_watch();
    bool flash_command(uint8_t code, uint32_t address, int wanted, const std::string &what);
    bool wait_flash(int wanted, const std::string &what);
    bool write_page(uint32_t address);
    bool read_page(std::vector<uint32_t> &words, const std::string &what);
    void event_flash_program(const CaseEvent &event);
    void event_flash_golden(const CaseEvent &event);
    void event_flash_program_start(const CaseEvent &event);
    void event_flash_recover(const CaseEvent &event);
    void check_health(const std::string &when);

    // PHY RESET PIN
    bool dsp_reset_seen_ = false;
    int64_t dsp_reset_released_ = -1;       // clk_dsp edge of the first release of rst_dsp
    int64_t phy_released_ = -1;             // clk_dsp edge on which phy_reset_n first reads high
    uint8_t phy_reset_level_ = 0;
    int64_t phy_low_since_ = 0;
    int phy_reset_pulses_ = 0;              // times driven low after its release
    void phy_reset_watch();
    void wait_phy_release();
};

Bench::Bench(const CaseConfig &config, const Options &options) : config_(config), options_(options) {
    context_ = std::make_unique<VerilatedContext>();
    top_ = std::make_unique<Vtb_top>(context_.get(), "tb_top");

    uint32_t seed = string_hash(config.name) ^ uint32_t(options.seed * 0x9e3779b9u);
    Random random(seed);

    // BOARD PINS AND STATIC INPUTS
    top_->reset_n = 0;
    top_->sim_pll_a_locked = 0;
    top_->sim_pll_b_locked = 0;
    top_->pps_in = 0;
    top_->mdio = 1;
    top_->spare = 0;

    // CLOCKS
    double tx_ppm = random.between(-80, 80);
    double rx_ppm = random.between(-80, 80);
    dsp_clock_ = std::make_unique<DspClock>(&top_->sim_clk_dsp, &top_->sim_sdram_clk_shifted, &top_->ref_clk_24m);
    tx_clock_ = std::make_unique<EthTransmitClock>(&top_->sim_eth_tx_clk, &top_->sim_eth_txc_clk, &top_->eth_clk_25m, tx_ppm);
    receive_ = std::make_unique<RgmiiReceive>(RgmiiPins{&top_->rgmii_rxc, &top_->rgmii_rx_ctl, &top_->rgmii_rxd}, rx_ppm);
    host_ = std::make_unique<Host>(config_, *receive_, now_);

    // FRONT ENDS
    static const double latency[4] = {1.10, 1.85, 1.40, 2.45};
    FrontEndPins pins[4] = {
        {&top_->fe_a_clk, &top_->fe_a_lane0, &top_->fe_a_lane1, &top_->fe_a_sync},
        {&top_->fe_b_clk, &top_->fe_b_lane0, &top_->fe_b_lane1, &top_->fe_b_sync},
        {&top_->fe_c_clk, &top_->fe_c_lane0, &top_->fe_c_lane1, &top_->fe_c_sync},
        {&top_->fe_d_clk, &top_->fe_d_lane0, &top_->fe_d_lane1, &top_->fe_d_sync},
    };
    char text[256];
    std::snprintf(text, sizeof text, "clocks: eth_clk_25m %+.1f ppm, RXC %+.1f ppm", tx_ppm, rx_ppm);
    note(text);
    for (int board = 0; board < 4; ++board) {
        FrontEndTiming timing;
        timing.latency_ps = (latency[board] + random.between(-0.05, 0.05)) * SAMPLE_PERIOD_PS;
        timing.wander_ps = random.between(200, 400);
        timing.wander_period_ps = random.between(1.5, 3.0) * MS;
        timing.wander_phase = random.between(0, 2 * M_PI);
        timing.status = uint8_t((0x15 + 0x11 * board) & 0x7f);
        boards_[board] = std::make_unique<FrontEnd>(board, config_, pins[board], timing);
        std::snprintf(text, sizeof text, "board %c: frame %.0f ps after its sample, wander %.0f ps over %.2f ms",
                      'A' + board, timing.latency_ps, timing.wander_ps, timing.wander_period_ps / MS);
        note(text);
        if (config_.late[board])
            note("board " + std::string(1, char('A' + board)) + ": frames a further " + std::to_string(config_.late[board]) +
                 " sample periods late");
    }

    pps_ = std::make_unique<PpsSource>(&top_->pps_in);
    if (config_.pps_period_us > 0) {
        // off the 96 MHz edges, so the pin never changes in the same picosecond as a clock edge
        pps_->start(1 * MS + 1700, int64_t(config_.pps_period_us) * US);
        host_->pps_driven = true;
    }
    host_->stamps = &stamps_;
#ifdef TB_BOARD_HOOKS
    host_->sdram_words = [this](uint64_t &written, uint64_t &read) {
        written = top_->rootp->tb_top__DOT__memory__DOT__words_written;
        read = top_->rootp->tb_top__DOT__memory__DOT__words_read;
    };
#endif

    sources_ = {dsp_clock_.get(), tx_clock_.get(), receive_.get(), pps_.get()};
    for (auto &board : boards_)
        sources_.push_back(board.get());

    for (const CaseEvent &event : config_.events) {
        int argument0 = event.words.empty() ? 0 : std::atoi(event.words[0].c_str());
        if (event.kind == "crc_error")
            boards_[argument0]->add_crc_error(event.ping, event.index, std::atoi(event.words[1].c_str()));
        else if (event.kind == "link_stop")
            boards_[argument0]->add_link_stop(event.ping, event.index, std::atoi(event.words[1].c_str()));
        else if (event.kind == "missed_marker")
            boards_[argument0]->add_missed_marker(event.ping, event.index);
        else if (event.kind == "wrong_index")
            boards_[argument0]->add_frame_fault(event.ping, event.index, std::atoi(event.words[1].c_str()),
                                                FaultKind::WRONG_INDEX, 0, std::atoi(event.words[2].c_str()));
        else if (event.kind == "bit_flip")
            boards_[argument0]->add_frame_fault(event.ping, event.index, std::atoi(event.words[1].c_str()),
                                                FaultKind::BIT_FLIP, std::atoi(event.words[2].c_str()),
                                                std::atoi(event.words[3].c_str()));
        else if (event.kind == "code_error")
            boards_[argument0]->add_frame_fault(event.ping, event.index, std::atoi(event.words[1].c_str()),
                                                event.words[3] == "K28.0" ? FaultKind::K28_0 : FaultKind::INVALID_CODE,
                                                std::atoi(event.words[2].c_str()), 0);
        else if (event.kind == "count_jump")
            boards_[argument0]->add_count_jump(event.ping, event.index, std::atoi(event.words[1].c_str()));
        else if (event.kind == "clock_stop") {
            std::vector<int> clocks;
            for (size_t i = 1; i < event.words.size(); ++i)
                clocks.push_back(std::atoi(event.words[i].c_str()));
            boards_[argument0]->add_clock_stops(event.ping, event.index, clocks);
        }
    }
    static const char *const front_end_kinds[] = {"crc_error", "link_stop", "missed_marker", "wrong_index", "bit_flip",
                                                  "code_error", "count_jump", "clock_stop"};
    event_done_.assign(config_.events.size(), false);
    for (size_t i = 0; i < config_.events.size(); ++i)
        for (const char *kind : front_end_kinds)
            event_done_[i] = event_done_[i] || config_.events[i].kind == kind;

    top_->eval();
    phy_reset_level_ = top_->phy_reset_n;
    if (config_.phy_reset_clocks && phy_reset_level_)
        fault("phy_reset_n high at power-up");
}

void Bench::fault(const std::string &text) {
    char stamp[48];
    std::snprintf(stamp, sizeof stamp, "[%.3f us] ", double(now_) * 1e-6);
    faults_.push_back(stamp + text);
    if (!options_.quiet)
        std::printf("FAULT %s%s\n", stamp, text.c_str());
}

void Bench::note(const std::string &text) {
    notes_.push_back(text);
    if (!options_.quiet)
        std::printf("  %s\n", text.c_str());
}

// SIMULATION

void Bench::step() {
    int64_t time = NEVER;
    for (Source *source : sources_) {
        int64_t next = source->next();
        if (next < time)
            time = next;
    }
    now_ = time;
    bool evaluate = false;
    for (Source *source : sources_)
        if (source->next() == time)
            evaluate |= source->fire(time);
    if (evaluate) {
        context_->time(now_);
        top_->eval();
        after_eval();
    }
}

void Bench::after_eval() {
    const uint8_t sclk[4] = {top_->fe_a_sclk, top_->fe_b_sclk, top_->fe_c_sclk, top_->fe_d_sclk};
    for (int board = 0; board < 4; ++board)
        if (sclk[board] != sclk_seen_[board]) {
            sclk_seen_[board] = sclk[board];
            int64_t sync_before = boards_[board]->last_sync_time();
            boards_[board]->sample_clock_edge(now_, sclk[board]);
            // the pins change only on clk_dsp edges, so this is the edge that moved them
            if (board == 0 && boards_[0]->last_sync_time() != sync_before)
                pps_model_sync(int64_t(dsp_clock_->cycles), boards_[0]->run_ping());
        }
    if (top_->rgmii_txc != txc_seen_) {
        txc_seen_ = top_->rgmii_txc;
        host_->txc_edge(txc_seen_, top_->rgmii_tx_ctl, top_->rgmii_txd);
    }
    flash_watch();
    if (config_.phy_reset_clocks)
        phy_reset_watch();
}

bool Bench::wall_clock_exceeded() {
    if (timed_out_)
        return true;
    if (options_.timeout_seconds <= 0)
        return false;
    double elapsed = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start_).count();
    if (elapsed > options_.timeout_seconds) {
        timed_out_ = true;
        fault("time-out: " + std::to_string(int(elapsed)) + " s of wall clock");
    }
    return timed_out_;
}

bool Bench::run_until(const std::function<bool()> &done, int64_t timeout, const std::string &what, int every,
                      bool report) {
    int64_t end = now_ + timeout;
    uint64_t count = 0;
    while (!done()) {
        if (now_ >= end) {
            if (report)
                fault("waited " + std::to_string(timeout / US) + " us for " + what);
            return false;
        }
        for (int i = 0; i < every; ++i)
            step();
        if ((++count & 0xffff) == 0 && wall_clock_exceeded())
            return false;
    }
    return true;
}

// HOST ACCESS

const ControlReply *Bench::transact(uint8_t opcode, const std::vector<ControlEntry> &entries, const std::string &what) {
    if (timed_out_)
        return nullptr;
    uint32_t sequence = host_->new_sequence();
    for (int attempt = 0; attempt < 5; ++attempt) {
        host_->send_control(opcode, entries, sequence);
        if (run_until([&] { return host_->has_reply(sequence); }, 300 * US, "", 16, false))
            return &host_->reply(sequence);
        if (timed_out_)
            return nullptr;
        if (!host_->losses_allowed())
            fault("no reply to " + what + " (sequence " + std::to_string(sequence) + "), sent again");
        else
            note("no reply to " + what + " during a reset, sent again with the same sequence number");
    }
    fault("register port did not answer " + what);
    return nullptr;
}

bool Bench::write_registers(const std::vector<ControlEntry> &entries, const std::string &what) {
    const ControlReply *reply = transact(1, entries, what);
    if (!reply)
        return false;
    if (reply->status != 0) {
        fault(what + ": datagram status " + std::to_string(reply->status));
        return false;
    }
    bool good = true;
    for (size_t i = 0; i < entries.size(); ++i)
        if (reply->entry_status[i] != 0) {
            char text[128];
            std::snprintf(text, sizeof text, "%s: write of 0x%x to 0x%04x has status %d", what.c_str(),
                          entries[i].data, entries[i].address, reply->entry_status[i]);
            fault(text);
            good = false;
        }
    return good;
}

bool Bench::read_registers(const std::vector<uint32_t> &addresses, std::vector<uint32_t> &values, const std::string &what) {
    std::vector<ControlEntry> entries;
    for (uint32_t address : addresses)
        entries.push_back({address, 0});
    const ControlReply *reply = transact(2, entries, what);
    if (!reply)
        return false;
    if (reply->status != 0) {
        fault(what + ": datagram status " + std::to_string(reply->status));
        return false;
    }
    values = reply->entry_data;
    for (size_t i = 0; i < addresses.size(); ++i)
        if (reply->entry_status[i] != 0) {
            fault(what + ": read of " + std::to_string(addresses[i]) + " has status " +
                  std::to_string(reply->entry_status[i]));
            return false;
        }
    return true;
}

// Reads that leave the per-entry status to the caller, for registers that may not be mapped
bool Bench::read_entries(const std::vector<uint32_t> &addresses, std::vector<uint32_t> &values, std::vector<uint8_t> &status,
                         const std::string &what) {
    std::vector<ControlEntry> entries;
    for (uint32_t address : addresses)
        entries.push_back({address, 0});
    const ControlReply *reply = transact(2, entries, what);
    if (!reply)
        return false;
    if (reply->status != 0) {
        fault(what + ": datagram status " + std::to_string(reply->status));
        return false;
    }
    values = reply->entry_data;
    status = reply->entry_status;
    return true;
}

// RESET HOOKS
// Read-only views of the synchronized domain resets, named in hooks.vlt. They only time the
// first-cycle accesses; every reset is caused through a pin or a register.

int Bench::hook_reset(const std::string &domain) const {
#ifdef TB_HOOKS
    auto *root = top_->rootp;
    if (domain == "dsp")
        return root->tb_top__DOT__dut__DOT__rst_dsp;
    if (domain == "eth_rx")
        return root->tb_top__DOT__dut__DOT__rst_eth_rx;
    if (domain == "eth_tx")
        return root->tb_top__DOT__dut__DOT__rst_eth_tx;
    if (domain.compare(0, 4, "link") == 0)
        return (root->tb_top__DOT__dut__DOT__link_rst >> (domain[4] - '0')) & 1;
#else
    (void)domain;
#endif
    return -1;
}

// PPS TIMER MODEL
// Edge n of clk_dsp (cycles == n after it) is at 5000 + floor(2 (n - 1) 15625 / 3) ps. The model
// sees only the pins: the PPS and reset pins that the harness drives, and each sync as board A
// decodes it at the sample clock pin. The latencies between them are in pps.h.

static int64_t dsp_edge_time(int64_t n) { return 5000 + 2 * (n - 1) * 15625 / 3; }

static int64_t first_edge_after(int64_t time) {
    int64_t n = (time - 5000) * 3 / (2 * 15625) + 1;
    while (n > 1 && dsp_edge_time(n - 1) > time)
        --n;
    while (dsp_edge_time(n) <= time)
        ++n;
    return n;
}

// Called as reset_n rises with PLL A locked. The tick count is 1 after the timer's first edge.
void Bench::pps_model_release() {
    if (!top_->sim_pll_a_locked)
        fault("reset_n released before PLL A locked, so the PPS timer's start is unknown");
    timer_start_ = first_edge_after(now_) + RESET_PIN_EDGES + UNIT_RESET_EDGES + HOST_PART_RESET_EDGES;
    model_seconds_ = 0;
    model_tick_origin_ = timer_start_;
    rises_counted_ = pps_->rises.size();
}

// The sample clock level rises with the sync strobe and reaches the pin one output register later.
// The timer latches the stamp at the end of the strobe's clock, with the ticks as they stood before
// that edge, or tick 0 of the new second when a PPS edge counts at that same edge.
void Bench::pps_model_sync(int64_t pin_edge, int ping) {
    int64_t stamp_edge = pin_edge - SAMPLE_CLOCK_PIN_STAGES + 1;
    for (; rises_counted_ < pps_->rises.size(); ++rises_counted_) {
        int64_t sampled = first_edge_after(pps_->rises[rises_counted_]);
        int64_t counted = sampled + PPS_PIN_STAGES + PPS_TIMER_STAGES;
        if (counted > stamp_edge)
            break;
        // a level that reaches the timer's register by its first edge is not an edge
        if (sampled + PPS_PIN_STAGES <= timer_start_)
            continue;
        ++model_seconds_;
        model_tick_origin_ = counted;
    }
    PpsStamp stamp;
    stamp.seconds = model_seconds_;
    stamp.ticks = uint32_t(stamp_edge - model_tick_origin_);
    stamp.sync_cycle = stamp_edge;
    stamps_[{host_->epoch, uint32_t(ping)}] = stamp;
    last_sync_cycle_ = stamp_edge;
    if (stamp_edge == pps_at_sync_cycle_) {
        if (stamp.ticks != 0)
            fault("the moved PPS rise was not counted in the clock of the sync");
        else
            note("PPS edge and sync in the same clock: ping " + std::to_string(ping) + " stamped " +
                 std::to_string(stamp.seconds) + " s, tick 0");
        pps_at_sync_cycle_ = -1;
    }
}

void Bench::event_pps(const CaseEvent &event) {
    if (event.kind == "pps_stop") {
        pps_->stop();
    } else if (event.kind == "pps_resume") {
        pps_->resume(now_ + 100 * US + 1700);
    } else {
        // the next rise is counted at exactly the edge that stamps the next sync
        if (last_sync_cycle_ < 0) {
            fault("pps_at_sync needs a sync seen before it");
            return;
        }
        int64_t next_sync = last_sync_cycle_ + int64_t(config_.ping_period) * 3200;
        int64_t rise = dsp_edge_time(next_sync - PPS_PIN_STAGES - PPS_TIMER_STAGES) - 2000;
        if (rise <= now_ + PpsSource::WIDTH) {
            fault("pps_at_sync comes too late before the next sync");
            return;
        }
        pps_->move_next_rise(rise);
        pps_at_sync_cycle_ = next_sync;
        char text[96];
        std::snprintf(text, sizeof text, "PPS rise moved to %.3f us, counted with the sync at edge %lld",
                      double(rise) / US, (long long)next_sync);
        note(text);
    }
}

bool Bench::wait_reset_end(const std::string &domain, int64_t timeout) {
    if (hook_reset(domain) < 0) {
        fault("no reset hook in this build, so the first cycle after the " + domain + " reset is unknown");
        return false;
    }
    if (!run_until([&] { return hook_reset(domain) == 1; }, timeout, domain + " reset to assert", 1))
        return false;
    return run_until([&] { return hook_reset(domain) == 0; }, timeout, domain + " reset to end", 1);
}

// The datagram enters the line at once, so its first byte is on RXD at the first RXC rising
// edge after the reset has ended.
bool Bench::first_cycle_access(const std::string &domain) {
    if (!receive_->idle())
        note("receive line busy when the " + domain + " reset ended, so the access follows the frame on the line");
    int64_t ended = now_;
    uint32_t sequence = host_->new_sequence();
    host_->watch_first_frame(now_);
    const std::vector<ControlEntry> entries = {{REG_ID, 0}, {REG_FLASH_STATUS, 0}, {REG_PLL_B_LOSSES, 0}, {REG_TEMPERATURE, 0}};
    host_->send_control(2, entries, sequence);
    bool replied = run_until([&] { return host_->has_reply(sequence); }, 300 * US, "", 16, false);
    if (!replied) {
        if (timed_out_)
            return false;
        note("first-cycle datagram after the " + domain + " reset was refused, sending it again");
        host_->send_control(2, entries, sequence);
        if (!run_until([&] { return host_->has_reply(sequence); }, 300 * US, "the repeated first-cycle datagram", 16))
            return false;
    }
    const ControlReply &reply = host_->reply(sequence);
    if (replied) {
        char text[160];
        std::snprintf(text, sizeof text, "first-cycle datagram after the %s reset: first byte taken at the RXC edge %.2f ns after the reset ended",
                      domain.c_str(), double(receive_->frame_started_at() - ended) / NS);
        note(text);
    }
    if (reply.status != 0 || reply.entry_data.size() != 4 || reply.entry_data[0] != 0x4d424553) {
        fault("first-cycle datagram after the " + domain + " reset answered wrongly");
        return false;
    }
    for (size_t i = 1; i < entries.size(); ++i)
        if (reply.entry_status[i] != 0)
            fault("first-cycle read of register " + std::to_string(entries[i].address) + " after the " + domain +
                  " reset has status " + std::to_string(reply.entry_status[i]));
    if (domain == "dsp" && (reply.entry_data[1] != 0 || reply.entry_data[2] != 0))
        fault("FLASH_STATUS or PLL_B_LOSSES not at reset values in the first access after the clk_dsp reset");
    char text[200];
    std::snprintf(text, sizeof text, "first-cycle datagram after the %s reset %s, reply %.2f us after the reset ended",
                  domain.c_str(), replied ? "accepted" : "refused and then accepted", double(reply.time - ended) / US);
    note(text);
    if (domain == "eth_tx" || domain == "dsp") {
        if (!host_->watched_done())
            fault("no frame left the transmitter after the " + domain + " reset");
        else if (!host_->watched_good())
            fault("first frame after the " + domain + " reset is torn");
        else {
            std::snprintf(text, sizeof text, "first frame sent after the %s reset starts %.2f us after it ended and is whole",
                          domain.c_str(), double(host_->watched_start() - ended) / US);
            note(text);
        }
    }
    return true;
}

// SCENARIO

void Bench::power_up() {
    run_for(2 * US);
    top_->sim_pll_a_locked = 1;
    top_->sim_pll_b_locked = 1;
    run_for(1 * US);
    top_->reset_n = 1;
    pps_model_release();
    run_for(5 * US);
}

bool Bench::write_table(bool mirrored, int first_datagram, int last_datagram) {
    for (int datagram = first_datagram; datagram < last_datagram; ++datagram) {
        std::vector<ControlEntry> entries;
        for (int word = 64 * datagram; word < 64 * datagram + 64; ++word) {
            int sector = word / 128, beam = (word % 128) / 2;
            int source = mirrored ? 63 - beam : beam;
            uint32_t value = (word & 1) ? uint32_t(config_.rate[sector][source]) : uint32_t(config_.slope[sector][source]);
            entries.push_back({REG_TABLE + uint32_t(word), value});
        }
        if (!write_registers(entries, "steering table datagram " + std::to_string(datagram)))
            return false;
    }
    return true;
}

bool Bench::configure() {
    // ADDRESS RESOLUTION AND ECHO
    host_->send_arp_request();
    if (!run_until([&] { return host_->arp_answered; }, 100 * US, "the ARP reply"))
        return false;
    Bytes echo_data;
    for (int i = 0; i < 40; ++i)
        echo_data.push_back(uint8_t(i * 7 + 3));
    host_->send_echo_request(0x1234, 1, echo_data);
    if (!run_until([&] { return host_->echo_answered; }, 100 * US, "the echo reply"))
        return false;

    // IDENTIFICATION
    std::vector<uint32_t> values;
    if (!read_registers({REG_ID, REG_VERSION}, values, "identification"))
        return false;
    if (values[0] != 0x4d424553 || values[1] != 0x00010000)
        fault("ID or VERSION wrong");

    // UNMAPPED AND READ-ONLY ACCESS
    const ControlReply *reply = transact(2, {{0x7f, 0}}, "read of an unmapped address");
    if (reply && (reply->status != 0 || reply->entry_status[0] != 2 || reply->entry_data[0] != 0xdeadbeef))
        fault("unmapped read does not return 0xDEADBEEF with status 2");
    reply = transact(1, {{REG_ID, 0x12345678}}, "write to a read-only register");
    if (reply && (reply->status != 0 || reply->entry_status[0] != 2))
        fault("write to ID does not return status 2");

    // BEAM DESTINATION
    std::vector<ControlEntry> destination = {
        {REG_DEST_MAC_HIGH, uint32_t(host_->host_mac >> 32)},
        {REG_DEST_MAC_LOW, uint32_t(host_->host_mac)},
        {REG_DEST_IP, host_->host_ip},
        {REG_DEST_PORT, host_->beam_port},
    };
    if (!write_registers(destination, "beam destination"))
        return false;

    // A repeated datagram is answered from the stored reply
    size_t answered = host_->control_answered;
    host_->repeat_last_control();
    if (!run_until([&] { return host_->control_answered > answered; }, 300 * US, "the reply to a repeated datagram"))
        return false;

    // SPARE SET
    std::vector<ControlEntry> spare = {
        {REG_ALIGN_LATENCY, uint32_t(config_.align_latency)},
        {REG_PING_PERIOD, uint32_t(config_.ping_period)},
        {REG_WINDOW, uint32_t(config_.window)},
        {REG_TX_LEAD, uint32_t(config_.tx_lead)},
        {REG_BASE_LAG, uint32_t(config_.base_lag)},
    };
    for (int s = 0; s < 4; ++s) {
        spare.push_back({REG_TX_OFFSET + uint32_t(s), uint32_t(config_.tx_offset[s])});
        spare.push_back({REG_SHIFT + uint32_t(s), uint32_t(config_.shift[s])});
    }
    if (!write_registers(spare, "spare set"))
        return false;
    std::vector<uint32_t> addresses;
    for (const ControlEntry &entry : spare)
        addresses.push_back(entry.address);
    for (const ControlEntry &entry : destination)
        addresses.push_back(entry.address);
    if (!read_registers(addresses, values, "spare set read-back"))
        return false;
    for (size_t i = 0; i < addresses.size(); ++i) {
        uint32_t wanted = i < spare.size() ? spare[i].data : destination[i - spare.size()].data;
        if (values[i] != wanted) {
            char text[128];
            std::snprintf(text, sizeof text, "register 0x%04x reads 0x%x after writing 0x%x", addresses[i], values[i], wanted);
            fault(text);
        }
    }

    // STEERING TABLE
    if (!write_table(false, 0, 8))
        return false;
    std::vector<uint32_t> table_addresses;
    for (int word = 0; word < 512; word += 37)
        table_addresses.push_back(REG_TABLE + uint32_t(word));
    if (!read_registers(table_addresses, values, "steering table read-back"))
        return false;
    for (size_t i = 0; i < table_addresses.size(); ++i) {
        int word = int(table_addresses[i] - REG_TABLE);
        int sector = word / 128, beam = (word % 128) / 2;
        uint32_t wanted = (word & 1) ? uint32_t(config_.rate[sector][beam]) : uint32_t(config_.slope[sector][beam]);
        if (values[i] != wanted)
            fault("steering table word " + std::to_string(word) + " reads back wrong");
    }

    // LINKS
    bool locked = false;
    for (int poll = 0; poll < 40 && !locked && !timed_out_; ++poll) {
        if (!read_registers({REG_STATUS}, values, "STATUS"))
            return false;
        locked = (values[0] & 0xf) == 0xf;
        if (!locked)
            run_for(25 * US);
    }
    if (!locked) {
        fault("links not locked 1 ms after configuration, STATUS " + std::to_string(values[0]));
        return false;
    }
    return true;
}

bool Bench::enable_pings() {
    if (!write_registers({{REG_COMMIT, 0}}, "commit for ping 0"))
        return false;
    std::vector<uint32_t> values;
    if (!read_registers({REG_COMMIT}, values, "COMMIT"))
        return false;
    if (values[0] != 0x80000000u && values[0] != 0xc0000000u)
        fault("COMMIT reads " + std::to_string(values[0]) + " after the commit for ping 0");
    if (!write_registers({{REG_CONTROL, 1}}, "ping enable"))
        return false;
    enabled_at_ = now_;
    host_->restart_resend_counter();

    // COUNTERS AT THE PING ENABLE
    std::vector<uint32_t> counters;
    std::vector<uint8_t> status;
    std::vector<uint32_t> addresses;
    for (int board = 0; board < 4; ++board)
        addresses.push_back(REG_LINK_COUNTERS + 8 * board + 4);
    addresses.push_back(REG_TX_PACKETS);
    addresses.push_back(REG_TX_DROPPED);
    addresses.push_back(REG_TX_LOST);
    if (read_entries(addresses, counters, status, "counters at the ping enable")) {
        bool mapped = true;
        for (int i = 0; i < 6; ++i)
            mapped &= status[i] == 0;
        if (!mapped)
            fault("restart or transmit counters at the ping enable read with a bad status");
        else {
            for (int board = 0; board < 4; ++board)
                link_restarts_before_[board] = counters[board];
            restarts_known_ = true;
            tx_packets_before_ = counters[4];
            tx_dropped_before_ = counters[5];
            tx_counters_known_ = true;
        }
        tx_lost_known_ = status[6] == 0;
        tx_lost_before_ = counters[6];
    }
    return true;
}

void Bench::poll_status() {
    std::vector<uint32_t> values;
    if (!read_registers({REG_STATUS, REG_PING_NUMBER}, values, "status poll"))
        return;
    ++polls_;
    int ping = boards_[0]->run_ping();
    if (ping >= 0 && std::abs(int64_t(values[1]) - ping) > 1)
        fault("PING_NUMBER " + std::to_string(values[1]) + " while the front end is in run ping " + std::to_string(ping));
}

void Bench::service_events() {
    const FrontEnd &board = *boards_[0];
    for (size_t i = 0; i < config_.events.size(); ++i) {
        if (event_done_[i])
            continue;
        // events run in file order, each once
        const CaseEvent &event = config_.events[i];
        bool due = board.sync_seen() && (board.run_ping() > event.ping ||
                                         (board.run_ping() == event.ping && board.index() >= event.index));
        if (!due)
            return;
        event_done_[i] = true;
        char text[160];
        std::snprintf(text, sizeof text, "event line %d at run ping %d index %lld: %s", event.line, board.run_ping(),
                      (long long)board.index(), event.kind.c_str());
        note(std::string(text) + (event.words.empty() ? "" : " " + event.words[0]));
        if (event.kind == "reset") {
            const std::string &domain = event.words[0];
            if (domain == "dsp")
                event_reset_dsp(event.words.size() > 1 ? std::atoi(event.words[1].c_str()) : 0);
            else if (domain == "eth_rx")
                event_reset_eth_rx();
            else if (domain == "eth_tx")
                event_reset_eth_tx();
            else
                event_reset_link(domain[4] - '0');
        } else if (event.kind == "restart_stop") {
            event_restart_stop(event);
        } else if (event.kind == "pll_b_loss") {
            event_pll_b_loss(event);
        } else if (event.kind == "table_load_during_sync") {
            event_table_load(event);
        } else if (event.kind == "repeated_commit") {
            event_repeated_commit(event);
        } else if (event.kind == "table_half_load") {
            event_table_half_load(event);
        } else if (event.kind == "stale_commit") {
            event_stale_commit(event);
        } else if (event.kind == "settings") {
            event_settings(event);
        } else if (event.kind == "overflow") {
            event_overflow(event);
        } else if (event.kind == "resend") {
            event_resend(event);
        } else if (event.kind == "resend_repeat") {
            event_resend_repeat();
        } else if (event.kind == "resend_late_repeat") {
            event_resend_late_repeat(event);
        } else if (event.kind == "two_hosts") {
            event_two_hosts();
        } else if (event.kind == "host_table_eviction") {
            event_host_table_eviction();
        } else if (event.kind == "window_limit") {
            event_window_limit(event);
        } else if (event.kind.compare(0, 4, "pps_") == 0) {
            event_pps(event);
        } else if (event.kind == "flash_program") {
            event_flash_program(event);
        } else if (event.kind == "flash_golden") {
            event_flash_golden(event);
        } else if (event.kind == "flash_program_start") {
            event_flash_program_start(event);
        } else if (event.kind == "flash_recover") {
            event_flash_recover(event);
        } else if (event.kind == "health") {
            check_health("at the health event");
        } else if (event.kind == "backpressure") {
            // the transmit clocks stop between frames, so the PHY never sees a frame paused
            run_until([&] { return !host_->transmit_active(); }, 100 * US, "an idle transmit line", 1);
            tx_clock_->stall(std::atoll(event.words[0].c_str()));
        }
    }
}

// A long datagram that rewrites the beam destination with its own values is on the line when a
// reset asserts. It touches nothing in the spare set, so it cannot flag a ping.
std::vector<ControlEntry> Bench::destination_rewrite() const {
    std::vector<ControlEntry> entries;
    for (int i = 0; i < 64; ++i) {
        switch (i & 3) {
        case 0: entries.push_back({REG_DEST_MAC_HIGH, uint32_t(host_->host_mac >> 32)}); break;
        case 1: entries.push_back({REG_DEST_MAC_LOW, uint32_t(host_->host_mac)}); break;
        case 2: entries.push_back({REG_DEST_IP, host_->host_ip}); break;
        default: entries.push_back({REG_DEST_PORT, host_->beam_port}); break;
        }
    }
    return entries;
}

// A reset of CLOCKS clk_dsp clocks is short enough for the front ends to keep their lock and
// count through the stop of the sample clock. The default 5 us reset makes them relock.
void Bench::event_reset_dsp(int clocks) {
    host_->allow_losses_until(NEVER);
    host_->send_control(1, destination_rewrite(), host_->new_sequence());
    run_for(2 * US);
    set_flash_cut(true);
    top_->reset_n = 0;
    for (auto &board : boards_) {
        board->restart_run(clocks > 0);
        if (clocks > 0)
            board->hold_lock_until(now_ + int64_t(clocks + 240) * 31250 / 3);
    }
    host_->new_epoch();
    restarts_known_ = false;
    tx_counters_known_ = false;
    tx_lost_known_ = false;
    pll_b_drops_ = 0;
    golden_refusals_ = 0;
    run_for(clocks > 0 ? int64_t(clocks) * 31250 / 3 : 5 * US);
    top_->reset_n = 1;
    pps_model_release();
    if (!run_until([&] { return hook_reset("dsp") == 0 && hook_reset("eth_rx") == 0; }, 10 * US, "the clk_dsp reset to end", 1))
        return;
    set_flash_cut(false);
    first_cycle_access("dsp");
    if (configure())
        enable_pings();
    host_->end_losses_at(now_);
}

void Bench::event_reset_link(int board) {
    if (!write_registers({{REG_CONTROL, 1u | (1u << (4 + board))}}, "link restart"))
        return;
    run_until([&] { return hook_reset("link" + std::to_string(board)) == 0; }, 100 * US, "the link reset to end", 1);
    note("link " + std::to_string(board) + " out of reset, its front end sending in the first link clock");
    std::vector<uint32_t> values;
    bool locked = false;
    for (int poll = 0; poll < 40 && !locked && !timed_out_; ++poll) {
        if (!read_registers({REG_STATUS}, values, "STATUS after the link restart"))
            return;
        locked = (values[0] >> board) & 1;
        if (!locked)
            run_for(25 * US);
    }
    if (!locked)
        fault("link " + std::to_string(board) + " did not relock within 1 ms of its restart");
}

// The host restarts one board, and its forwarded clock stops DELAY clocks after the link reset
// asserts, so the stop falls while the link waits for lock. The link must relock within 1 ms
// of the clock's return.
void Bench::event_restart_stop(const CaseEvent &event) {
    int board = std::atoi(event.words[0].c_str());
    int64_t delay = std::atoll(event.words[1].c_str()), length = std::atoll(event.words[2].c_str());
    std::string domain = "link" + std::to_string(board);
    if (hook_reset(domain) < 0) {
        fault("no reset hook in this build, so the stop cannot be placed after the restart");
        return;
    }
    uint32_t sequence = host_->new_sequence();
    host_->send_control(1, {{REG_CONTROL, 1u | (1u << (4 + board))}}, sequence);
    if (!run_until([&] { return hook_reset(domain) == 1; }, 300 * US, "the link restart to assert", 1))
        return;
    int64_t start = now_ + delay * 31250 / 3;
    int64_t end = start + length * 31250 / 3;
    boards_[board]->add_clock_gap(start, end);
    char text[160];
    std::snprintf(text, sizeof text, "link %d restarted, its forwarded clock stopped from %.3f us to %.3f us", board,
                  double(start) / US, double(end) / US);
    note(text);
    if (!run_until([&] { return host_->has_reply(sequence); }, 300 * US, "the reply to the link restart", 16))
        return;
    const ControlReply &reply = host_->reply(sequence);
    if (reply.status != 0 || reply.entry_status.empty() || reply.entry_status[0] != 0)
        fault("link restart write refused");

    run_until([&] { return now_ >= end; }, end - now_ + US, "the forwarded clock's return");
    std::vector<uint32_t> values;
    bool locked = false;
    for (int poll = 0; poll < 40 && !locked && !timed_out_; ++poll) {
        run_for(25 * US);
        if (!read_registers({REG_STATUS}, values, "STATUS after the clock's return"))
            return;
        locked = (values[0] >> board) & 1;
    }
    if (!locked)
        fault("link " + std::to_string(board) + " did not relock within 1 ms of its clock's return");
    else
        note("link " + std::to_string(board) + " locked again after its clock's return");
}

void Bench::event_reset_eth_rx() {
    std::vector<ControlEntry> entries = destination_rewrite();
    host_->allow_losses_until(NEVER);
    uint32_t sequence = host_->new_sequence();
    host_->send_control(1, entries, sequence);
    run_for(1500 * NS);
    receive_->stop(now_);
    run_for(4 * US);
    if (hook_reset("eth_rx") == 0)
        fault("RXC stopped for 4 us but the receive domain is not in reset");
    receive_->resume(now_);
    if (run_until([&] { return hook_reset("eth_rx") == 0; }, 20 * US, "the receive reset to end", 1))
        first_cycle_access("eth_rx");

    // the torn datagram is sent again with its own sequence number
    if (!host_->has_reply(sequence)) {
        host_->send_control(1, entries, sequence);
        if (run_until([&] { return host_->has_reply(sequence); }, 300 * US, "the reply to the repeated torn datagram", 16))
            note("datagram cut by the receive reset got no reply and was answered when sent again");
    } else {
        note("datagram on the line at the receive reset was answered");
    }
    host_->end_losses_at(now_);
}

void Bench::event_reset_eth_tx() {
    host_->allow_losses_until(NEVER);
    run_until([&] { return host_->transmit_active(); }, 200 * US, "a frame on the transmit line", 1);
    top_->sim_pll_b_locked = 0;
    ++pll_b_drops_;
    run_for(2 * US);
    if (hook_reset("eth_tx") == 0)
        fault("PLL B unlocked but the transmit domain is not in reset");
    top_->sim_pll_b_locked = 1;
    if (run_until([&] { return hook_reset("eth_tx") == 0; }, 20 * US, "the transmit reset to end", 1))
        first_cycle_access("eth_tx");
    host_->end_losses_at(now_ + 50 * US);
}

// PLL B unlocks for the event's time while a beam packet is on TXD and a register datagram on
// RXD. Only the transmit domain may go into reset, and the datagram must be answered, from its
// stored reply when the first reply was lost.
void Bench::event_pll_b_loss(const CaseEvent &event) {
    int64_t length = std::atoll(event.words[0].c_str()) * NS;
    std::vector<ControlEntry> entries = destination_rewrite();
    host_->allow_losses_until(NEVER);
    run_until([&] { return host_->transmit_active(); }, 200 * US, "a frame on the transmit line", 1);
    uint32_t sequence = host_->new_sequence();
    host_->send_control(1, entries, sequence);

    // LOCK LOST
    int64_t end = now_ + length;
    bool transmit_reset = false, other_reset = false;
    top_->sim_pll_b_locked = 0;
    ++pll_b_drops_;
    run_until([&] {
        transmit_reset |= hook_reset("eth_tx") == 1;
        other_reset |= hook_reset("dsp") == 1 || hook_reset("eth_rx") == 1;
        return now_ >= end;
    }, length + US, "the end of the PLL B loss", 1);
    top_->sim_pll_b_locked = 1;
    if (!transmit_reset)
        fault("PLL B unlocked but the transmit domain is not in reset");
    if (other_reset)
        fault("a PLL B loss reset the clk_dsp or receive domain");
    int64_t released = -1;
    if (run_until([&] { return hook_reset("eth_tx") == 0; }, 20 * US, "the transmit reset to end", 1)) {
        released = now_;
        first_cycle_access("eth_tx");
    }

    // DATAGRAM ON THE LINE
    if (!run_until([&] { return host_->has_reply(sequence); }, 300 * US, "", 16, false) && !timed_out_) {
        note("datagram on the line at the PLL B loss got no reply, sent again with its sequence number");
        host_->send_control(1, entries, sequence);
        run_until([&] { return host_->has_reply(sequence); }, 300 * US, "the reply to the repeated datagram", 16);
    }
    if (host_->has_reply(sequence)) {
        const ControlReply &reply = host_->reply(sequence);
        bool good = reply.status == 0 && reply.entry_status.size() == entries.size();
        for (size_t i = 0; good && i < entries.size(); ++i)
            good = reply.entry_status[i] == 0;
        if (!good)
            fault("datagram on the line at the PLL B loss answered with status " + std::to_string(reply.status));
    }
    char text[200];
    std::snprintf(text, sizeof text, "PLL B unlocked for %.3f us with a frame on TXD, transmit reset ended %.3f us after the lock returned",
                  double(length) / US, double(released - end) / US);
    note(text);

    // A gap is seen only when the next packet arrives, up to a range group after the reset
    host_->end_losses_at(now_ + 50 * US);
    host_->allow_drops_until(now_ + 400 * US);
}

void Bench::event_table_load(const CaseEvent &event) {
    int split = -1;
    for (int datagram = 0; datagram < 8; ++datagram) {
        if (split < 0 && boards_[0]->run_ping() > event.ping)
            split = datagram;
        if (!write_table(true, datagram, datagram + 1))
            return;
    }
    if (split <= 0) {
        fault("table load: sync " + std::to_string(event.ping + 1) + (split < 0 ? " did not fall within the load" : " came before the first datagram"));
        return;
    }
    note("table load: sync " + std::to_string(event.ping + 1) + " fell before datagram " + std::to_string(split) + " of 8");
    const ControlReply *reply = transact(1, {{REG_COMMIT, uint32_t(event.ping + 1)}}, "commit for the running ping");
    if (reply && (reply->status != 0 || reply->entry_status[0] == 0))
        fault("commit for ping " + std::to_string(event.ping + 1) + " after its sync was not refused");
    if (write_registers({{REG_COMMIT, uint32_t(event.ping + 2)}}, "commit for the next ping"))
        mirrored_committed_ = true;
}

// COMMIT reads bit 31 committed and not yet taken, bit 30 spare written since the last swap
bool Bench::check_commit_state(uint32_t wanted, const std::string &when) {
    std::vector<uint32_t> values;
    if (!read_registers({REG_COMMIT}, values, "COMMIT " + when))
        return false;
    if ((values[0] >> 30) != wanted) {
        char text[160];
        std::snprintf(text, sizeof text, "COMMIT reads 0x%08x %s, expected bits 31:30 = %u%u", values[0], when.c_str(),
                      wanted >> 1, wanted & 1);
        fault(text);
        return false;
    }
    return true;
}

// The mirrored table is committed for the next ping close before its sync, and the PHY loses the
// reply. The host sends the datagram again after its 300 us time-out, which falls after the sync,
// so an execution of the repeat would be refused and its reply would differ from the lost one.
void Bench::event_repeated_commit(const CaseEvent &event) {
    const FrontEnd &board = *boards_[0];
    uint32_t ping = uint32_t(event.ping + 1);
    if (!write_table(true, 0, 8))
        return;
    int64_t send_at = config_.ping_samples() - 180;
    run_until([&] { return board.run_ping() != event.ping || board.index() >= send_at; }, 20 * MS, "the commit point", 16);
    if (board.run_ping() != event.ping) {
        fault("repeated commit: the table load ran past sync " + std::to_string(ping));
        return;
    }

    std::vector<ControlEntry> entries = {{REG_COMMIT, ping}};
    uint32_t sequence = host_->new_sequence();
    host_->drop_reply(sequence);
    host_->send_control(1, entries, sequence);
    run_for(300 * US);
    const Bytes *lost = host_->dropped_reply(sequence);
    if (!lost) {
        fault("repeated commit: the commit for ping " + std::to_string(ping) + " got no reply to lose");
        return;
    }
    if (board.run_ping() != event.ping + 1) {
        fault("repeated commit: sync " + std::to_string(ping) + " did not fall between the commit and its repeat");
        return;
    }

    host_->send_control(1, entries, sequence);
    if (!run_until([&] { return host_->has_reply(sequence); }, 300 * US, "the reply to the repeated commit", 16))
        return;
    const ControlReply &reply = host_->reply(sequence);
    if (reply.payload != *lost)
        fault("repeated commit for ping " + std::to_string(ping) + " was executed again, its reply differs from the lost one");
    else if (reply.status != 0 || reply.entry_status[0] != 0)
        fault("commit for ping " + std::to_string(ping) + " sent before its sync was refused");
    else {
        char text[160];
        std::snprintf(text, sizeof text, "repeated commit for ping %u answered with the stored reply, %lld samples after its sync",
                      ping, (long long)board.index());
        note(text);
    }
    check_commit_state(0, "after the repeated commit");
    commit_known_ = true;
    commit_sequence_ = sequence;
    commit_entries_ = entries;
    mirrored_committed_ = true;
}

// Half of the table that is not in use is written before the next sync, and no commit follows
void Bench::event_table_half_load(const CaseEvent &event) {
    if (!write_table(!mirrored_committed_, 0, 4))
        return;
    if (boards_[0]->run_ping() != event.ping) {
        fault("half table load: sync " + std::to_string(event.ping + 1) + " came before its fourth datagram");
        return;
    }
    note("half table load: four of eight datagrams written before sync " + std::to_string(event.ping + 1) + ", no commit");
    check_commit_state(1, "after the half table load");
}

// A late copy of the last repeated commit arrives after other datagrams. It is executed, and the
// commit is refused because its ping has started.
void Bench::event_stale_commit(const CaseEvent &event) {
    if (!commit_known_) {
        fault("stale commit: no earlier repeated commit to send again");
        return;
    }
    host_->forget_reply(commit_sequence_);
    host_->send_control(1, commit_entries_, commit_sequence_);
    if (!run_until([&] { return host_->has_reply(commit_sequence_); }, 300 * US, "the reply to the late commit", 16))
        return;
    const ControlReply &reply = host_->reply(commit_sequence_);
    std::string what = "late copy of the commit for ping " + std::to_string(commit_entries_[0].data) + " in ping " +
                       std::to_string(event.ping);
    if (reply.status == 0)
        fault(what + " was executed again, entry status " +
              std::to_string(reply.entry_status.empty() ? -1 : reply.entry_status[0]));
    else if (reply.status != 6 || reply.payload.size() != 9)
        fault(what + ": datagram status " + std::to_string(reply.status) + " in " +
              std::to_string(reply.payload.size()) + " bytes, expected the 9-byte repeat notice (status 6)");
    else
        note(what + " not executed, datagram status 6");
    check_commit_state(1, "after the late commit");
}

// Committed settings written in mid-ping and committed for two pings on
void Bench::event_settings(const CaseEvent &event) {
    uint32_t sector = uint32_t(std::atoi(event.words[0].c_str()));
    std::vector<ControlEntry> entries = {
        {REG_TX_OFFSET + sector, uint32_t(std::atoll(event.words[1].c_str()))},
        {REG_BASE_LAG, uint32_t(std::atoi(event.words[2].c_str()))},
        {REG_SHIFT + sector, uint32_t(std::atoi(event.words[3].c_str()))},
    };
    if (!write_registers(entries, "settings in mid-ping"))
        return;
    std::vector<uint32_t> addresses, values;
    for (const ControlEntry &entry : entries)
        addresses.push_back(entry.address);
    if (read_registers(addresses, values, "settings read-back"))
        for (size_t i = 0; i < entries.size(); ++i)
            if (values[i] != entries[i].data) {
                char text[128];
                std::snprintf(text, sizeof text, "register 0x%04x reads %u after writing %u", addresses[i], values[i], entries[i].data);
                fault(text);
            }
    uint32_t ping = uint32_t(event.ping + 2);
    if (!write_registers({{REG_COMMIT, ping}}, "commit of the settings for ping " + std::to_string(ping)))
        return;
    if (boards_[0]->run_ping() != event.ping)
        fault("settings: sync " + std::to_string(event.ping + 1) + " came before the commit");
    else
        note("settings of sector " + event.words[0] + " written in ping " + std::to_string(event.ping) + " and committed for ping " +
             std::to_string(ping));
}

// The transmit clocks stop between frames for longer than the beam FIFO can cover. No status poll
// runs meanwhile, because its reply could not leave.
void Bench::event_overflow(const CaseEvent &event) {
    int64_t cycles = std::atoll(event.words[0].c_str());
    run_until([&] { return !host_->transmit_active(); }, 100 * US, "an idle transmit line", 1);
    int64_t held = cycles * 8 * NS;
    host_->allow_drops_until(now_ + held + 400 * US);
    tx_clock_->stall(cycles);
    run_for(held + 10 * US);
    ++overflow_events_;
}

// RESENDS
// A resend datagram is sent at its event and its entry results are checked against the case at
// once. Resent packets and end answers are matched with the accepted entries at the end of the run.

void Bench::event_resend(const CaseEvent &event) {
    ResendDatagram datagram;
    datagram.index = int(resend_datagrams_.size());
    datagram.epoch = host_->epoch;
    datagram.entries = event.entries;
    datagram.sent_at = now_;
    for (const ResendEntry &entry : event.entries)
        datagram.request.push_back({entry.ping, uint32_t(entry.sector) << 30 | uint32_t(entry.first) << 16 | uint32_t(entry.count)});
    std::string what = "resend datagram " + std::to_string(datagram.index);
    const ControlReply *reply = transact(3, datagram.request, what);
    if (!reply)
        return;
    datagram.sequence = uint32_t(reply->payload[4]) << 24 | uint32_t(reply->payload[5]) << 16 |
                        uint32_t(reply->payload[6]) << 8 | reply->payload[7];
    datagram.reply = reply->payload;
    datagram.datagrams_before = host_->control_sent;
    resend_datagrams_.push_back(datagram);
    if (reply->status != 0) {
        fault(what + ": datagram status " + std::to_string(reply->status));
        return;
    }

    char text[200];
    std::string statuses;
    for (size_t i = 0; i < event.entries.size(); ++i) {
        const ResendEntry &entry = event.entries[i];
        const EntryExpectation &expected = *config_.entry_expectation(datagram.index, int(i));
        int status = reply->entry_status[i];
        uint32_t word = reply->entry_data[i];
        int state = int(word >> 30), mark = int(word & 0x7fff);
        int end = entry.first + entry.count;
        statuses += (i ? " " : "") + std::to_string(status) + "/" + std::to_string(state) + "/" + std::to_string(mark);
        std::snprintf(text, sizeof text, "%s entry %zu (ping %u sector %d ranges %d to %d): status %d, slot word 0x%08x",
                      what.c_str(), i, entry.ping, entry.sector, entry.first, end - 1, status, word);

        // the interface's own rules, whatever the case expects
        bool consistent = (word >> 15 & 0x7fff) == 0 && state != 3;
        if (status == 4 || status == 5)
            consistent &= word == 0;
        else if (status == 6)
            consistent &= state == 1 && end > mark;
        else if (status == 8)
            consistent &= end > 16384 ? (state != 0 || word == 0) : state == 2 && end > mark;
        else if (status == 0 || status == 7)
            consistent &= state != 0 && end <= mark;
        else
            consistent = false;
        if (!consistent)
            fault(std::string(text) + " breaks the entry result rules");
        if (status != expected.status || state != expected.state || mark < expected.mark_low || mark > expected.mark_high) {
            std::snprintf(text + std::strlen(text), sizeof text - std::strlen(text), ", expected status %d, state %d, mark %d to %d",
                          expected.status, expected.state, expected.mark_low, expected.mark_high);
            fault(text);
        }
        if (status != 0) {
            if (expected.outcome != ResendOutcome::none)
                fault(what + " entry " + std::to_string(i) + " is refused but the case expects an end answer");
            continue;
        }
        AcceptedEntry accepted;
        accepted.datagram = datagram.index;
        accepted.entry = int(i);
        accepted.epoch = datagram.epoch;
        accepted.sequence = datagram.sequence;
        accepted.request = entry;
        accepted.state = state;
        accepted.outcome = expected.outcome;
        accepted_.push_back(accepted);
    }
    std::snprintf(text, sizeof text, "%s (sequence %u) at run ping %d index %lld: status/state/mark %s", what.c_str(),
                  datagram.sequence, boards_[0]->run_ping(), (long long)boards_[0]->index(), statuses.c_str());
    note(text);
}

// The last resend datagram again with its sequence number, after its reply has arrived and before
// any other datagram. It must be answered with the stored reply and not executed again.
void Bench::event_resend_repeat() {
    if (resend_datagrams_.empty()) {
        fault("resend repeat: no earlier resend datagram to send again");
        return;
    }
    const ResendDatagram &datagram = resend_datagrams_.back();
    if (host_->control_sent != datagram.datagrams_before || datagram.epoch != host_->epoch) {
        fault("resend repeat: another datagram came after resend datagram " + std::to_string(datagram.index) +
              ", so its reply is no longer the stored one");
        return;
    }
    host_->forget_reply(datagram.sequence);
    host_->send_control(3, datagram.request, datagram.sequence);
    if (!run_until([&] { return host_->has_reply(datagram.sequence); }, 300 * US, "the reply to the repeated resend datagram", 16))
        return;
    if (host_->reply(datagram.sequence).payload != datagram.reply)
        fault("repeated resend datagram " + std::to_string(datagram.index) + " answered differently from the first time");
    else
        note("repeated resend datagram " + std::to_string(datagram.index) + " answered with the stored reply");
}

// REPEATED SEQUENCE NUMBERS
// Each datagram below is sent once and must be answered within 300 us. The periodic status poll
// does not run inside an event, so no datagram of host 0 comes between them.

const ControlReply *Bench::send_once(int host, uint8_t opcode, const std::vector<ControlEntry> &entries, uint32_t sequence,
                                     const std::string &what) {
    host_->forget_reply(sequence);
    host_->send_control(opcode, entries, sequence, host);
    if (!run_until([&] { return host_->has_reply(sequence); }, 300 * US, "the reply to " + what, 16))
        return nullptr;
    return &host_->reply(sequence);
}

bool Bench::expect_repeat_notice(const ControlReply *reply, const std::string &what) {
    if (!reply)
        return false;
    if (reply->status == 0) {
        fault(what + " was executed again");
        return false;
    }
    if (reply->status != 6 || reply->payload.size() != 9) {
        fault(what + ": datagram status " + std::to_string(reply->status) + " in " + std::to_string(reply->payload.size()) +
              " bytes, expected the 9-byte repeat notice (status 6)");
        return false;
    }
    note(what + " not executed, datagram status 6");
    return true;
}

bool Bench::expect_executed(const ControlReply *reply, const std::string &what) {
    if (!reply)
        return false;
    if (reply->status != 0) {
        fault(what + ": datagram status " + std::to_string(reply->status) + ", expected it executed");
        return false;
    }
    for (size_t i = 0; i < reply->entry_status.size(); ++i)
        if (reply->entry_status[i] != 0) {
            fault(what + ": entry " + std::to_string(i) + " has status " + std::to_string(reply->entry_status[i]));
            return false;
        }
    return true;
}

// The last resend datagram, which must be the last datagram sent, so that its host's next
// sequence number is exactly N + 1
const Bench::ResendDatagram *Bench::last_resend_unfollowed(const std::string &what) {
    if (resend_datagrams_.empty()) {
        fault(what + ": no earlier resend datagram");
        return nullptr;
    }
    const ResendDatagram &datagram = resend_datagrams_.back();
    if (host_->control_sent != datagram.datagrams_before || datagram.epoch != host_->epoch) {
        fault(what + ": another datagram came after resend datagram " + std::to_string(datagram.index));
        return nullptr;
    }
    return &datagram;
}

// Resend N, then N + 1 (a read of ID, or a status poll), then N again, which is a repeat whose reply
// is no longer stored. After a read, N + 1 again must get the stored reply.
void Bench::event_resend_late_repeat(const CaseEvent &event) {
    const ResendDatagram *datagram = last_resend_unfollowed("late resend repeat");
    if (!datagram)
        return;
    uint32_t resend_sequence = datagram->sequence;
    std::vector<ControlEntry> request = datagram->request;
    bool poll = event.words[0] == "poll";
    std::vector<ControlEntry> entries = poll ? std::vector<ControlEntry>{{REG_STATUS, 0}, {REG_PING_NUMBER, 0}}
                                             : std::vector<ControlEntry>{{REG_ID, 0}};
    uint32_t next = host_->new_sequence();
    if (next != resend_sequence + 1) {
        fault("late resend repeat: the next sequence number is " + std::to_string(next) + ", not N + 1");
        return;
    }
    std::string what = poll ? "status poll N + 1" : "read of ID N + 1";
    const ControlReply *reply = send_once(0, 2, entries, next, what);
    if (!expect_executed(reply, what))
        return;
    Bytes stored = reply->payload;

    if (!expect_repeat_notice(send_once(0, 3, request, resend_sequence, "resend N again"), "resend datagram N sent after N + 1"))
        return;

    if (!poll) {
        reply = send_once(0, 2, entries, next, what + " again");
        if (reply && reply->payload != stored)
            fault(what + " again is not its stored reply byte for byte");
        else if (reply)
            note(what + " again answered with the stored reply");
    }
}

// Host 0's resend N, host 1's status poll M, host 0's N again (status 6, because the stored reply
// is host 1's), host 1's M again (its stored reply), host 0's N + 1 (executed)
void Bench::event_two_hosts() {
    const ResendDatagram *datagram = last_resend_unfollowed("two hosts");
    if (!datagram)
        return;
    uint32_t resend_sequence = datagram->sequence;
    std::vector<ControlEntry> request = datagram->request;
    std::vector<ControlEntry> poll = {{REG_STATUS, 0}, {REG_PING_NUMBER, 0}};

    uint32_t other = host_->new_sequence(1);
    const ControlReply *reply = send_once(1, 2, poll, other, "host 1's status poll M");
    if (!expect_executed(reply, "host 1's status poll M"))
        return;
    Bytes stored = reply->payload;

    if (!expect_repeat_notice(send_once(0, 3, request, resend_sequence, "host 0's resend N again"),
                              "host 0's resend N after host 1's M"))
        return;

    reply = send_once(1, 2, poll, other, "host 1's status poll M again");
    if (!reply)
        return;
    if (reply->payload != stored)
        fault("host 1's status poll M again is not its stored reply byte for byte");
    else
        note("host 1's status poll M again answered with the stored reply");

    uint32_t next = host_->new_sequence();
    if (next != resend_sequence + 1)
        fault("two hosts: host 0's next sequence number is " + std::to_string(next) + ", not N + 1");
    if (expect_executed(send_once(0, 2, {{REG_ID, 0}}, next, "host 0's read of ID N + 1"), "host 0's read of ID N + 1"))
        note("host 0's read of ID N + 1 executed");
}

// Host 0's read N, then one datagram from each of hosts 1 to 4, which fill the table and push host 0
// out of it. N again is then executed. Afterwards N - 1,023 is a repeat and N - 1,024 is executed.
void Bench::event_host_table_eviction() {
    std::vector<ControlEntry> read = {{REG_ID, 0}};
    uint32_t first = host_->new_sequence();
    if (!expect_executed(send_once(0, 2, read, first, "host 0's read N"), "host 0's read N"))
        return;
    for (int host = 1; host < Host::HOSTS; ++host) {
        std::string what = "host " + std::to_string(host) + "'s read";
        if (!expect_executed(send_once(host, 2, read, host_->new_sequence(host), what), what))
            return;
    }
    const ControlReply *reply = send_once(0, 2, read, first, "host 0's read N again");
    if (!expect_executed(reply, "host 0's read N after four other hosts"))
        return;
    note("host 0's read N executed again after four other hosts");

    uint32_t near = first - 1023, far = first - 1024;
    if (!expect_repeat_notice(send_once(0, 2, read, near, "host 0's read N - 1023"), "host 0's read N - 1023"))
        return;
    reply = send_once(0, 2, read, far, "host 0's read N - 1024");
    if (!expect_executed(reply, "host 0's read N - 1024"))
        return;
    Bytes stored = reply->payload;
    note("host 0's read N - 1024 executed");
    reply = send_once(0, 2, read, far, "host 0's read N - 1024 again");
    if (reply && reply->payload != stored)
        fault("host 0's read N - 1024 again is not its stored reply byte for byte");
}

// WINDOW takes 1 to 16,384. The case's own window is written last among the accepted values and
// committed, so a refused value that took effect would change the pings that follow.
void Bench::event_window_limit(const CaseEvent &event) {
    struct Step {
        uint32_t value;
        int status;
        uint32_t read_back;
    };
    uint32_t window = uint32_t(config_.window);
    const Step steps[] = {{16384, 0, 16384}, {16385, 4, 16384}, {window, 0, window}, {65535, 4, window}};
    for (const Step &step : steps) {
        std::string what = "WINDOW = " + std::to_string(step.value);
        const ControlReply *reply = transact(1, {{REG_WINDOW, step.value}}, what);
        if (!reply)
            return;
        if (reply->status != 0 || reply->entry_status[0] != step.status) {
            fault(what + ": datagram status " + std::to_string(reply->status) + ", entry status " +
                  std::to_string(reply->status ? -1 : reply->entry_status[0]) + ", expected " + std::to_string(step.status));
            continue;
        }
        std::vector<uint32_t> values;
        if (!read_registers({REG_WINDOW}, values, "WINDOW read-back"))
            return;
        if (values[0] != step.read_back)
            fault(what + ": WINDOW reads " + std::to_string(values[0]) + ", expected " + std::to_string(step.read_back));
    }
    uint32_t ping = uint32_t(event.ping + 2);
    if (!write_registers({{REG_COMMIT, ping}}, "commit after the WINDOW writes"))
        return;
    if (boards_[0]->run_ping() != event.ping)
        fault("window limit: sync " + std::to_string(event.ping + 1) + " came before the commit");
    else
        note("WINDOW writes checked in ping " + std::to_string(event.ping) + " and committed for ping " + std::to_string(ping));
}

bool Bench::resends_settled() const {
    uint64_t wanted = 0;
    for (const AcceptedEntry &entry : accepted_)
        if (entry.epoch == host_->epoch && (entry.outcome == ResendOutcome::done ||
                                            entry.outcome == ResendOutcome::stopped || entry.outcome == ResendOutcome::any))
            ++wanted;
    return host_->end_answers >= wanted;
}

// Every epoch's resent packets and end answers against the accepted entries
void Bench::check_resends() {
    bool tx_reset = false;
    for (const CaseEvent &event : config_.events)
        tx_reset |= (event.kind == "reset" && event.words[0] == "eth_tx") || event.kind == "pll_b_loss";
    ResendCheck check{*host_, config_.window, tx_reset, [&](const std::string &text) { fault(text); },
                      [&](const std::string &text) { note(text); }};
    check.run(accepted_);
    resend_records_missing_ = check.records_missing;
}

bool Bench::run_complete() const {
    if (!resends_settled())
        return false;
    for (bool done : event_done_)
        if (!done)
            return false;
    int last = config_.pings - 1;
    for (int sector = 0; sector < 4; ++sector)
        if (host_->flags_of_last_packet(last, sector) < 0)
            return false;
    return true;
}

// FINAL CHECKS

static std::string range_text(const CounterExpectation *expectation) {
    if (expectation->low == expectation->high)
        return std::to_string(expectation->low);
    return std::to_string(expectation->low) + " to " + std::to_string(expectation->high);
}

void Bench::final_checks() {
    // PPS stamps: every beam packet's stamp was compared with the model as it arrived
    if (host_->stamps) {
        char text[128];
        std::snprintf(text, sizeof text, "PPS stamps: %llu packet headers equal to the model, %u PPS rises driven",
                      (unsigned long long)host_->stamps_checked, unsigned(pps_->rises.size()));
        note(text);
    }
    if (host_->pps_driven && host_->stamps_checked == 0)
        fault("PPS driven but no packet header's stamp was checked");

    std::vector<uint32_t> addresses = {REG_STATUS, REG_TX_PACKETS, REG_TX_DROPPED, REG_TX_LOST, REG_RX_DATAGRAMS,
                                       REG_RX_FCS_ERRORS, REG_RX_DROPPED};
    for (int board = 0; board < 4; ++board)
        for (int counter = 0; counter < 6; ++counter)
            addresses.push_back(REG_LINK_COUNTERS + 8 * board + counter);
    for (int sector = 0; sector < 4; ++sector) {
        addresses.push_back(REG_DDC_SATURATIONS + sector);
        addresses.push_back(REG_LAG_CLAMPS + sector);
        addresses.push_back(REG_REQUANT_SATURATIONS + sector);
    }
    uint64_t answered = host_->control_answered;
    std::vector<uint32_t> values;
    std::vector<uint8_t> status_of;
    if (!read_entries(addresses, values, status_of, "final counters"))
        return;
    bool tx_lost_read = true;
    for (size_t i = 0; i < addresses.size(); ++i)
        if (status_of[i] != 0) {
            char text[160];
            std::snprintf(text, sizeof text, "final read of 0x%04x has status %d%s", addresses[i], status_of[i],
                          addresses[i] == REG_TX_LOST ? ", so the transmit loss rule cannot be checked" : "");
            fault(text);
            tx_lost_read &= addresses[i] != REG_TX_LOST;
        }
    auto value = [&](uint32_t address) {
        for (size_t i = 0; i < addresses.size(); ++i)
            if (addresses[i] == address)
                return values[i];
        return 0u;
    };

    // Events after the last clk_dsp reset count, because that reset clears the counters
    bool tx_reset = false, rx_reset = false, pll_b_loss = false;
    int crc_events[4] = {}, link_losses[4] = {}, missing_runs[4] = {};
    for (const CaseEvent &event : config_.events) {
        if (event.kind == "reset" && event.words[0] == "dsp") {
            std::fill(crc_events, crc_events + 4, 0);
            std::fill(link_losses, link_losses + 4, 0);
            std::fill(missing_runs, missing_runs + 4, 0);
            tx_reset = false;
            pll_b_loss = false;
        }
        if (event.kind == "missed_marker")
            ++missing_runs[std::atoi(event.words[0].c_str())];
        if (event.kind == "link_stop" || event.kind == "clock_stop" || event.kind == "restart_stop")
            ++link_losses[std::atoi(event.words[0].c_str())];
        if (event.kind == "reset" && event.words[0].compare(0, 4, "link") == 0)
            ++link_losses[event.words[0][4] - '0'];
        if ((event.kind == "reset" && event.words[0] == "eth_tx") || event.kind == "pll_b_loss")
            tx_reset = true;
        pll_b_loss |= event.kind == "pll_b_loss";
        if (event.kind == "reset" && (event.words[0] == "eth_rx" || event.words[0] == "dsp"))
            rx_reset = true;
        if (event.kind == "crc_error")
            ++crc_events[std::atoi(event.words[0].c_str())];
    }
    char text[256];

    // A late board joins every ping and leaves it after one missing run of 16 periods
    uint32_t late_boards = 0;
    for (int board = 0; board < 4; ++board)
        if (config_.late[board]) {
            missing_runs[board] += config_.pings;
            late_boards |= 1u << board;
        }

    // STATUS
    uint32_t status = value(REG_STATUS);
    if ((status & 0x7ff) != (0x7ff & ~(late_boards << 4))) {
        std::snprintf(text, sizeof text, "STATUS 0x%x at the end, expected links locked, in use but for late boards 0x%x, "
                      "ping running, both PLLs locked", status, late_boards);
        fault(text);
    }

    // LINK COUNTERS
    if (!restarts_known_)
        fault("LINK_RESTARTS not read at the ping enable, so the restart counts were not checked");
    for (int board = 0; board < 4; ++board) {
        uint32_t base = REG_LINK_COUNTERS + 8 * board;
        uint32_t crc = value(base), code = value(base + 1), index = value(base + 2), missing = value(base + 3);
        uint32_t restarts = value(base + 4), fe_status = value(base + 5);
        std::snprintf(text, sizeof text, "board %c counters: CRC %u, code %u, index %u, missing %u, restarts %u, status 0x%04x",
                      'A' + board, crc, code, index, missing, restarts, fe_status);
        note(text);
        uint32_t flags = boards_[board]->flags_sent();
        if (fe_status != (flags | flags << 8)) {
            std::snprintf(text, sizeof text, "LINK_FE_STATUS of board %c is 0x%04x, the front end sends 0x%02x on both lanes",
                          'A' + board, fe_status, flags);
            fault(text);
        }
        // every stop or reset takes the link out of use exactly once
        uint32_t restarted = restarts - link_restarts_before_[board];
        const CounterExpectation *given = config_.counter_expectation(board, "restarts");
        if (given && restarts_known_ && (restarted < given->low || restarted > given->high))
            fault("LINK_RESTARTS of board " + std::string(1, char('A' + board)) + " grew by " + std::to_string(restarted) +
                  ", expected " + range_text(given));
        if (!given && restarts_known_ && restarted != uint32_t(link_losses[board] + missing_runs[board]))
            fault("LINK_RESTARTS of board " + std::string(1, char('A' + board)) + " grew by " + std::to_string(restarted) +
                  ", expected " + std::to_string(link_losses[board] + missing_runs[board]));

        // The case's own figures replace the rules below, counter by counter.
        static const char *const names[] = {"crc", "code", "index", "missing"};
        static const char *const registers[] = {"LINK_CRC_ERRORS", "LINK_CODE_ERRORS", "LINK_INDEX_ERRORS", "LINK_MISSING"};
        const uint32_t counts[] = {crc, code, index, missing};
        bool own[4] = {};
        for (int i = 0; i < 4; ++i) {
            given = config_.counter_expectation(board, names[i]);
            own[i] = given != nullptr;
            if (given && (counts[i] < given->low || counts[i] > given->high))
                fault(std::string(registers[i]) + " of board " + std::string(1, char('A' + board)) + " is " +
                      std::to_string(counts[i]) + ", expected " + range_text(given));
        }
        if (link_losses[board])
            continue;
        if (!own[0] && crc != uint32_t(crc_events[board]))
            fault("LINK_CRC_ERRORS of board " + std::string(1, char('A' + board)) + " is " + std::to_string(crc) +
                  ", the front end corrupted " + std::to_string(crc_events[board]));
        uint32_t wanted_missing = uint32_t(12 * crc_events[board] + 384 * missing_runs[board]);
        if (!own[3] && missing != wanted_missing)
            fault("LINK_MISSING of board " + std::string(1, char('A' + board)) + " is " + std::to_string(missing) +
                  ", expected " + std::to_string(wanted_missing) + " (12 per failed frame, 384 per missing run, no stale reads)");
        if ((!own[1] && code != 0) || (!own[2] && index != 0))
            fault("code or index errors on board " + std::string(1, char('A' + board)) + ", whose link was not disturbed");
    }

    // SATURATION COUNTERS AGAINST THE FLAGS
    uint32_t ddc_total = 0, clamp_total = 0;
    uint8_t any_flags = 0;
    for (int sector = 0; sector < 4; ++sector) {
        ddc_total += value(REG_DDC_SATURATIONS + sector);
        clamp_total += value(REG_LAG_CLAMPS + sector);
        any_flags |= host_->flags_seen[sector];
        bool requant_flag = host_->flags_seen[sector] & 0x80;
        uint32_t requant = value(REG_REQUANT_SATURATIONS + sector);
        if (requant_flag != (requant != 0))
            fault("sector " + std::to_string(sector) + ": REQUANT_SATURATIONS " + std::to_string(requant) +
                  (requant_flag ? " but packets were flagged" : " but no packet was flagged"));
    }
    if (bool(any_flags & 0x20) != (ddc_total != 0))
        fault("DDC_SATURATIONS total " + std::to_string(ddc_total) + " disagrees with the packet flags");
    if (bool(any_flags & 0x40) != (clamp_total != 0))
        fault("LAG_CLAMPS total " + std::to_string(clamp_total) + " disagrees with the packet flags");

    // ETHERNET COUNTERS
    // Every live sequence number missing at the host was dropped whole or lost to a reset, and
    // TX_PACKETS counts the packets handed to the MAC, so it lies between the packets received
    // and those plus the ones lost.
    uint32_t tx_packets = value(REG_TX_PACKETS), tx_dropped = value(REG_TX_DROPPED), tx_lost = value(REG_TX_LOST);
    uint32_t datagrams = value(REG_RX_DATAGRAMS);
    check_resends();
    uint64_t received = host_->beam_packets, missing = host_->sequence_gaps;
    uint64_t resend_received = host_->resent_packets + host_->end_answers;
    uint64_t resend_missing = host_->resend_gaps + resend_records_missing_;
    std::snprintf(text, sizeof text, "Ethernet: %llu beam packets received, TX_PACKETS %u, TX_DROPPED %u, TX_LOST %u, %llu torn frames, "
                  "%llu sequence numbers missing, RX_DATAGRAMS %u, RX_FCS_ERRORS %u, RX_DROPPED %u",
                  (unsigned long long)received, tx_packets, tx_dropped, tx_lost, (unsigned long long)host_->frames_torn,
                  (unsigned long long)missing, datagrams, value(REG_RX_FCS_ERRORS), value(REG_RX_DROPPED));
    note(text);
    bool counters_known = tx_lost_read && tx_counters_known_ && tx_lost_known_;
    if (tx_lost_read && !counters_known)
        fault("transmit counters not read at the ping enable, so the transmit loss rule was not checked");
    if (counters_known) {
        uint64_t handed = tx_packets - tx_packets_before_;
        uint64_t dropped = tx_dropped - tx_dropped_before_;
        uint64_t lost = tx_lost - tx_lost_before_;
        std::snprintf(text, sizeof text, "transmit: %llu live and %llu resend sequence numbers missing, TX_DROPPED grew by %llu and TX_LOST by %llu, "
                      "%llu packets handed to the MAC, %llu live and %llu resent packets and end answers received", (unsigned long long)missing,
                      (unsigned long long)resend_missing, (unsigned long long)dropped, (unsigned long long)lost,
                      (unsigned long long)handed, (unsigned long long)received, (unsigned long long)resend_received);
        // TX_PACKETS counts live packets only, while TX_LOST counts every record lost
        if (missing + resend_missing != dropped + lost)
            fault(text);
        else if (handed < received || handed > received + lost)
            fault(text);
        else
            note(text);
        if (!tx_reset && lost != 0)
            fault("TX_LOST grew by " + std::to_string(lost) + " with no transmit reset");
        // the beam FIFO takes nothing while the transmit side is in reset, so a long PLL B loss drops packets whole
        if (overflow_events_ == 0 && !pll_b_loss && dropped != 0)
            fault("TX_DROPPED grew by " + std::to_string(dropped) + " with no overflow event");
        if (overflow_events_ > 0 && dropped == 0)
            fault("the overflow events dropped no beam packet, so the FIFO never overflowed");
    }

    // the final read counts itself before it is answered
    if (!tx_reset && datagrams != answered + 1)
        fault("RX_DATAGRAMS " + std::to_string(datagrams) + " but " + std::to_string(answered + 1) + " datagrams were answered");
    if (tx_reset && (datagrams < answered + 1 || datagrams > host_->control_sent))
        fault("RX_DATAGRAMS " + std::to_string(datagrams) + " outside the answered and sent counts");
    if (!rx_reset && (value(REG_RX_FCS_ERRORS) != 0 || value(REG_RX_DROPPED) != 0))
        fault("receive FCS errors or drops with no receive reset");

    // BEAMS AND FLAGS
    // Packets lost within a stream are seen as skipped ranges, and only a transmit reset may lose
    // a packet of a ping that is not compared without the host seeing it.
    uint64_t wanted_packets = uint64_t(config_.window + 4) / 5;
    uint64_t wanted_words = 0;
    for (int ping = 0; ping < config_.pings; ++ping)
        for (int sector = 0; sector < 4; ++sector) {
            bool compared = config_.compare_slot(ping) >= 0;
            uint64_t count = host_->last_packet_count(ping, sector);
            uint64_t skipped = host_->skipped_ranges(ping, sector);
            if (compared)
                wanted_words += (uint64_t(config_.window) - skipped) * 128;
            if ((compared || !tx_reset) && count + skipped / 5 != wanted_packets)
                fault("ping " + std::to_string(ping) + " sector " + std::to_string(sector) + ": " + std::to_string(count) +
                      " packets and " + std::to_string(skipped / 5) + " seen lost of " + std::to_string(wanted_packets));
        }
    for (const FlagExpectation &expectation : config_.flags) {
        int flags = host_->flags_of_last_packet(expectation.ping, expectation.sector);
        if (flags < 0) {
            fault("ping " + std::to_string(expectation.ping) + " sector " + std::to_string(expectation.sector) + ": last packet missing");
            continue;
        }
        if ((flags & expectation.mask) != (expectation.flags & expectation.mask)) {
            int links_out = -1;
            for (const BeamPacketInfo &packet : host_->packets)
                if (packet.epoch == host_->epoch && int(packet.ping) == expectation.ping && packet.sector == expectation.sector)
                    links_out = packet.links_out;
            std::snprintf(text, sizeof text, "ping %d sector %d: last packet flags 0x%02x, expected 0x%02x under mask 0x%02x (links out 0x%x)",
                          expectation.ping, expectation.sector, flags, expectation.flags, expectation.mask, links_out);
            fault(text);
        }
    }
    for (const LinksOutExpectation &expectation : config_.links_out)
        for (int sector = 0; sector < 4; ++sector) {
            int links_out = -1;
            for (const BeamPacketInfo &packet : host_->packets)
                if (packet.epoch == host_->epoch && int(packet.ping) == expectation.ping && packet.sector == sector &&
                    packet.first_range == (config_.window - 1) / 5 * 5)
                    links_out = packet.links_out;
            if (links_out != expectation.links) {
                std::snprintf(text, sizeof text, "ping %d sector %d: last packet links out 0x%x, expected 0x%x",
                              expectation.ping, sector, links_out, expectation.links);
                fault(text);
            }
        }
    std::snprintf(text, sizeof text, "beams: %llu of %llu samples differ from the model", (unsigned long long)host_->sample_mismatches,
                  (unsigned long long)host_->samples_compared);
    note(text);
    if (host_->samples_compared != wanted_words)
        fault("compared " + std::to_string(host_->samples_compared) + " beam words, expected " + std::to_string(wanted_words));

    check_health("at the end");

    // PHY RESET PIN
    if (config_.phy_reset_clocks) {
        if (phy_released_ < 0)
            fault("phy_reset_n never released");
        else
            note("phy_reset_n driven low " + std::to_string(phy_reset_pulses_) + " times after its release");
    }
}

// RATES
// The ping store's own account is read through the register port, and the SDRAM model's
// counters through read-only hooks.

void Bench::check_rates() {
    StoreState store;
    std::vector<uint32_t> values;
    if (!read_registers({REG_STORE_ROWS_WRITTEN, REG_STORE_ROWS_BEYOND, REG_SDRAM_REFRESHES, REG_SDRAM_TIMING, REG_STORE_STATUS,
                         REG_SLOT0, REG_SLOT0_PING, REG_SLOT1, REG_SLOT1_PING}, values, "ping store registers"))
        return;
    store.rows_written = values[0];
    store.rows_beyond = values[1];
    store.refreshes = values[2];
    store.timing = values[3];
    store.status = values[4];
    store.slot[0] = values[5];
    store.slot_ping[0] = values[6];
    store.slot[1] = values[7];
    store.slot_ping[1] = values[8];
#ifdef TB_BOARD_HOOKS
    auto *root = top_->rootp;
    store.model_known = true;
    store.words_written = root->tb_top__DOT__memory__DOT__words_written;
    store.words_read = root->tb_top__DOT__memory__DOT__words_read;
    store.refresh_interval_max = root->tb_top__DOT__memory__DOT__refresh_interval_max;
    store.refresh_gap_max = root->tb_top__DOT__memory__DOT__refresh_gap_max;
    store.rows_refreshed_twice = root->tb_top__DOT__memory__DOT__rows_refreshed_twice;
#endif
    report_rates(*host_, config_, store, options_.rates, [&](const std::string &text) { fault(text); },
                 [&](const std::string &text) { note(text); });
}

// FLASH AND HEALTH

int Bench::flash_hook(const char *name) const {
#ifdef TB_BOARD_HOOKS
    auto *root = top_->rootp;
    std::string wanted = name;
    if (wanted == "selects")
        return root->tb_top__DOT__flash__DOT__select_count;
    if (wanted == "programs")
        return root->tb_top__DOT__flash__DOT__program_count;
    if (wanted == "erases")
        return root->tb_top__DOT__flash__DOT__erase_count;
    if (wanted == "cuts")
        return root->tb_top__DOT__flash__DOT__cut_count;
    if (wanted == "busy")
        return root->tb_top__DOT__flash__DOT__busy;
    if (wanted == "command")
        return root->tb_top__DOT__flash__DOT__command;
    if (wanted == "bits")
        return root->tb_top__DOT__flash__DOT__bit_count;
#else
    (void)name;
#endif
    return -1;
}

// A reset may cut a flash command at any bit, which the flash model otherwise stops on
void Bench::set_flash_cut(bool allowed) {
#ifdef TB_BOARD_HOOKS
    top_->rootp->tb_top__DOT__flash__DOT__cut_allowed = allowed;
#else
    (void)allowed;
#endif
}

// PROGRAMN stays released in every case, and the flash sees no transaction begin while the
// clk_dsp reset is asserted
void Bench::flash_watch() {
    if (!top_->programn_out && !programn_seen_) {
        programn_seen_ = true;
        fault("programn_out driven low");
    }
#if defined(TB_HOOKS) && defined(TB_BOARD_HOOKS)
    auto *root = top_->rootp;
    if (!root->tb_top__DOT__dut__DOT__rst_dsp) {
        flash_in_reset_ = false;
        return;
    }
    int selects = root->tb_top__DOT__flash__DOT__select_count;
    if (flash_in_reset_ && selects != flash_selects_in_reset_)
        fault("the flash was selected during the clk_dsp reset");
    flash_in_reset_ = true;
    flash_selects_in_reset_ = selects;
#endif
}

// Writes FLASH_COMMAND and reads FLASH_STATUS until busy falls, then checks the result
bool Bench::flash_command(uint8_t code, uint32_t address, int wanted, const std::string &what) {
    const ControlReply *reply = transact(1, {{REG_FLASH_COMMAND, uint32_t(code) << 24 | address}}, what);
    if (!reply)
        return false;
    if (reply->status != 0 || reply->entry_status[0] != 0) {
        fault(what + ": FLASH_COMMAND write has status " + std::to_string(reply->entry_status.empty() ? -1 : reply->entry_status[0]));
        return false;
    }
    return wait_flash(wanted, what);
}

bool Bench::wait_flash(int wanted, const std::string &what) {
    std::vector<uint32_t> values = {1u << 31};
    for (int poll = 0; poll < 400 && values[0] >> 31; ++poll) {
        run_for(10 * US);
        if (!read_registers({REG_FLASH_STATUS}, values, what + ", FLASH_STATUS"))
            return false;
    }
    int result = int(values[0] >> 24) & 7;
    if (values[0] >> 31 || result != wanted) {
        char text[200];
        std::snprintf(text, sizeof text, "%s: FLASH_STATUS 0x%08x, expected result %d", what.c_str(), values[0], wanted);
        fault(text);
        return false;
    }
    return true;
}

bool Bench::write_page(uint32_t address) {
    std::vector<ControlEntry> entries;
    for (int word = 0; word < 64; ++word)
        entries.push_back({REG_FLASH_PAGE + uint32_t(word), flash_word(address, word)});
    return write_registers(entries, "page buffer for flash address " + std::to_string(address));
}

bool Bench::read_page(std::vector<uint32_t> &words, const std::string &what) {
    std::vector<uint32_t> addresses;
    for (int word = 0; word < 64; ++word)
        addresses.push_back(REG_FLASH_PAGE + uint32_t(word));
    return read_registers(addresses, words, what);
}

// Erase a 64 KB sector, program pages from its start, read every one back and the next one erased
void Bench::event_flash_program(const CaseEvent &event) {
    uint32_t sector = uint32_t(std::atoi(event.words[0].c_str())) << 16;
    int pages = std::atoi(event.words[1].c_str());
    int programs = flash_hook("programs"), erases = flash_hook("erases");

    // The erase datagram is sent twice with one sequence number while the erase runs. The repeat
    // must get the stored reply, because an execution would be refused as busy.
    std::vector<ControlEntry> erase = {{REG_FLASH_COMMAND, uint32_t(FLASH_ERASE) << 24 | sector}};
    uint32_t sequence = host_->new_sequence();
    host_->send_control(1, erase, sequence);
    if (!run_until([&] { return host_->has_reply(sequence); }, 300 * US, "the reply to the erase"))
        return;
    Bytes first = host_->reply(sequence).payload;
    host_->forget_reply(sequence);
    host_->send_control(1, erase, sequence);
    if (!run_until([&] { return host_->has_reply(sequence); }, 300 * US, "the reply to the repeated erase"))
        return;
    const ControlReply &repeat = host_->reply(sequence);
    if (repeat.status != 0 || repeat.entry_status[0] != 0)
        fault("erase of flash sector " + event.words[0] + " not accepted");
    if (repeat.payload != first)
        fault("repeated erase datagram executed again, its reply differs from the first");
    if (!wait_flash(1, "erase of the sector"))
        return;
    for (int page = 0; page < pages; ++page) {
        uint32_t address = sector + 256 * uint32_t(page);
        if (!write_page(address) || !flash_command(FLASH_PROGRAM, address, 1, "page program"))
            return;
    }
    std::vector<uint32_t> words;
    int wrong = 0;
    for (int page = 0; page <= pages; ++page) {
        uint32_t address = sector + 256 * uint32_t(page);
        if (!flash_command(FLASH_READ, address, 1, "page read") || !read_page(words, "page buffer read-back"))
            return;
        for (int word = 0; word < 64; ++word)
            wrong += words[word] != (page < pages ? flash_word(address, word) : 0xffffffffu);
    }
    if (wrong)
        fault(std::to_string(wrong) + " page words read back wrong from flash sector " + event.words[0]);
    if (flash_hook("programs") != programs + pages || flash_hook("erases") != erases + 1)
        fault("the flash model saw " + std::to_string(flash_hook("programs") - programs) + " page programs and " +
              std::to_string(flash_hook("erases") - erases) + " erases");
    std::vector<uint32_t> values;
    if (read_registers({REG_FLASH_COMMAND}, values, "FLASH_COMMAND") &&
        values[0] != (uint32_t(FLASH_READ) << 24 | (sector + 256 * uint32_t(pages))))
        fault("FLASH_COMMAND does not hold the last command");
    if (!wrong)
        note("flash sector " + event.words[0] + ": " + std::to_string(pages) + " pages programmed and read back, the next page erased");
}

// A program and an erase in the golden region are refused and counted, the flash sees neither,
// and the golden image reads back unchanged
void Bench::event_flash_golden(const CaseEvent &event) {
    uint32_t sector = uint32_t(std::atoi(event.words[0].c_str())) << 16;
    uint32_t last_page = sector + 0xff00;
    int selects = flash_hook("selects"), programs = flash_hook("programs"), erases = flash_hook("erases");
    if (selects < 0)
        fault("no flash model hooks in this build, so the flash's own view is not checked");
    if (!write_page(last_page))
        return;
    const ControlReply *reply = transact(1, {{REG_FLASH_COMMAND, uint32_t(FLASH_ERASE) << 24 | sector},
                                             {REG_FLASH_COMMAND, uint32_t(FLASH_PROGRAM) << 24 | last_page}},
                                         "golden region erase and program");
    if (!reply)
        return;
    if (reply->status != 0 || reply->entry_status[0] != 3 || reply->entry_status[1] != 3)
        fault("golden region erase and program not refused with status 3");
    golden_refusals_ += 2;
    if (flash_hook("selects") != selects)
        fault("the flash saw a transaction for a refused command");
    std::vector<uint32_t> values;
    if (read_registers({REG_FLASH_REFUSALS, REG_FLASH_STATUS}, values, "refusals") && values[0] != uint32_t(golden_refusals_))
        fault("FLASH_PROTECT_REFUSALS is " + std::to_string(values[0]) + ", expected " + std::to_string(golden_refusals_));
    if (!flash_command(FLASH_IDENTIFY, 0, 1, "identification"))
        return;
    if (read_registers({REG_FLASH_ID}, values, "FLASH_ID") && values[0] != FLASH_JEDEC_ID)
        fault("FLASH_ID reads " + std::to_string(values[0]));
    std::vector<uint32_t> words;
    if (!flash_command(FLASH_READ, last_page, 1, "golden page read") || !read_page(words, "golden page"))
        return;
    int wrong = 0;
    for (int word = 0; word < 64; ++word)
        wrong += words[word] != golden_word(last_page + 4 * uint32_t(word));
    if (wrong || flash_hook("programs") != programs || flash_hook("erases") != erases)
        fault("golden image changed: " + std::to_string(wrong) + " words differ");
    else
        note("golden sector " + event.words[0] + ": erase and program refused and counted, the image reads back unchanged");
}

// Starts a page program and returns once the flash is taking its data, so that a reset next cuts it
void Bench::event_flash_program_start(const CaseEvent &event) {
    uint32_t address = uint32_t(std::atoi(event.words[0].c_str())) << 16;
    if (!write_page(address))
        return;
    if (!write_registers({{REG_FLASH_COMMAND, uint32_t(FLASH_PROGRAM) << 24 | address}}, "page program to be cut"))
        return;
    if (flash_hook("bits") < 0) {
        fault("no flash model hooks in this build, so the program cannot be cut in its data");
        return;
    }
    if (run_until([&] { return flash_hook("command") == 0x02 && flash_hook("bits") >= 32 + 8 * 64; }, 2 * MS,
                  "the page program's data on the flash pins", 1))
        note("page program at byte " + std::to_string((flash_hook("bits") - 32) / 8) + " of its data");
}

// After a reset cut a page program: wait for WIP to clear, program again from the page buffer,
// which the reset keeps, and read the page back
void Bench::event_flash_recover(const CaseEvent &event) {
    uint32_t address = uint32_t(std::atoi(event.words[0].c_str())) << 16;
    std::vector<uint32_t> values = {1};
    for (int poll = 0; poll < 20 && (values[0] & 1); ++poll)
        if (!flash_command(FLASH_STATUS_READ, 0, 1, "flash status after the reset") ||
            !read_registers({REG_FLASH_STATUS}, values, "FLASH_STATUS"))
            return;
    if (values[0] & 1) {
        fault("flash still busy 20 status reads after the reset");
        return;
    }
    char text[160];
    std::snprintf(text, sizeof text, "flash after the cut: %d page programs run, %d commands dropped", flash_hook("programs"),
                  flash_hook("cuts"));
    note(text);
    std::vector<uint32_t> words;
    if (!flash_command(FLASH_PROGRAM, address, 1, "page program after the reset") ||
        !flash_command(FLASH_READ, address, 1, "page read after the reset") || !read_page(words, "page read-back"))
        return;
    int wrong = 0;
    for (int word = 0; word < 64; ++word)
        wrong += words[word] != flash_word(address, word);
    if (wrong)
        fault(std::to_string(wrong) + " page words wrong after the program was repeated");
    else
        note("page programmed again from the kept page buffer and read back");
}

void Bench::check_health(const std::string &when) {
    std::vector<uint32_t> values;
    if (!read_registers({REG_TEMPERATURE, REG_TEMPERATURE_MAX, REG_PLL_B_LOSSES, REG_STATUS, REG_FLASH_STATUS,
                         REG_FLASH_REFUSALS, REG_REBOOT}, values, "health registers " + when))
        return;
    char text[300];
    std::snprintf(text, sizeof text, "health %s: TEMPERATURE 0x%08x, TEMPERATURE_MAX 0x%08x, PLL_B_LOSSES %u, STATUS 0x%x, "
                  "FLASH_STATUS 0x%08x, FLASH_PROTECT_REFUSALS %u, REBOOT %u", when.c_str(), values[0], values[1], values[2],
                  values[3], values[4], values[5], values[6]);
    note(text);
    std::string wrong;
    // A reading follows the clk_dsp reset by about 350 clocks and comes again every 2^27 clocks,
    // so a run longer than 1.40 s sees more than one.
    uint64_t since_reset = dsp_clock_->cycles - uint64_t(timer_start_);
    uint32_t readings = (values[0] >> 16) & 0xff;
    uint32_t fewest = 1 + uint32_t((since_reset > DTR_FIRST_READING ? since_reset - DTR_FIRST_READING : 0) >> 27);
    uint32_t most = 1 + uint32_t(since_reset >> 27);
    if ((values[0] & 0xff00ffffu) != (0x80000000u | DTR_CODE) || readings < fewest || readings > most)
        wrong += " TEMPERATURE (valid, " + std::to_string(fewest) + " to " + std::to_string(most) + " readings, code " +
                 std::to_string(DTR_CODE) + ")";
    if (values[1] != (0x80000000u | DTR_CODE))
        wrong += " TEMPERATURE_MAX";
    if (values[2] != uint32_t(pll_b_drops_))
        wrong += " PLL_B_LOSSES (" + std::to_string(pll_b_drops_) + " drops)";
    if ((values[3] & 0x600) != 0x600)
        wrong += " STATUS PLL lock bits";
    if (values[4] >> 31)
        wrong += " FLASH_STATUS busy";
    if (values[5] != uint32_t(golden_refusals_))
        wrong += " FLASH_PROTECT_REFUSALS (" + std::to_string(golden_refusals_) + " refused)";
    if (values[6] != 0)
        wrong += " REBOOT";
    if (!wrong.empty())
        fault("health registers " + when + " wrong:" + wrong);
}

// PHY RESET PIN
// The pin is low from power-up until a set number of clk_dsp clocks after the clk_dsp reset is
// first released, and high from then on, through PLL B losses and later clk_dsp resets. The
// release is timed from the reset hook.

void Bench::phy_reset_watch() {
    if (dsp_reset_released_ < 0) {
        int reset = hook_reset("dsp");
        if (reset == 1)
            dsp_reset_seen_ = true;
        else if (reset == 0 && dsp_reset_seen_)
            dsp_reset_released_ = int64_t(dsp_clock_->cycles);
    }
    if (top_->phy_reset_n == phy_reset_level_)
        return;
    phy_reset_level_ = top_->phy_reset_n;
    char text[240];
    if (!phy_reset_level_) {
        ++phy_reset_pulses_;
        phy_low_since_ = now_;
        std::snprintf(text, sizeof text, "phy_reset_n driven low at %.3f us, after its release", double(now_) / US);
        fault(text);
        return;
    }
    if (phy_released_ >= 0) {
        std::snprintf(text, sizeof text, "phy_reset_n high again after %.3f us low", double(now_ - phy_low_since_) / US);
        note(text);
        return;
    }

    // FIRST RELEASE
    phy_released_ = int64_t(dsp_clock_->cycles);
    if (dsp_reset_released_ < 0) {
        std::snprintf(text, sizeof text, "phy_reset_n released at %.3f us, before the clk_dsp reset was first released%s",
                      double(now_) / US, hook_reset("dsp") < 0 ? " (no reset hook in this build)" : "");
        fault(text);
    } else {
        int64_t after = phy_released_ - dsp_reset_released_;
        std::snprintf(text, sizeof text, "phy_reset_n released at %.3f ms, %lld clk_dsp clocks after the first release of "
                      "the clk_dsp reset", double(now_) / MS, (long long)after);
        if (std::llabs(after - config_.phy_reset_clocks) > 2)
            fault(std::string(text) + ", expected " + std::to_string(config_.phy_reset_clocks) + " within 2");
        else
            note(text);
    }
    if (now_ < config_.phy_reset_width_us * US) {
        std::snprintf(text, sizeof text, "phy_reset_n low for %.3f ms from power-up, under the PHY's least reset width of %lld us",
                      double(now_) / MS, (long long)config_.phy_reset_width_us);
        fault(text);
    }
}

// The host waits for the PHY before it sends anything, as it would on the board
void Bench::wait_phy_release() {
    int64_t limit = (config_.phy_reset_clocks + 1000) * 10417 + 100 * US;
    run_until([&] { return phy_released_ >= 0; }, limit, "the release of phy_reset_n");
}

int Bench::run() {
    wall_start_ = std::chrono::steady_clock::now();
    std::printf("case %s: %d pings of %d output periods, window %d\n", config_.name.c_str(), config_.pings,
                config_.ping_period, config_.window);

    power_up();
    if (config_.phy_reset_clocks)
        wait_phy_release();
    if (configure() && enable_pings()) {
        int reported = -1;
        int64_t limit = NEVER;
        uint64_t samples = 0;
        auto last_wall = std::chrono::steady_clock::now();
        uint64_t last_cycles = dsp_clock_->cycles;
        next_poll_ = now_ + 500 * US;
        while (!timed_out_) {
            for (int i = 0; i < 64; ++i)
                step();
            const FrontEnd &board = *boards_[0];
            if (board.samples_taken() == samples)
                continue;
            samples = board.samples_taken();
            if (wall_clock_exceeded())
                break;
            service_events();
            host_->front_end_ping = board.sync_seen() ? board.run_ping() : -1;
            if (board.sync_seen() && board.run_ping() >= 0 && board.run_ping() != reported) {
                reported = board.run_ping();
                auto wall = std::chrono::steady_clock::now();
                double seconds = std::chrono::duration<double>(wall - last_wall).count();
                if (!options_.quiet)
                    std::printf("  run ping %d at %.3f ms, %.0f clk_dsp cycles per second\n", reported, double(now_) / MS,
                                double(dsp_clock_->cycles - last_cycles) / (seconds > 0 ? seconds : 1));
                std::fflush(stdout);
                last_wall = wall;
                last_cycles = dsp_clock_->cycles;
                if (reported == config_.pings - 1)
                    limit = now_ + int64_t(config_.ping_period + 20) * 3200 * 10417;
            }
            if (now_ >= next_poll_) {
                poll_status();
                next_poll_ = now_ + 500 * US;
            }
            if (run_complete())
                break;
            if (now_ > limit) {
                fault("last ping's packets did not all arrive");
                break;
            }
            if (now_ > enabled_at_ + int64_t(config_.pings + 1) * config_.ping_period * 3200 * 10417 + 2 * MS) {
                fault("the run's pings did not complete in the time they need");
                break;
            }
        }
        if (!timed_out_) {
            run_for(20 * US);
            final_checks();
            if (!options_.rates.empty())
                check_rates();
        }
    }

    for (auto &board : boards_) {
        for (const std::string &text : board->notes)
            note(text);
        for (const std::string &text : board->faults)
            fault(text);
    }
    for (const std::string &text : host_->faults)
        faults_.push_back(text);
    for (auto &board : boards_)
        for (int line : board->pending_triggers(config_.events))
            fault("event on line " + std::to_string(line) + " never reached its frame");
    for (size_t i = 0; i < config_.events.size(); ++i)
        if (!event_done_[i])
            fault("event on line " + std::to_string(config_.events[i].line) + " never ran");

    if (!options_.dump.empty()) {
        FILE *file = std::fopen(options_.dump.c_str(), "wb");
        const std::vector<int16_t> &beams = host_->received;
        if (!file || std::fwrite(beams.data(), 2, beams.size(), file) != beams.size())
            fault("cannot write " + options_.dump);
        if (file)
            std::fclose(file);
    }

    if (!options_.coverage.empty()) {
#if VM_COVERAGE
        context_->coveragep()->write(options_.coverage.c_str());
#else
        fault("this build has no coverage, so " + options_.coverage + " was not written");
#endif
    }

    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start_).count();
    std::printf("  %.3f ms simulated, %llu clk_dsp cycles in %.1f s (%.0f cycles per second), %d status polls\n",
                double(now_) / MS, (unsigned long long)dsp_clock_->cycles, seconds,
                double(dsp_clock_->cycles) / seconds, polls_);
    size_t shown = 0;
    for (const std::string &text : faults_)
        if (shown++ < 40)
            std::printf("  fault: %s\n", text.c_str());
    if (faults_.size() > shown)
        std::printf("  ... %zu faults in all\n", faults_.size());
    std::printf("%s %s\n", faults_.empty() ? "PASS" : "FAIL", config_.name.c_str());
    return faults_.empty() ? 0 : 1;
}

}  // namespace

int main(int argc, char **argv) {
    Options options;
    for (int i = 1; i < argc; ++i) {
        std::string word = argv[i];
        if (word == "--timeout" && i + 1 < argc)
            options.timeout_seconds = std::atof(argv[++i]);
        else if (word == "--seed" && i + 1 < argc)
            options.seed = std::atoi(argv[++i]);
        else if (word == "--coverage" && i + 1 < argc)
            options.coverage = argv[++i];
        else if (word == "--dump" && i + 1 < argc)
            options.dump = argv[++i];
        else if (word == "--rates" && i + 1 < argc)
            options.rates = argv[++i];
        else if (word == "--quiet")
            options.quiet = true;
        else if (word.compare(0, 1, "+") == 0)
            continue;
        else if (options.folder.empty())
            options.folder = word;
        else {
            std::fprintf(stderr, "usage: %s CASE_FOLDER [--timeout SECONDS] [--seed N] [--dump FILE] [--rates FILE] [--quiet]\n", argv[0]);
            return 2;
        }
    }
    if (options.folder.empty()) {
        std::fprintf(stderr, "usage: %s CASE_FOLDER [--timeout SECONDS] [--seed N] [--dump FILE] [--rates FILE] [--quiet]\n", argv[0]);
        return 2;
    }

    CaseConfig config;
    std::string error;
    if (!load_case(options.folder, config, error)) {
        std::printf("FAIL %s: %s\n", config.name.empty() ? options.folder.c_str() : config.name.c_str(), error.c_str());
        return 1;
    }
    Bench bench(config, options);
    return bench.run();
}
