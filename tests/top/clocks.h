#pragma once

#include <cstdint>

#include "source.h"

// clk_dsp at exactly four times ref_clk_24m and phase-locked to it, and the SDRAM clock 210 degrees
// after it as PLL A places it. Edges fall on twelfths of the 96 MHz period, edge k at
// floor(k * 31250 / 36) ps, so they never drift.
class DspClock : public Source {
public:
    DspClock(uint8_t *clk_dsp, uint8_t *sdram_clk, uint8_t *ref_clk)
        : clk_dsp_(clk_dsp), sdram_clk_(sdram_clk), ref_clk_(ref_clk) {
        *clk_dsp_ = 0;
        *sdram_clk_ = 1;
        *ref_clk_ = 0;
    }

    int64_t next() const override {
        static const int64_t twelfth[4] = {0, 1, 6, 7};
        return origin_ + ((event_ >> 2) * 12 + twelfth[event_ & 3]) * 31250 / 36;
    }

    bool fire(int64_t) override {
        switch (event_ & 3) {
        case 0:
        case 2: {
            bool rising = (half_ & 1) == 0;
            *clk_dsp_ = rising;
            *ref_clk_ = (half_ & 7) < 4;
            if (rising)
                ++cycles;
            ++half_;
            break;
        }
        case 1: *sdram_clk_ = 0; break;
        default: *sdram_clk_ = 1; break;
        }
        ++event_;
        return true;
    }

    uint64_t cycles = 0;

private:
    uint8_t *clk_dsp_, *sdram_clk_, *ref_clk_;
    int64_t origin_ = 5000;
    int64_t half_ = 0;
    int64_t event_ = 0;
};

// eth_tx_clk at five times eth_clk_25m, and eth_txc_clk 90 degrees after it, from a crystal with
// its own frequency offset. Steps are quarter periods of 125 MHz.
class EthTransmitClock : public Source {
public:
    EthTransmitClock(uint8_t *tx_clk, uint8_t *txc_clk, uint8_t *crystal, double ppm)
        : tx_clk_(tx_clk), txc_clk_(txc_clk), crystal_(crystal) {
        quarter_micro_ps_ = int64_t(2000000000.0 * (1.0 + ppm * 1e-6));
        *tx_clk_ = 0;
        *txc_clk_ = 0;
        *crystal_ = 0;
    }

    int64_t next() const override { return origin_ + step_ * quarter_micro_ps_ / 1000000; }

    bool fire(int64_t) override {
        switch (step_ & 3) {
        case 0: *tx_clk_ = 1; break;
        case 1: *txc_clk_ = 1; break;
        case 2: *tx_clk_ = 0; break;
        default: *txc_clk_ = 0; break;
        }
        if (step_ % 20 == 0)
            *crystal_ = 1;
        else if (step_ % 20 == 10)
            *crystal_ = 0;
        ++step_;

        // a stall starts with both clocks low, before the next rising edge
        if ((step_ & 3) == 0 && stall_cycles_ > 0) {
            origin_ += stall_cycles_ * 4 * quarter_micro_ps_ / 1000000;
            stall_cycles_ = 0;
        }
        return true;
    }

    void stall(int64_t cycles) { stall_cycles_ += cycles; }

private:
    uint8_t *tx_clk_, *txc_clk_, *crystal_;
    int64_t quarter_micro_ps_;
    int64_t origin_ = 3100;
    int64_t step_ = 0;
    int64_t stall_cycles_ = 0;
};
