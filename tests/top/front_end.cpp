#include "front_end.h"

#include <cmath>
#include <cstdio>
#include <cstdlib>

namespace {

constexpr double SAMPLE_PERIOD_PS = 80.0 * 1e6 / 96.0;   // 833,333.3 ps
constexpr int64_t SYNC_SAMPLE_DELAY_PS = 208333;         // a quarter sample period after each edge
constexpr int LOCK_PERIODS = 16;
constexpr double DSP_CLOCK_PS = 31250.0 / 3;             // 96 MHz

// Invalid in either running disparity, bit a in bit 0. Their sub-blocks set the running
// disparity after them whatever it was before, and the encoder carries on from that value, so
// the receiver sees no further disparity error.
constexpr uint16_t INVALID_CODES[2] = {0x38a, 0x075};   // 0101000111, 1010111000
constexpr int INVALID_DISPARITY[2] = {1, -1};

constexpr uint16_t COMMA_NEGATIVE = 0x17c;
constexpr uint16_t COMMA_POSITIVE = 0x283;

void check_invalid_codes() {
    for (int start = -1; start <= 1; start += 2)
        for (int value = 0; value < 256 + 8; ++value) {
            LineEncoder encoder;
            encoder.set_disparity(start);
            uint16_t code = value < 256 ? encoder.encode(uint8_t(value), false)
                                        : encoder.encode(uint8_t(0x1c | (value - 256) << 5), true);
            if (code == INVALID_CODES[0] || code == INVALID_CODES[1]) {
                std::fprintf(stderr, "front end: invalid code 0x%03x is a character\n", code);
                std::abort();
            }
        }
}

int16_t saturate16(int64_t value) {
    if (value > 32767)
        return 32767;
    if (value < -32768)
        return -32768;
    return int16_t(value);
}

}  // namespace

FrontEnd::FrontEnd(int board, const CaseConfig &config, FrontEndPins pins, FrontEndTiming timing)
    : board_(board), config_(config), pins_(pins), timing_(timing) {
    timing_.latency_ps += config.late[board] * SAMPLE_PERIOD_PS;
    check_invalid_codes();
    *pins_.clk = 0;
    *pins_.lane0 = 0;
    *pins_.lane1 = 0;
    restart_run();
}

// A front end that keeps its lock through the stop keeps its count and flag bit 0 too, and
// sends zeros until the next sync starts the run again.
void FrontEnd::restart_run(bool keep_count) {
    run_ping_ = -1;
    skip_marker_ = -1;
    if (!keep_count) {
        sync_seen_ = false;
        index_offset_ = 0;
    }
    for (int j = 0; j < 24; ++j)
        noise_[j].start(config_.noise_seed, 24 * board_ + j, config_.noise_amp);
}

void FrontEnd::add_crc_error(int ping, int index, int lane) {
    triggers_.push_back({TriggerKind::CRC_ERROR, ping, index, lane, 0, false});
}

void FrontEnd::add_link_stop(int ping, int index, int samples) {
    triggers_.push_back({TriggerKind::LINK_STOP, ping, index, -1, samples, false});
}

void FrontEnd::add_missed_marker(int ping, int index) {
    triggers_.push_back({TriggerKind::MISSED_MARKER, ping, index, -1, 0, false});
}

void FrontEnd::add_frame_fault(int ping, int index, int lane, FaultKind kind, int character, int value) {
    Trigger trigger{TriggerKind::FRAME_FAULT, ping, index, lane, 0, false};
    trigger.fault = {lane, kind, character, value};
    triggers_.push_back(trigger);
}

void FrontEnd::add_count_jump(int ping, int index, int step) {
    triggers_.push_back({TriggerKind::COUNT_JUMP, ping, index, -1, step, false});
}

void FrontEnd::add_clock_stops(int ping, int index, const std::vector<int> &clocks) {
    Trigger trigger{TriggerKind::CLOCK_STOPS, ping, index, -1, 0, false};
    trigger.clocks = clocks;
    triggers_.push_back(trigger);
}

void FrontEnd::add_clock_gap(int64_t start, int64_t end) {
    gaps_.push_back({start, end});
}

std::vector<int> FrontEnd::pending_triggers(const std::vector<CaseEvent> &events) const {
    static const char *const names[] = {"crc_error", "link_stop", "missed_marker", "", "count_jump", "clock_stop"};
    static const char *const fault_names[] = {"wrong_index", "bit_flip", "code_error", "code_error"};
    std::vector<int> lines;
    for (const Trigger &trigger : triggers_) {
        if (trigger.done)
            continue;
        const char *name = trigger.kind == TriggerKind::FRAME_FAULT ? fault_names[int(trigger.fault.kind)]
                                                                    : names[int(trigger.kind)];
        for (const CaseEvent &event : events)
            if (event.ping == trigger.ping && event.index == trigger.index && !event.words.empty() &&
                event.words[0] == std::to_string(board_) && event.kind == name)
                lines.push_back(event.line);
    }
    return lines;
}

double FrontEnd::frame_start(int64_t sample_time) const {
    double wander = timing_.wander_ps *
                    std::sin(2.0 * M_PI * double(sample_time) / timing_.wander_period_ps + timing_.wander_phase);
    return double(sample_time) + timing_.latency_ps + wander;
}

// SAMPLE CLOCK AND SYNC

void FrontEnd::sample_clock_edge(int64_t now, bool level) {
    sync_samples_.push_back({now + SYNC_SAMPLE_DELAY_PS, level ? 0 : 1});
    if (!level)
        return;

    if (have_rise_) {
        double period = double(now - last_rise_);
        if (std::fabs(period - SAMPLE_PERIOD_PS) > SAMPLE_PERIOD_PS / 100 && now > hold_until_) {
            lose_lock();
        } else {
            ++good_periods_;
            if (have_pending_ && locked_) {
                if (marker_ && skip_marker_ < 0)
                    fault_sync_frame(pending_);
                queue_frame(pending_, int64_t(std::llround(frame_start(last_rise_))),
                            int64_t(std::llround(frame_start(now))));
            }
            if (!locked_ && good_periods_ >= LOCK_PERIODS) {
                locked_ = true;
                encoder_fresh_ = true;
            }
        }
    }
    have_rise_ = true;
    last_rise_ = now;
    take_sample(now);
    have_pending_ = true;
}

void FrontEnd::lose_lock() {
    locked_ = false;
    good_periods_ = 0;
    have_pending_ = false;
    sync_seen_ = false;
    first_half_ = -1;
    zero_bits_ = 0;
    one_bits_ = 0;
    marker_ = false;
    encoder_fresh_ = true;
}

void FrontEnd::decode_sync_bit(int first, int second) {
    if (first == second) {
        // no mid-period transition, so the bit is ignored and any marker in progress is dropped
        zero_bits_ = 0;
        one_bits_ = 0;
        return;
    }
    if (second == 0) {
        ++zero_bits_;
        one_bits_ = 0;
        return;
    }
    if (one_bits_ == 0 && zero_bits_ < 4)
        return;
    zero_bits_ = 0;
    if (++one_bits_ == 4) {
        marker_ = true;
        one_bits_ = 0;
    }
}

void FrontEnd::take_sample(int64_t now) {
    ++samples_taken_;
    int period = config_.ping_samples();

    if (marker_ && locked_ && skip_marker_ >= 0) {
        // The ping count moves on for the testbench's bookkeeping, while the frames carry on
        // from the old ping's index until the next marker.
        marker_ = false;
        triggers_[size_t(skip_marker_)].done = true;
        skip_marker_ = -1;
        index_offset_ = index_ + index_offset_ + 1;
        ++run_ping_;
        index_ = 0;
        last_sync_time_ = now;
    } else if (marker_ && locked_) {
        marker_ = false;
        if (run_ping_ < 0 && sync_seen_)
            notes.push_back("board " + std::string(1, char('A' + board_)) + ": index " +
                            std::to_string(index_ + index_offset_) + " kept through the clk_dsp reset, then 0 at the first sync");
        index_offset_ = 0;
        if (run_ping_ >= 0 && sync_seen_ && index_ + 1 != period) {
            char text[160];
            std::snprintf(text, sizeof text, "board %d: sync of run ping %d after index %lld, expected %d",
                          board_, run_ping_ + 1, (long long)index_, period - 1);
            faults.push_back(text);
        }
        ++run_ping_;
        index_ = 0;
        sync_seen_ = true;
        last_sync_time_ = now;
    } else {
        marker_ = false;
        ++index_;
    }

    PendingSample &sample = pending_;
    sample.time = now;
    sample.index = index_ + index_offset_;
    flags_ = uint8_t((sync_seen_ ? 1 : 0) | (timing_.status << 1));
    sample.flags = flags_;
    sample.corrupt[0] = sample.corrupt[1] = false;
    sample.lane_faults.clear();
    sample.clock_stops.clear();

    // ADC
    bool valid = run_ping_ >= 0 && sync_seen_;
    int64_t g = valid ? int64_t(run_ping_) * period + index_ : -1;
    for (int j = 0; j < 24; ++j) {
        if (!valid) {
            sample.samples[j] = 0;
            continue;
        }
        int element = 24 * board_ + j;
        int64_t table = config_.stimulus[size_t(element) * config_.table_period + g % config_.table_period];
        sample.samples[j] = saturate16(table + noise_[j].value_at(g));
    }

    // EVENTS
    for (size_t i = 0; i < triggers_.size(); ++i) {
        Trigger &trigger = triggers_[i];
        if (trigger.done || !valid || trigger.ping != run_ping_ || trigger.index != index_)
            continue;
        if (trigger.kind == TriggerKind::MISSED_MARKER) {
            skip_marker_ = int(i);
            continue;
        }
        trigger.done = true;
        if (trigger.kind == TriggerKind::CRC_ERROR) {
            sample.corrupt[trigger.lane] = true;
        } else if (trigger.kind == TriggerKind::FRAME_FAULT) {
            sample.lane_faults.push_back(trigger.fault);
        } else if (trigger.kind == TriggerKind::COUNT_JUMP) {
            index_offset_ += trigger.samples;
            sample.index += trigger.samples;
        } else if (trigger.kind == TriggerKind::CLOCK_STOPS) {
            sample.clock_stops = trigger.clocks;
        } else {
            stop_remaining_ = trigger.samples;
        }
    }
    sample.send = stop_remaining_ == 0;
    if (stop_remaining_ > 0)
        --stop_remaining_;
}

// A marker decoded since the last rise gives the sample of this rise index 0, so the frame
// queued before it is the one just before the sync. Its faults are placed here, because that
// frame was built before the marker was known.
void FrontEnd::fault_sync_frame(PendingSample &sample) {
    for (Trigger &trigger : triggers_) {
        if (trigger.done || trigger.index != SYNC_FRAME || trigger.ping != run_ping_ + 1)
            continue;
        trigger.done = true;
        if (trigger.kind == TriggerKind::CRC_ERROR)
            sample.corrupt[trigger.lane] = true;
        else if (trigger.kind == TriggerKind::FRAME_FAULT)
            sample.lane_faults.push_back(trigger.fault);
        notes.push_back("board " + std::string(1, char('A' + board_)) + ": lane " + std::to_string(trigger.lane) +
                        " frame of index " + std::to_string(sample.index & 0xffff) + " faulted just before sync " +
                        std::to_string(trigger.ping));
    }
}

// SERIALIZER

void FrontEnd::queue_frame(const PendingSample &sample, int64_t start, int64_t end) {
    Frame frame;
    frame.start = start;
    frame.end = end;
    frame.send = sample.send;
    if (!frame.send) {
        encoder_fresh_ = true;
        frames_.push_back(frame);
        return;
    }
    if (!frames_.empty() && frames_.back().end != start) {
        // a gap is harmless, an overlap is a fault of this model
        if (frames_.back().end > start) {
            faults.push_back("board " + std::to_string(board_) + ": frames overlap");
            return;
        }
    }

    if (encoder_fresh_) {
        encoder_[0].reset();
        encoder_[1].reset();
        encoder_fresh_ = false;
    }
    for (int lane = 0; lane < 2; ++lane)
        encode_lane(sample, lane, frame.codes[lane]);

    // The serializer keeps time through a stop, so the bits that fall in it are lost.
    int64_t edge = start;
    for (size_t i = 0; i < sample.clock_stops.size(); ++i) {
        int64_t next = edge + int64_t(std::llround(sample.clock_stops[i] * DSP_CLOCK_PS));
        if (i % 2 == 1)
            gaps_.push_back({edge, next});
        edge = next;
    }
    frames_.push_back(frame);
}

void FrontEnd::encode_lane(const PendingSample &sample, int lane, uint16_t *codes) {
    uint8_t body[27];
    int64_t index = sample.index;
    for (const LaneFault &fault : sample.lane_faults)
        if (fault.lane == lane && fault.kind == FaultKind::WRONG_INDEX)
            index = fault.value;
    body[0] = uint8_t(index >> 8);
    body[1] = uint8_t(index);
    body[2] = sample.flags;
    for (int i = 0; i < 12; ++i) {
        uint16_t word = uint16_t(sample.samples[12 * lane + i]);
        body[3 + 2 * i] = uint8_t(word >> 8);
        body[4 + 2 * i] = uint8_t(word);
    }
    uint16_t crc = crc16_ccitt_false(body, sizeof body);
    if (sample.corrupt[lane])
        crc ^= 0x0100;

    // FAULTS AFTER THE CRC
    int replaced = 0;               // character taken by an invalid code or K28.0
    bool control = false;
    for (const LaneFault &fault : sample.lane_faults) {
        if (fault.lane != lane)
            continue;
        if (fault.kind == FaultKind::BIT_FLIP)
            body[fault.character - 1] ^= uint8_t(1u << fault.value);
        else if (fault.kind != FaultKind::WRONG_INDEX) {
            replaced = fault.character;
            control = fault.kind == FaultKind::K28_0;
        }
    }

    // An invalid code is tried in both forms, and the first that leaves no comma out of place
    // is sent, so that the frame keeps its alignment.
    LineEncoder start = encoder_[lane];
    for (int attempt = 0; attempt < (replaced && !control ? 2 : 1); ++attempt) {
        encoder_[lane] = start;
        codes[0] = encoder_[lane].encode(0xbc, true);
        for (int i = 0; i < 27; ++i) {
            if (i + 1 != replaced)
                codes[1 + i] = encoder_[lane].encode(body[i], false);
            else if (control)
                codes[1 + i] = encoder_[lane].encode(0x1c, true);
            else {
                codes[1 + i] = INVALID_CODES[attempt];
                encoder_[lane].set_disparity(INVALID_DISPARITY[attempt]);
            }
        }
        codes[28] = encoder_[lane].encode(uint8_t(crc >> 8), false);
        codes[29] = encoder_[lane].encode(uint8_t(crc), false);
        codes[30] = encoder_[lane].encode(0x00, false);
        codes[31] = encoder_[lane].encode(0x00, false);
        if (!replaced)
            return;

        // comma search over every bit offset of the frame but the first
        bool stray = false;
        for (int offset = 1; offset <= 310 && !stray; ++offset) {
            uint16_t window = 0;
            for (int bit = 0; bit < 10; ++bit) {
                int position = offset + bit;
                window |= uint16_t((codes[position / 10] >> (position % 10)) & 1) << bit;
            }
            stray = window == COMMA_NEGATIVE || window == COMMA_POSITIVE;
        }
        if (!stray)
            return;
    }
    faults.push_back("board " + std::to_string(board_) + ": the code put in character " + std::to_string(replaced) +
                     " makes a comma out of place");
}

bool FrontEnd::in_gap(int64_t time) {
    bool inside = false;
    for (size_t i = 0; i < gaps_.size();) {
        if (gaps_[i].second <= time) {
            gaps_.erase(gaps_.begin() + long(i));
            continue;
        }
        inside |= gaps_[i].first <= time;
        ++i;
    }
    return inside;
}

int64_t FrontEnd::next() const {
    int64_t time = sync_samples_.empty() ? NEVER : sync_samples_.front().first;
    if (!frames_.empty()) {
        const Frame &frame = frames_.front();
        int64_t event;
        if (!frame.send)
            event = frame.start;
        else {
            int64_t span = frame.end - frame.start;
            event = clock_phase_ ? frame.start + span * (2 * bit_ + 1) / 640 : frame.start + span * bit_ / 320;
        }
        if (event < time)
            time = event;
    }
    return time;
}

bool FrontEnd::fire(int64_t now) {
    while (!sync_samples_.empty() && sync_samples_.front().first == now) {
        int level = *pins_.sync & 1;
        if (sync_samples_.front().second == 0) {
            first_half_ = level;
        } else if (first_half_ >= 0) {
            decode_sync_bit(first_half_, level);
            first_half_ = -1;
        }
        sync_samples_.pop_front();
    }

    bool edge = false;
    while (!frames_.empty() && next() == now) {
        Frame &frame = frames_.front();
        if (!frame.send) {
            *pins_.clk = 0;
            *pins_.lane0 = 0;
            *pins_.lane1 = 0;
            frames_.pop_front();
            continue;
        }
        bool held = !gaps_.empty() && in_gap(now);
        if (!clock_phase_) {
            int character = bit_ / 10;
            int position = bit_ % 10;
            *pins_.lane0 = held ? 0 : (frame.codes[0][character] >> position) & 1;
            *pins_.lane1 = held ? 0 : (frame.codes[1][character] >> position) & 1;
            clock_phase_ = true;
        } else {
            uint8_t level = held || (bit_ & 1) ? 0 : 1;
            edge |= *pins_.clk != level;
            *pins_.clk = level;
            clock_phase_ = false;
            if (++bit_ == 320) {
                bit_ = 0;
                ++frames_sent_;
                frames_.pop_front();
            }
        }
    }
    return edge;
}
