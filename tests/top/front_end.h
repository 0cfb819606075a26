#pragma once

#include <cstdint>
#include <deque>
#include <string>
#include <vector>

#include "case_config.h"
#include "line_code.h"
#include "source.h"

struct FrontEndPins {
    uint8_t *clk;
    uint8_t *lane0;
    uint8_t *lane1;
    const uint8_t *sync;
};

// Faults put into one lane frame: another index with a matching CRC, a bit flipped after the
// CRC is computed, or an invalid code or K28.0 in place of a character
enum class FaultKind { WRONG_INDEX, BIT_FLIP, INVALID_CODE, K28_0 };

struct FrontEndTiming {
    double latency_ps;              // sample clock edge to the start of its frame
    double wander_ps;               // amplitude of the sinusoidal phase wander
    double wander_period_ps;
    double wander_phase;            // radians
    uint8_t status;                 // flags bits 7 to 1
};

// Bit-level front-end board: decodes the ping sync, samples on the sample clock and sends both
// lanes with a forwarded clock derived from the sample clock it receives.
class FrontEnd : public Source {
public:
    FrontEnd(int board, const CaseConfig &config, FrontEndPins pins, FrontEndTiming timing);

    void sample_clock_edge(int64_t now, bool level);
    int64_t next() const override;
    bool fire(int64_t now) override;

    void restart_run(bool keep_count = false);
    void hold_lock_until(int64_t time) { hold_until_ = time; }
    void add_crc_error(int ping, int index, int lane);
    void add_link_stop(int ping, int index, int samples);
    void add_missed_marker(int ping, int index);
    void add_frame_fault(int ping, int index, int lane, FaultKind kind, int character, int value);
    void add_count_jump(int ping, int index, int step);
    void add_clock_stops(int ping, int index, const std::vector<int> &clocks);
    void add_clock_gap(int64_t start, int64_t end);

    std::vector<int> pending_triggers(const std::vector<CaseEvent> &events) const;
    int run_ping() const { return run_ping_; }
    int64_t index() const { return index_; }
    bool sync_seen() const { return sync_seen_; }
    bool locked() const { return locked_; }
    uint64_t samples_taken() const { return samples_taken_; }
    uint64_t frames_sent() const { return frames_sent_; }
    uint8_t flags_sent() const { return flags_; }
    int64_t last_sync_time() const { return last_sync_time_; }
    int board() const { return board_; }
    bool stopped() const { return stop_remaining_ > 0; }

    std::vector<std::string> faults;
    std::vector<std::string> notes;

private:
    struct LaneFault {
        int lane;
        FaultKind kind;
        int character;
        int value;
    };
    struct PendingSample {
        int64_t time;
        int64_t index;
        uint8_t flags;
        int16_t samples[24];
        bool corrupt[2];
        bool send;
        std::vector<LaneFault> lane_faults;
        std::vector<int> clock_stops;   // clk_dsp clocks from the frame's start: run, stop, run, ..., stop
    };
    struct Frame {
        int64_t start;
        int64_t end;
        uint16_t codes[2][32];
        bool send;
    };
    enum class TriggerKind { CRC_ERROR, LINK_STOP, MISSED_MARKER, FRAME_FAULT, COUNT_JUMP, CLOCK_STOPS };
    struct Trigger {
        TriggerKind kind;
        int ping;
        int index;
        int lane;
        int samples;
        bool done;
        LaneFault fault;
        std::vector<int> clocks;
    };

    int board_;
    const CaseConfig &config_;
    FrontEndPins pins_;
    FrontEndTiming timing_;

    // sync decoder
    std::deque<std::pair<int64_t, int>> sync_samples_;  // time, half (0 first, 1 second)
    int first_half_ = -1;
    int zero_bits_ = 0;
    int one_bits_ = 0;
    bool marker_ = false;

    // sampling
    bool have_rise_ = false;
    int64_t last_rise_ = 0;
    int good_periods_ = 0;
    bool locked_ = false;
    bool sync_seen_ = false;
    int run_ping_ = -1;
    int64_t index_ = 0;
    int64_t last_sync_time_ = -1;
    uint64_t samples_taken_ = 0;
    uint64_t frames_sent_ = 0;
    uint8_t flags_ = 0;
    bool have_pending_ = false;
    PendingSample pending_{};
    NoiseSource noise_[24];
    std::vector<Trigger> triggers_;
    int stop_remaining_ = 0;
    int skip_marker_ = -1;          // trigger whose marker is to be missed
    int64_t index_offset_ = 0;      // sent index minus index_ after a missed marker or a count jump
    int64_t hold_until_ = -1;       // sample clock gaps before this time keep the lock
    std::deque<std::pair<int64_t, int64_t>> gaps_;  // forwarded clock and lanes held low

    // serializer
    LineEncoder encoder_[2];
    bool encoder_fresh_ = true;
    std::deque<Frame> frames_;
    int bit_ = 0;           // bit of the front frame
    bool clock_phase_ = false;  // next event of the bit is its clock edge
    bool idle_applied_ = false;

    double frame_start(int64_t sample_time) const;
    void take_sample(int64_t now);
    void fault_sync_frame(PendingSample &sample);
    void queue_frame(const PendingSample &sample, int64_t start, int64_t end);
    void encode_lane(const PendingSample &sample, int lane, uint16_t *codes);
    bool in_gap(int64_t time);
    void lose_lock();
    void decode_sync_bit(int first, int second);
};
