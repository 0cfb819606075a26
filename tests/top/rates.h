#pragma once

#include <cstdint>
#include <functional>
#include <string>

#include "case_config.h"
#include "ethernet.h"

// Ping store registers and the SDRAM model's own counters at the end of a run
struct StoreState {
    uint32_t rows_written = 0;
    uint32_t rows_beyond = 0;
    uint32_t refreshes = 0;
    uint32_t timing = 0;                    // SDRAM_TIMING
    uint32_t status = 0;                    // STORE_STATUS
    uint32_t slot[2] = {};
    uint32_t slot_ping[2] = {};
    bool model_known = false;
    uint64_t words_written = 0;
    uint64_t words_read = 0;
    uint64_t refresh_interval_max = 0;      // clocks between two refreshes of one row
    uint64_t refresh_gap_max = 0;           // clocks between two AUTO REFRESH commands
    uint64_t rows_refreshed_twice = 0;
};

using Report = std::function<void(const std::string &)>;

// Writes one "name value unit" line per figure to path. A figure off the specification's
// rates, or one that cannot be measured, is a fault.
void report_rates(const Host &host, const CaseConfig &config, const StoreState &store, const std::string &path,
                  const Report &fault, const Report &note);
