#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <string>
#include <tuple>
#include <vector>

#include "case_config.h"
#include "pps.h"
#include "source.h"

using Bytes = std::vector<uint8_t>;

uint32_t crc32_ethernet(const uint8_t *data, size_t length);

struct RgmiiPins {
    uint8_t *rxc;
    uint8_t *rx_ctl;
    uint8_t *rxd;
};

// PHY receive side: RXC at 125 MHz with its own frequency offset, data centred between the clock
// edges as in RGMII delay mode, one byte per cycle as a low and a high nibble.
class RgmiiReceive : public Source {
public:
    RgmiiReceive(RgmiiPins pins, double ppm);

    int64_t next() const override;
    bool fire(int64_t now) override;

    void send(const Bytes &frame);          // from the destination address, without FCS
    void stop(int64_t now);                 // RXC held low, the frame on the line is lost
    void resume(int64_t now);
    bool stopped() const { return stopped_; }
    bool in_frame() const { return in_frame_; }
    int64_t frame_started_at() const { return frame_started_at_; }   // RXC edge that takes its first byte
    bool idle() const { return !in_frame_ && queue_.empty(); }
    uint64_t frames_sent() const { return frames_sent_; }
    uint64_t frames_cut() const { return frames_cut_; }

private:
    RgmiiPins pins_;
    int64_t quarter_micro_ps_;              // quarter period in 1e-6 ps
    int64_t origin_ = 0;
    int64_t step_ = 0;
    bool stopped_ = false;
    bool stop_pending_ = false;
    bool frame_starting_ = false;
    int64_t frame_started_at_ = -1;
    std::deque<Bytes> queue_;
    Bytes line_;
    size_t position_ = 0;
    bool in_frame_ = false;
    int gap_ = 12;
    uint8_t byte_ = 0;
    bool valid_ = false;
    uint64_t frames_sent_ = 0;
    uint64_t frames_cut_ = 0;

    int64_t time_of(int64_t step) const { return origin_ + step * quarter_micro_ps_ / 1000000; }
    void load_byte();
};

struct ControlEntry {
    uint32_t address;
    uint32_t data;
};

struct HostAddress {
    uint64_t mac;
    uint32_t ip;
    uint16_t port;
};

struct ControlReply {
    int64_t time = 0;
    uint8_t status = 0;
    std::vector<uint8_t> entry_status;
    std::vector<uint32_t> entry_data;
    Bytes payload;
};

struct BeamPacketInfo {
    int epoch;
    uint32_t ping;
    int sector;
    uint32_t sequence;
    int first_range;
    uint8_t flags;
    uint8_t links_out;
    int64_t time;
};

// A resent packet or an end answer, in arrival order
struct ResendRecord {
    bool end_answer = false;
    int epoch = 0;
    int64_t time = 0;
    bool losses_allowed = false;    // arrived while a reset excused lost frames
    bool stale = false;             // left over from before a clk_dsp reset, arrived before the ping enable
    uint32_t ping = 0;
    int sector = 0;
    int first = 0;
    int count = 0;                  // range samples in the packet, or the entry's count
    uint8_t flags = 0;
    uint8_t links_out = 0;
    uint32_t pps_seconds = 0, pps_ticks = 0;
    uint32_t sequence = 0;          // resend counter, or the datagram's sequence number
    // end answer only
    int entry_index = 0;
    int outcome = 0;
    int sent = 0;
    uint32_t next_resend = 0;
};

// A frame seen on the transmit pins, kept for the rate report
struct LineFrame {
    enum Kind : uint8_t { other, live, resent, end_answer };
    int64_t start = 0;              // TXC edge of the first preamble byte
    uint32_t bytes = 0;             // preamble to FCS
    uint32_t gap = 0;               // idle cycles before it
    uint32_t beam_bytes = 0;        // beam samples carried
    Kind kind = other;
    int epoch = 0;
    uint32_t ping = 0;
    int sector = 0;
    int first_range = 0;
    uint64_t sdram_written = 0;     // SDRAM words at the frame's start
    uint64_t sdram_read = 0;
};

struct LiveHeader {
    uint8_t flags;
    uint8_t links_out;
};

// Host and PHY transmit side: sends ARP, echo and control datagrams, and checks every frame
// that the image sends.
class Host {
public:
    Host(const CaseConfig &config, RgmiiReceive &receive, const int64_t &now);

    // addresses
    uint64_t host_mac = 0x020000aa0064ULL;
    uint32_t host_ip = 0xc0a80164;
    uint16_t control_port = 40000;
    uint16_t beam_port = 50000;
    uint64_t device_mac = 0x0250c2000001ULL;
    uint32_t device_ip = 0xc0a80110;

    // Host 0 is the configured host. Hosts 1 to 4 differ from it in the port, the IP address,
    // the MAC address and all three, and number their datagrams from host << 28 so that no
    // sequence number is shared between hosts.
    static const int HOSTS = 5;
    HostAddress address_of(int host) const;

    // TRANSMIT SAMPLER
    void txc_edge(bool level, uint8_t ctl, uint8_t data);

    // requests
    uint32_t send_control(uint8_t opcode, const std::vector<ControlEntry> &entries, uint32_t sequence, int host = 0);
    uint32_t new_sequence(int host = 0) { return host ? (uint32_t(host) << 28) + other_sequences_[host]++ : next_sequence_++; }
    void send_arp_request();
    void send_echo_request(uint16_t identifier, uint16_t sequence, const Bytes &data);
    void repeat_last_control();

    bool has_reply(uint32_t sequence) const { return replies_.count(sequence) != 0; }
    const ControlReply &reply(uint32_t sequence) const { return replies_.at(sequence); }
    void forget_reply(uint32_t sequence) { replies_.erase(sequence); }
    // the PHY loses the next reply to this sequence number, which the host never sees
    void drop_reply(uint32_t sequence) { drop_sequence_ = sequence; drop_armed_ = true; }
    const Bytes *dropped_reply(uint32_t sequence) const;
    bool arp_answered = false;
    bool echo_answered = false;
    uint64_t control_sent = 0;              // datagrams put on the line since the last epoch
    uint64_t control_answered = 0;

    // losses that a reset in progress excuses
    void allow_losses_until(int64_t time) { if (time > loss_allowed_until_) loss_allowed_until_ = time; }
    void end_losses_at(int64_t time) { loss_allowed_until_ = time; }
    bool losses_allowed() const { return now_ <= loss_allowed_until_; }
    // whole beam packets that the transmit FIFO had no room for, but no torn frame
    void allow_drops_until(int64_t time) { if (time > drop_allowed_until_) drop_allowed_until_ = time; }
    bool drops_allowed() const { return now_ <= drop_allowed_until_; }
    void new_epoch();                       // clk_dsp reset: sequence and ping numbers restart

    // BEAM PACKETS
    int epoch = 0;
    int front_end_ping = -1;                // run ping of board A, set by the bench
    std::vector<BeamPacketInfo> packets;
    uint64_t beam_packets = 0;              // received in the current epoch
    uint64_t sequence_gaps = 0;             // missing sequence numbers in the current epoch
    uint64_t sample_mismatches = 0;
    std::vector<int16_t> received;          // compared pings in the layout of expected.bin
    uint64_t samples_compared = 0;
    uint64_t frames_torn = 0;
    uint64_t frames_received = 0;
    bool transmit_active() const { return in_frame_; }
    uint64_t last_packet_count(int ping, int sector) const;
    uint64_t skipped_ranges(int ping, int sector) const;     // ranges of packets lost within the stream
    int flags_of_last_packet(int ping, int sector) const;   // -1 when the packet never came
    uint8_t flags_seen[4] = {};             // OR of every flags byte per sector, current epoch
    // PPS stamp of each ping from its live packets, which every resent packet of the ping must
    // carry, and the live headers, both kept per epoch
    std::map<std::pair<int, uint32_t>, std::pair<uint32_t, uint32_t>> ping_stamp;
    std::map<std::tuple<int, uint32_t, int, int>, LiveHeader> live_headers;   // epoch, ping, sector, first range

    // LINE RATES
    std::vector<LineFrame> line;
    std::function<void(uint64_t &, uint64_t &)> sdram_words;    // words written and read so far, if known

    // RESENDS
    std::vector<ResendRecord> resends;      // every epoch
    uint64_t resent_packets = 0;            // received in the current epoch
    uint64_t resend_gaps = 0;               // resend counter values missing in the current epoch
    uint64_t resent_mismatches = 0;
    uint64_t resent_compared = 0;
    uint64_t end_answers = 0;               // received in the current epoch
    uint64_t stale_resends = 0;
    void restart_resend_counter() { resend_counting_ = true; have_resend_counter_ = false; }
    // first frame that starts after a given time, for the first-cycle check of the transmit port
    void watch_first_frame(int64_t time) { watch_time_ = time; watched_start_ = -1; watched_done_ = false; }
    bool watched_done() const { return watched_done_; }
    bool watched_good() const { return watched_good_; }
    int64_t watched_start() const { return watched_start_; }

    // time stamps that the PPS timer must give each ping's sync, kept by the bench from the pins
    const PpsStamps *stamps = nullptr;
    bool pps_driven = false;
    uint64_t stamps_checked = 0;
    void check_stamp(uint32_t ping, uint32_t seconds, uint32_t ticks, const char *where);

    std::vector<std::string> faults;
    std::vector<std::string> notes;
    void fault(const std::string &text);

private:
    const CaseConfig &config_;
    RgmiiReceive &receive_;
    const int64_t &now_;
    uint32_t next_sequence_ = 1;
    uint32_t other_sequences_[HOSTS] = {};
    uint16_t ip_identification_ = 1;
    int64_t loss_allowed_until_ = -1;
    int64_t drop_allowed_until_ = -1;
    uint32_t drop_sequence_ = 0;
    bool drop_armed_ = false;
    std::map<uint32_t, Bytes> dropped_replies_;
    int64_t watch_time_ = -1;
    int64_t watched_start_ = -1;
    bool watched_done_ = false;
    bool watched_good_ = false;
    int64_t frame_start_time_ = 0;
    LineFrame line_frame_;

    struct Request {
        int host;
        uint8_t opcode;
        std::vector<ControlEntry> entries;
        Bytes frame;
    };
    std::map<uint32_t, Request> requests_;
    std::map<uint32_t, int> transmissions_;
    std::map<uint32_t, ControlReply> replies_;
    Bytes last_control_frame_;
    Bytes echo_data_;
    uint16_t echo_identifier_ = 0, echo_sequence_ = 0;

    // transmit line
    bool rise_seen_ = false;
    uint8_t rise_ctl_ = 0, rise_data_ = 0;
    bool in_frame_ = false;
    bool frame_error_ = false;
    Bytes frame_;
    uint64_t idle_cycles_ = 1000;
    uint64_t gap_before_ = 0;

    // beam bookkeeping
    bool have_sequence_ = false;
    int64_t last_ping_ = -1;
    uint32_t expected_sequence_ = 0;
    struct Stream {
        int next_first = 0;
        uint64_t gaps_before = 0;                       // sequence gaps counted at the last packet
        uint64_t skipped = 0;                           // ranges of packets lost within the stream
        std::vector<std::pair<int, uint8_t>> flags;     // first range, flags
    };
    std::map<std::pair<uint32_t, int>, Stream> streams_;
    int mismatch_reports_ = 0;

    Bytes ipv4_udp(uint64_t destination_mac, uint32_t destination_ip, uint16_t source_port,
                   uint16_t destination_port, const Bytes &payload, int host = 0);
    void end_frame();
    void check_transmitted();
    void check_frame(const Bytes &frame);
    void check_arp(const Bytes &frame);
    void check_ipv4(const Bytes &frame);
    void check_control_reply(const Bytes &payload, int host);
    void check_beam_packet(const Bytes &payload);
    void check_resent_packet(const Bytes &payload);
    void check_end_answer(const Bytes &payload);
    bool compare_beams(const uint8_t *samples, uint32_t ping, int sector, int first, int count, bool resent);
    bool have_resend_counter_ = false;
    bool resend_counting_ = true;
    uint32_t expected_resend_ = 0;
    void check_echo_reply(const Bytes &packet);
};
