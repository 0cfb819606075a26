#pragma once

#include <cstdint>
#include <map>
#include <utility>
#include <vector>

#include "source.h"

// PPS pin: a 20 us pulse at every rising edge. Edges come periodically from start(), can stop
// and resume, and the next one can be moved to a given time.
class PpsSource : public Source {
public:
    explicit PpsSource(uint8_t *pin) : pin_(pin) { *pin_ = 0; }

    int64_t next() const override { return next_; }

    bool fire(int64_t time) override {
        if (*pin_) {
            *pin_ = 0;
            next_ = running_ ? rise_ + period_ : NEVER;
            if (moved_ >= 0) {
                next_ = moved_;
                moved_ = -1;
            }
        } else {
            *pin_ = 1;
            rise_ = time;
            rises.push_back(time);
            next_ = time + WIDTH;
        }
        // sampled only at the next clk_dsp edge, so no evaluation is needed now
        return false;
    }

    void start(int64_t first, int64_t period) {
        period_ = period;
        running_ = true;
        next_ = first;
    }
    void stop() {
        running_ = false;
        if (!*pin_)
            next_ = NEVER;
    }
    void resume(int64_t first) { start(first, period_); }
    // the next rising edge comes at this time instead, and the period counts on from it
    void move_next_rise(int64_t time) {
        running_ = true;
        if (*pin_)
            moved_ = time;
        else
            next_ = time;
    }
    bool running() const { return running_; }

    std::vector<int64_t> rises;
    static constexpr int64_t WIDTH = 20000000;

private:
    uint8_t *pin_;
    int64_t period_ = 0;
    int64_t next_ = NEVER;
    int64_t rise_ = 0;
    int64_t moved_ = -1;
    bool running_ = false;
};

// PPS TIMER LATENCIES
// clk_dsp edges as the specification gives them, compared with its text by check_latencies.py
constexpr int PPS_PIN_STAGES = 2;           // synchronizer at the PPS pin
constexpr int PPS_TIMER_STAGES = 1;         // the timer registers the level once more
constexpr int RESET_PIN_EDGES = 3;          // reset_n synchronizer, released on its third edge
constexpr int UNIT_RESET_EDGES = 3;         // the host path's own copy of the clk_dsp reset
constexpr int HOST_PART_RESET_EDGES = 3;    // the PPS timer's copy inside the host path
constexpr int SAMPLE_CLOCK_PIN_STAGES = 1;  // output cell register of the sample clock pins

// Time stamp that the PPS timer must give a ping's sync: the seconds count and the clk_dsp
// ticks since the last PPS edge, or since the reset when no edge has counted yet.
struct PpsStamp {
    uint32_t seconds = 0;
    uint32_t ticks = 0;
    int64_t sync_cycle = 0;
};

using PpsStamps = std::map<std::pair<int, uint32_t>, PpsStamp>;   // (epoch, ping)
