#include "rates.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <vector>

namespace {

constexpr double CLOCK_PS = 1e6 / 96;
constexpr double LIVE_PAYLOAD_MBPS = 4.0 * 64 * 30000 * 32 / 1e6;
constexpr int PAYLOAD_BYTES = 5 * 64 * 4;
constexpr int FRAME_BYTES = 8 + 14 + 20 + 8 + 32 + PAYLOAD_BYTES + 4;   // preamble to FCS
constexpr int MINIMUM_GAP = 12;
constexpr double LIVE_LINE_MBPS = LIVE_PAYLOAD_MBPS * (FRAME_BYTES + MINIMUM_GAP) / PAYLOAD_BYTES;
constexpr double TOLERANCE = 0.001;
constexpr double ROW_REFRESH_LIMIT_MS = 64.0;
constexpr int SLOT_ROWS = 16384;
constexpr int ROW_WORDS = 512;
constexpr int64_t RESEND_PAUSE_PS = 1000000000;

class Figures {
public:
    Figures(const std::string &path, const Report &fault, const Report &note)
        : file_(std::fopen(path.c_str(), "w")), fault_(fault), note_(note) {
        if (!file_)
            fault_("cannot write the rate report " + path);
    }
    ~Figures() {
        if (file_)
            std::fclose(file_);
    }

    void put(const std::string &name, double value, const char *unit, int digits = 2) {
        char text[160];
        std::snprintf(text, sizeof text, "%s %.*f %s", name.c_str(), digits, value, unit);
        if (file_)
            std::fprintf(file_, "%s\n", text);
        note_(std::string("rate: ") + text);
    }

    // within TOLERANCE of the wanted figure
    void near(const std::string &name, double value, double wanted) {
        if (std::fabs(value / wanted - 1) > TOLERANCE) {
            char text[160];
            std::snprintf(text, sizeof text, "%s is %.3f, expected %.3f within %.1f %%", name.c_str(), value, wanted,
                          100 * TOLERANCE);
            fault_(text);
        }
    }

    void require(bool good, const std::string &text) {
        if (!good)
            fault_(text);
    }

private:
    FILE *file_;
    const Report &fault_;
    const Report &note_;
};

struct Totals {
    uint64_t live_packets = 0;
    uint64_t live_payload_bits = 0;
    uint64_t live_line_bits = 0;            // with the minimum gap after every frame
    uint64_t resent_packets = 0;
    uint64_t resent_payload_bits = 0;
    uint64_t resent_line_bits = 0;
    uint64_t line_bits = 0;                 // every frame, with the minimum gap
    uint32_t gap_min = UINT32_MAX;
};

// Frames that start in [start, end) of one epoch
Totals count_span(const std::vector<LineFrame> &line, int epoch, int64_t start, int64_t end, int live_ping) {
    Totals totals;
    for (const LineFrame &frame : line) {
        if (frame.epoch != epoch || frame.start < start || frame.start >= end)
            continue;
        uint64_t line_bits = 8 * uint64_t(frame.bytes + MINIMUM_GAP);
        totals.line_bits += line_bits;
        if (frame.start > start)
            totals.gap_min = std::min(totals.gap_min, frame.gap);
        if (frame.kind == LineFrame::live && (live_ping < 0 || int(frame.ping) == live_ping)) {
            ++totals.live_packets;
            totals.live_payload_bits += 8 * uint64_t(frame.beam_bytes);
            totals.live_line_bits += line_bits;
        } else if (frame.kind == LineFrame::resent) {
            ++totals.resent_packets;
            totals.resent_payload_bits += 8 * uint64_t(frame.beam_bytes);
            totals.resent_line_bits += line_bits;
        }
    }
    return totals;
}

double mbps(uint64_t bits, int64_t picoseconds) { return double(bits) * 1e6 / double(picoseconds); }

double sdram_mbps(uint64_t words, int64_t picoseconds) { return mbps(16 * words, picoseconds); }

}  // namespace

void report_rates(const Host &host, const CaseConfig &config, const StoreState &store, const std::string &path,
                  const Report &fault, const Report &note) {
    Figures figures(path, fault, note);
    const std::vector<LineFrame> &line = host.line;
    int epoch = host.epoch;
    bool sdram_known = bool(host.sdram_words);
    figures.require(sdram_known, "no SDRAM model hooks in this build, so the SDRAM rates are not measured");

    // LIVE BEAMS
    // Each compared ping from the start of its first live packet to the start of the first packet
    // of its last range group, so the span holds whole groups of all four sectors.
    for (int ping : config.compare) {
        std::string name = "ping" + std::to_string(ping);
        const LineFrame *first = nullptr, *last_group = nullptr;
        int last = -1;
        for (const LineFrame &frame : line)
            if (frame.kind == LineFrame::live && frame.epoch == epoch && int(frame.ping) == ping)
                last = std::max(last, frame.first_range / 5);
        for (const LineFrame &frame : line) {
            if (frame.kind != LineFrame::live || frame.epoch != epoch || int(frame.ping) != ping)
                continue;
            if (!first)
                first = &frame;
            if (frame.first_range / 5 == last && !last_group)
                last_group = &frame;
        }
        if (!first || last < 1) {
            fault(name + ": too few live packets to measure a rate");
            continue;
        }
        int64_t span = last_group->start - first->start;
        Totals totals = count_span(line, epoch, first->start, last_group->start, ping);
        figures.put(name + "_span", span * 1e-9, "ms", 3);
        figures.put(name + "_live_packets", double(totals.live_packets), "packets", 0);
        figures.put(name + "_live_payload", mbps(totals.live_payload_bits, span), "Mb/s", 3);
        figures.put(name + "_live_line", mbps(totals.live_line_bits, span), "Mb/s", 3);
        figures.put(name + "_line_all_frames", mbps(totals.line_bits, span), "Mb/s", 3);
        figures.put(name + "_gap_min", double(totals.gap_min), "bytes", 0);
        figures.near(name + " live payload rate", mbps(totals.live_payload_bits, span), LIVE_PAYLOAD_MBPS);
        figures.near(name + " live line rate", mbps(totals.live_line_bits, span), LIVE_LINE_MBPS);
        figures.require(totals.live_packets == uint64_t(4 * last), name + ": " + std::to_string(totals.live_packets) +
                                                                     " live packets in the span, expected " +
                                                                     std::to_string(4 * last));
        if (sdram_known) {
            double written = sdram_mbps(last_group->sdram_written - first->sdram_written, span);
            figures.put(name + "_sdram_write", written, "Mb/s", 3);
            figures.put(name + "_sdram_read", sdram_mbps(last_group->sdram_read - first->sdram_read, span), "Mb/s", 3);
            figures.near(name + " SDRAM write rate", written, LIVE_PAYLOAD_MBPS);
        }
    }

    // RESENDS
    // The longest burst of resent packets, from the start of its first packet to the start of
    // its last. A burst ends where the line goes RESEND_PAUSE_PS without a resent packet.
    const LineFrame *first = nullptr, *last = nullptr;
    const LineFrame *burst_first = nullptr, *burst_last = nullptr;
    uint64_t resent = 0, burst = 0, longest = 0;
    for (const LineFrame &frame : line) {
        if (frame.kind != LineFrame::resent || frame.epoch != epoch)
            continue;
        ++resent;
        if (!burst_last || frame.start - burst_last->start > RESEND_PAUSE_PS) {
            burst_first = &frame;
            burst = 0;
        }
        burst_last = &frame;
        if (++burst > longest) {
            longest = burst;
            first = burst_first;
            last = burst_last;
        }
    }
    figures.put("resent_packets", double(resent), "packets", 0);
    figures.put("resend_burst_packets", double(longest), "packets", 0);
    if (first && last != first) {
        int64_t span = last->start - first->start;
        Totals totals = count_span(line, epoch, first->start, last->start, -1);
        figures.put("resend_span", span * 1e-9, "ms", 3);
        figures.put("resend_payload", mbps(totals.resent_payload_bits, span), "Mb/s", 3);
        figures.put("resend_line", mbps(totals.resent_line_bits, span), "Mb/s", 3);
        figures.put("resend_live_payload", mbps(totals.live_payload_bits, span), "Mb/s", 3);
        figures.put("resend_line_all_frames", mbps(totals.line_bits, span), "Mb/s", 3);
        figures.put("resend_gap_min", double(totals.gap_min), "bytes", 0);
        if (sdram_known) {
            double written = sdram_mbps(last->sdram_written - first->sdram_written, span);
            double read = sdram_mbps(last->sdram_read - first->sdram_read, span);
            figures.put("resend_sdram_write", written, "Mb/s", 3);
            figures.put("resend_sdram_read", read, "Mb/s", 3);
            figures.put("resend_sdram_total", written + read, "Mb/s", 3);
        }
    }

    // PING STORE
    int stored = std::min(config.window, SLOT_ROWS);
    int beyond = config.window - stored;
    figures.put("store_rows_written", store.rows_written, "rows", 0);
    figures.put("store_rows_beyond", store.rows_beyond, "rows", 0);
    figures.require(store.rows_written == uint32_t(config.pings * stored),
                    "STORE_ROWS_WRITTEN " + std::to_string(store.rows_written) + ", expected " +
                        std::to_string(config.pings * stored));
    figures.require(store.rows_beyond == uint32_t(config.pings * beyond),
                    "STORE_ROWS_BEYOND " + std::to_string(store.rows_beyond) + ", expected " +
                        std::to_string(config.pings * beyond));
    figures.require((store.status >> 31) == 1 && (store.status & 0x1ffff) == 0,
                    "STORE_STATUS " + std::to_string(store.status) + ": power-up not done, a word fetched late or rows lost");
    // In the shortest legal period the next sync can come before this read, and its ping then
    // holds the slot of the run's last ping but one, being written.
    bool last_held = false;
    for (int slot = 0; slot < 2; ++slot) {
        int ping = int(store.slot_ping[slot]);
        int state = int(store.slot[slot] >> 30), mark = int(store.slot[slot] & 0x7fff);
        figures.put("slot" + std::to_string(slot) + "_ping", ping, "", 0);
        figures.put("slot" + std::to_string(slot) + "_mark", mark, "rows", 0);
        bool complete = state == 2 && mark == stored;
        bool good = ping % 2 == slot && ((ping >= config.pings - 2 && ping < config.pings && complete) ||
                                         (ping == config.pings && state == 1));
        last_held |= good && ping == config.pings - 1;
        figures.require(good, "slot " + std::to_string(slot) + " holds ping " + std::to_string(ping) + " in state " +
                                  std::to_string(state) + " with mark " + std::to_string(mark) + ", expected one of the last " +
                                  "two pings complete with mark " + std::to_string(stored) + " or the next ping being written");
    }
    figures.require(last_held, "the run's last ping is not held complete in the ping store");

    // SDRAM
    uint32_t refresh_gap = store.timing >> 16, write_wait = store.timing & 0xffff;
    figures.put("sdram_refreshes", store.refreshes, "", 0);
    figures.put("sdram_refresh_gap_max", refresh_gap, "clocks", 0);
    figures.put("sdram_write_wait_max", write_wait, "clocks", 0);
    figures.put("sdram_write_wait_max_time", write_wait * CLOCK_PS * 1e-6, "us", 2);
    if (!store.model_known) {
        fault("no SDRAM model hooks in this build, so the row refresh interval is not measured");
        return;
    }
    double interval = double(store.refresh_interval_max) * CLOCK_PS * 1e-9;
    figures.put("sdram_row_refresh_interval_max", interval, "ms", 3);
    figures.put("sdram_rows_refreshed_twice", double(store.rows_refreshed_twice), "rows", 0);
    figures.put("sdram_words_written", double(store.words_written), "words", 0);
    figures.put("sdram_words_read", double(store.words_read), "words", 0);
    figures.require(store.rows_refreshed_twice > 0, "no SDRAM row was refreshed twice, so the refresh interval is unknown");
    figures.require(interval <= ROW_REFRESH_LIMIT_MS, "an SDRAM row went unrefreshed for " + std::to_string(interval) + " ms");
    figures.require(store.words_written == uint64_t(store.rows_written) * ROW_WORDS,
                    "the SDRAM took " + std::to_string(store.words_written) + " words for " +
                        std::to_string(store.rows_written) + " rows");
}
