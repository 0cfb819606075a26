#include "ethernet.h"

#include <algorithm>
#include <cstdio>
#include <cstring>

namespace {

constexpr uint16_t BEAM_SOURCE_PORT = 0x4d42;
constexpr uint16_t CONTROL_PORT = 0x4d43;
constexpr size_t BEAM_PAYLOAD = 32 + 1280;

void put16(Bytes &bytes, uint32_t value) {
    bytes.push_back(uint8_t(value >> 8));
    bytes.push_back(uint8_t(value));
}

void put32(Bytes &bytes, uint32_t value) {
    put16(bytes, value >> 16);
    put16(bytes, value & 0xffff);
}

void put_mac(Bytes &bytes, uint64_t mac) {
    for (int i = 5; i >= 0; --i)
        bytes.push_back(uint8_t(mac >> (8 * i)));
}

uint32_t get16(const uint8_t *p) { return uint32_t(p[0]) << 8 | p[1]; }
uint32_t get32(const uint8_t *p) { return get16(p) << 16 | get16(p + 2); }
uint64_t get_mac(const uint8_t *p) { return uint64_t(get16(p)) << 32 | get32(p + 2); }

uint32_t ones_sum(const uint8_t *data, size_t length, uint32_t sum = 0) {
    for (size_t i = 0; i + 1 < length; i += 2)
        sum += get16(data + i);
    if (length & 1)
        sum += uint32_t(data[length - 1]) << 8;
    return sum;
}

uint16_t fold(uint32_t sum) {
    while (sum >> 16)
        sum = (sum & 0xffff) + (sum >> 16);
    return uint16_t(sum);
}

std::string hex(uint64_t value) {
    char text[24];
    std::snprintf(text, sizeof text, "0x%llx", (unsigned long long)value);
    return text;
}

}  // namespace

uint32_t crc32_ethernet(const uint8_t *data, size_t length) {
    static uint32_t table[256];
    static bool ready = false;
    if (!ready) {
        for (uint32_t i = 0; i < 256; ++i) {
            uint32_t value = i;
            for (int bit = 0; bit < 8; ++bit)
                value = (value & 1) ? (value >> 1) ^ 0xedb88320u : value >> 1;
            table[i] = value;
        }
        ready = true;
    }
    uint32_t crc = 0xffffffffu;
    for (size_t i = 0; i < length; ++i)
        crc = table[(crc ^ data[i]) & 0xff] ^ (crc >> 8);
    return ~crc;
}

// RECEIVE LINE

RgmiiReceive::RgmiiReceive(RgmiiPins pins, double ppm) : pins_(pins) {
    quarter_micro_ps_ = int64_t(2000000000.0 * (1.0 + ppm * 1e-6));
    origin_ = 1234;
    *pins_.rxc = 0;
    *pins_.rx_ctl = 0;
    *pins_.rxd = 0;
}

int64_t RgmiiReceive::next() const { return stopped_ ? NEVER : time_of(step_); }

void RgmiiReceive::send(const Bytes &frame) { queue_.push_back(frame); }

void RgmiiReceive::stop(int64_t now) {
    (void)now;
    stop_pending_ = true;
}

void RgmiiReceive::resume(int64_t now) {
    if (!stopped_)
        return;
    stopped_ = false;
    origin_ = now + 2000 - step_ * quarter_micro_ps_ / 1000000;
}

void RgmiiReceive::load_byte() {
    if (!in_frame_ && !queue_.empty() && gap_ >= 12) {
        const Bytes &frame = queue_.front();
        line_.assign(7, 0x55);
        line_.push_back(0xd5);
        line_.insert(line_.end(), frame.begin(), frame.end());
        uint32_t fcs = crc32_ethernet(frame.data(), frame.size());
        for (int i = 0; i < 4; ++i)
            line_.push_back(uint8_t(fcs >> (8 * i)));
        queue_.pop_front();
        position_ = 0;
        in_frame_ = true;
        frame_starting_ = true;
    }
    if (in_frame_) {
        byte_ = line_[position_++];
        valid_ = true;
        if (position_ == line_.size()) {
            in_frame_ = false;
            gap_ = 0;
            ++frames_sent_;
        }
    } else {
        byte_ = 0;
        valid_ = false;
        if (gap_ < 1000)
            ++gap_;
    }
}

bool RgmiiReceive::fire(int64_t now) {
    bool edge = false;
    switch (step_ & 3) {
    case 0:
        *pins_.rxc = 1;
        edge = true;
        if (frame_starting_) {
            frame_starting_ = false;
            frame_started_at_ = now;
        }
        break;
    case 1:
        *pins_.rxd = byte_ >> 4;
        *pins_.rx_ctl = valid_;
        break;
    case 2:
        *pins_.rxc = 0;
        edge = true;
        break;
    default:
        // The clock stops low after a falling edge, and the frame on the line is lost. The stop
        // lasts microseconds, so the line counts as idle for a whole gap when it resumes.
        if (stop_pending_) {
            stop_pending_ = false;
            stopped_ = true;
            if (in_frame_)
                ++frames_cut_;
            in_frame_ = false;
            gap_ = 12;
            byte_ = 0;
            valid_ = false;
            *pins_.rxd = 0;
            *pins_.rx_ctl = 0;
            ++step_;
            return false;
        }
        load_byte();
        *pins_.rxd = byte_ & 0xf;
        *pins_.rx_ctl = valid_;
        break;
    }
    ++step_;
    return edge;
}

// HOST

Host::Host(const CaseConfig &config, RgmiiReceive &receive, const int64_t &now)
    : config_(config), receive_(receive), now_(now) {}

void Host::fault(const std::string &text) {
    char stamp[48];
    std::snprintf(stamp, sizeof stamp, "[%.3f us] ", double(now_) * 1e-6);
    faults.push_back(stamp + text);
}

void Host::new_epoch() {
    ++epoch;
    have_sequence_ = false;
    last_ping_ = -1;
    front_end_ping = -1;
    beam_packets = 0;
    sequence_gaps = 0;
    streams_.clear();
    std::memset(flags_seen, 0, sizeof flags_seen);
    resent_packets = 0;
    resend_gaps = 0;
    end_answers = 0;
    have_resend_counter_ = false;
    resend_counting_ = false;
    control_sent = 0;
    control_answered = 0;
}

HostAddress Host::address_of(int host) const {
    HostAddress address = {host_mac, host_ip, control_port};
    if (host == 1 || host == 4)
        address.port = uint16_t(control_port + host);
    if (host == 2 || host == 4)
        address.ip = host_ip + uint32_t(host);
    if (host == 3 || host == 4)
        address.mac = host_mac + uint64_t(host);
    return address;
}

Bytes Host::ipv4_udp(uint64_t destination_mac, uint32_t destination_ip, uint16_t source_port,
                     uint16_t destination_port, const Bytes &payload, int host) {
    HostAddress source = address_of(host);
    Bytes frame;
    put_mac(frame, destination_mac);
    put_mac(frame, source.mac);
    put16(frame, 0x0800);
    size_t ip = frame.size();
    put16(frame, 0x4500);
    put16(frame, uint32_t(20 + 8 + payload.size()));
    put16(frame, ip_identification_++);
    put16(frame, 0x4000);
    put16(frame, 0x4011);
    put16(frame, 0);
    put32(frame, source.ip);
    put32(frame, destination_ip);
    uint16_t checksum = uint16_t(~fold(ones_sum(&frame[ip], 20)));
    frame[ip + 10] = uint8_t(checksum >> 8);
    frame[ip + 11] = uint8_t(checksum);
    put16(frame, source_port);
    put16(frame, destination_port);
    put16(frame, uint32_t(8 + payload.size()));
    put16(frame, 0);
    frame.insert(frame.end(), payload.begin(), payload.end());
    while (frame.size() < 60)
        frame.push_back(0);
    return frame;
}

uint32_t Host::send_control(uint8_t opcode, const std::vector<ControlEntry> &entries, uint32_t sequence, int host) {
    Bytes payload;
    put16(payload, 0x4d43);
    payload.push_back(opcode);
    payload.push_back(uint8_t(entries.size()));
    put32(payload, sequence);
    for (const ControlEntry &entry : entries) {
        put32(payload, entry.address);
        put32(payload, entry.data);
    }
    Bytes frame = ipv4_udp(device_mac, device_ip, address_of(host).port, CONTROL_PORT, payload, host);
    requests_[sequence] = {host, opcode, entries, frame};
    ++transmissions_[sequence];
    ++control_sent;
    last_control_frame_ = frame;
    receive_.send(frame);
    return sequence;
}

void Host::repeat_last_control() {
    uint32_t sequence = get32(&last_control_frame_[14 + 20 + 8 + 4]);
    ++transmissions_[sequence];
    ++control_sent;
    receive_.send(last_control_frame_);
}

void Host::send_arp_request() {
    Bytes frame;
    put_mac(frame, 0xffffffffffffULL);
    put_mac(frame, host_mac);
    put16(frame, 0x0806);
    put16(frame, 1);
    put16(frame, 0x0800);
    frame.push_back(6);
    frame.push_back(4);
    put16(frame, 1);
    put_mac(frame, host_mac);
    put32(frame, host_ip);
    put_mac(frame, 0);
    put32(frame, device_ip);
    while (frame.size() < 60)
        frame.push_back(0);
    arp_answered = false;
    receive_.send(frame);
}

void Host::send_echo_request(uint16_t identifier, uint16_t sequence, const Bytes &data) {
    Bytes frame;
    put_mac(frame, device_mac);
    put_mac(frame, host_mac);
    put16(frame, 0x0800);
    size_t ip = frame.size();
    put16(frame, 0x4500);
    put16(frame, uint32_t(20 + 8 + data.size()));
    put16(frame, ip_identification_++);
    put16(frame, 0);
    put16(frame, 0x4001);
    put16(frame, 0);
    put32(frame, host_ip);
    put32(frame, device_ip);
    uint16_t checksum = uint16_t(~fold(ones_sum(&frame[ip], 20)));
    frame[ip + 10] = uint8_t(checksum >> 8);
    frame[ip + 11] = uint8_t(checksum);
    size_t icmp = frame.size();
    frame.push_back(8);
    frame.push_back(0);
    put16(frame, 0);
    put16(frame, identifier);
    put16(frame, sequence);
    frame.insert(frame.end(), data.begin(), data.end());
    checksum = uint16_t(~fold(ones_sum(&frame[icmp], frame.size() - icmp)));
    frame[icmp + 2] = uint8_t(checksum >> 8);
    frame[icmp + 3] = uint8_t(checksum);
    while (frame.size() < 60)
        frame.push_back(0);
    echo_identifier_ = identifier;
    echo_sequence_ = sequence;
    echo_data_ = data;
    echo_answered = false;
    receive_.send(frame);
}

// TRANSMIT LINE

void Host::txc_edge(bool level, uint8_t ctl, uint8_t data) {
    if (level) {
        rise_ctl_ = ctl & 1;
        rise_data_ = data & 0xf;
        rise_seen_ = true;
        return;
    }
    if (!rise_seen_)
        return;
    rise_seen_ = false;

    uint8_t byte = uint8_t(rise_data_ | (data & 0xf) << 4);
    bool enable = rise_ctl_;
    bool error = rise_ctl_ != (ctl & 1);
    if (enable) {
        if (!in_frame_) {
            in_frame_ = true;
            frame_.clear();
            frame_error_ = false;
            gap_before_ = idle_cycles_;
            frame_start_time_ = now_;
            line_frame_ = LineFrame();
            line_frame_.start = now_;
            line_frame_.gap = uint32_t(idle_cycles_);
            line_frame_.epoch = epoch;
            if (sdram_words)
                sdram_words(line_frame_.sdram_written, line_frame_.sdram_read);
            if (watch_time_ >= 0 && watched_start_ < 0 && now_ > watch_time_)
                watched_start_ = now_;
        }
        frame_.push_back(byte);
        frame_error_ |= error;
    } else {
        if (in_frame_) {
            in_frame_ = false;
            idle_cycles_ = 0;
            end_frame();
        }
        ++idle_cycles_;
    }
}

void Host::end_frame() {
    ++frames_received;
    line_frame_.bytes = uint32_t(frame_.size());
    check_transmitted();
    line.push_back(line_frame_);
}

void Host::check_transmitted() {
    bool watched = watched_start_ == frame_start_time_ && !watched_done_;
    std::string problem;
    if (frame_error_)
        problem = "frame marked with TX_ER";
    else if (frame_.size() < 8 + 64)
        problem = "frame of " + std::to_string(frame_.size()) + " bytes";
    else if (std::memcmp(frame_.data(), "\x55\x55\x55\x55\x55\x55\x55\xd5", 8) != 0)
        problem = "bad preamble or SFD";
    else {
        uint32_t fcs = crc32_ethernet(&frame_[8], frame_.size() - 12);
        uint32_t sent = uint32_t(frame_[frame_.size() - 4]) | uint32_t(frame_[frame_.size() - 3]) << 8 |
                        uint32_t(frame_[frame_.size() - 2]) << 16 | uint32_t(frame_[frame_.size() - 1]) << 24;
        if (fcs != sent)
            problem = "FCS error";
    }
    if (watched) {
        watched_done_ = true;
        watched_good_ = problem.empty();
    }
    if (!problem.empty()) {
        if (losses_allowed())
            ++frames_torn;
        else
            fault("transmit: " + problem);
        return;
    }
    if (gap_before_ < 12 && frames_received > 1)
        fault("transmit: inter-frame gap of " + std::to_string(gap_before_) + " cycles");
    Bytes frame(frame_.begin() + 8, frame_.end() - 4);
    check_frame(frame);
}

void Host::check_frame(const Bytes &frame) {
    uint32_t type = get16(&frame[12]);
    if (type == 0x0806)
        check_arp(frame);
    else if (type == 0x0800)
        check_ipv4(frame);
    else
        fault("transmit: EtherType " + hex(type));
}

void Host::check_arp(const Bytes &frame) {
    const uint8_t *arp = &frame[14];
    if (get_mac(&frame[0]) != host_mac || get_mac(&frame[6]) != device_mac || get16(arp) != 1 ||
        get16(arp + 2) != 0x0800 || arp[4] != 6 || arp[5] != 4 || get16(arp + 6) != 2 ||
        get_mac(arp + 8) != device_mac || get32(arp + 14) != device_ip || get_mac(arp + 18) != host_mac ||
        get32(arp + 24) != host_ip) {
        fault("ARP reply fields wrong");
        return;
    }
    arp_answered = true;
}

void Host::check_ipv4(const Bytes &frame) {
    const uint8_t *ip = &frame[14];
    if (frame.size() < 14 + 20 || ip[0] != 0x45) {
        fault("IPv4 header version or length");
        return;
    }
    uint32_t total = get16(ip + 2);
    if (total < 28 || 14 + total > frame.size() || (frame.size() > 60 && 14 + total != frame.size())) {
        fault("IPv4 total length " + std::to_string(total) + " in a frame of " + std::to_string(frame.size()));
        return;
    }
    if (fold(ones_sum(ip, 20)) != 0xffff) {
        fault("IPv4 header checksum");
        return;
    }
    if ((get16(ip + 6) & 0x3fff) != 0 || ip[8] == 0) {
        fault("IPv4 fragment or TTL field");
        return;
    }
    uint64_t to_mac = get_mac(&frame[0]);
    uint32_t to_ip = get32(ip + 16);
    bool known = false;
    for (int host = 0; host < HOSTS; ++host)
        known |= address_of(host).mac == to_mac && address_of(host).ip == to_ip;
    bool main_host = to_mac == host_mac && to_ip == host_ip;
    if (get_mac(&frame[6]) != device_mac || get32(ip + 12) != device_ip || !known) {
        fault("IPv4 addresses: to " + hex(get_mac(&frame[0])) + "/" + hex(get32(ip + 16)) + " from " +
              hex(get_mac(&frame[6])) + "/" + hex(get32(ip + 12)));
        return;
    }

    if (ip[9] == 1 && main_host) {
        check_echo_reply(Bytes(ip + 20, ip + total));
        return;
    }
    if (ip[9] != 17) {
        fault("IPv4 protocol " + std::to_string(ip[9]));
        return;
    }
    const uint8_t *udp = ip + 20;
    uint32_t length = get16(udp + 4);
    if (length != total - 20) {
        fault("UDP length " + std::to_string(length) + " in an IPv4 packet of " + std::to_string(total));
        return;
    }
    if (get16(udp + 6) != 0) {
        uint32_t sum = ones_sum(ip + 12, 8);
        sum += 17 + length;
        if (fold(ones_sum(udp, length, sum)) != 0xffff) {
            fault("UDP checksum");
            return;
        }
    }
    Bytes payload(udp + 8, udp + length);
    uint32_t source = get16(udp), destination = get16(udp + 2);
    int reply_host = -1;
    for (int host = 0; host < HOSTS; ++host) {
        HostAddress address = address_of(host);
        if (address.mac == to_mac && address.ip == to_ip && address.port == destination)
            reply_host = host;
    }
    if (source == CONTROL_PORT && reply_host >= 0)
        check_control_reply(payload, reply_host);
    else if (source == BEAM_SOURCE_PORT && destination == beam_port && main_host)
        check_beam_packet(payload);
    else if (source == CONTROL_PORT && destination == beam_port && main_host)
        check_end_answer(payload);
    else
        fault("UDP ports " + std::to_string(source) + " to " + std::to_string(destination));
}

void Host::check_echo_reply(const Bytes &packet) {
    if (packet.size() < 8 || packet[0] != 0 || packet[1] != 0 || fold(ones_sum(packet.data(), packet.size())) != 0xffff ||
        get16(&packet[4]) != echo_identifier_ || get16(&packet[6]) != echo_sequence_ ||
        Bytes(packet.begin() + 8, packet.end()) != echo_data_) {
        fault("ICMP echo reply wrong");
        return;
    }
    echo_answered = true;
}

// CONTROL REPLIES

void Host::check_control_reply(const Bytes &payload, int host) {
    if (payload.size() < 9) {
        fault("control reply of " + std::to_string(payload.size()) + " bytes");
        return;
    }
    uint32_t sequence = get32(&payload[4]);
    auto request = requests_.find(sequence);
    if (request == requests_.end()) {
        fault("control reply with sequence " + std::to_string(sequence) + " that was never sent");
        return;
    }
    int &sent = transmissions_[sequence];
    if (sent <= 0) {
        fault("control reply with sequence " + std::to_string(sequence) + " answered more often than sent");
        return;
    }
    --sent;
    const Request &asked = request->second;
    if (asked.host != host) {
        fault("control reply with sequence " + std::to_string(sequence) + " of host " + std::to_string(asked.host) +
              " sent to host " + std::to_string(host));
        return;
    }
    const Bytes &frame = asked.frame;
    if (!std::equal(payload.begin(), payload.begin() + 8, frame.begin() + 42)) {
        fault("control reply header differs from the request, sequence " + std::to_string(sequence));
        return;
    }

    if (drop_armed_ && drop_sequence_ == sequence) {
        drop_armed_ = false;
        dropped_replies_[sequence] = payload;
        ++control_answered;
        return;
    }

    ControlReply reply;
    reply.time = now_;
    reply.status = payload[8];
    reply.payload = payload;
    size_t count = asked.entries.size();
    size_t expected = reply.status == 0 ? 9 + 5 * count : 9;
    if (payload.size() != expected) {
        fault("control reply of " + std::to_string(payload.size()) + " bytes with status " +
              std::to_string(reply.status) + ", expected " + std::to_string(expected));
        return;
    }
    if (reply.status == 0)
        for (size_t i = 0; i < count; ++i) {
            reply.entry_status.push_back(payload[9 + 5 * i]);
            reply.entry_data.push_back(get32(&payload[10 + 5 * i]));
        }
    auto earlier = replies_.find(sequence);
    if (earlier != replies_.end() && earlier->second.payload != payload && !losses_allowed())
        fault("repeated control datagram " + std::to_string(sequence) + " answered differently");
    replies_[sequence] = reply;
    ++control_answered;
}

const Bytes *Host::dropped_reply(uint32_t sequence) const {
    auto found = dropped_replies_.find(sequence);
    return found == dropped_replies_.end() ? nullptr : &found->second;
}

// BEAM PACKETS

uint64_t Host::skipped_ranges(int ping, int sector) const {
    auto stream = streams_.find({uint32_t(ping), sector});
    return stream == streams_.end() ? 0 : stream->second.skipped;
}

uint64_t Host::last_packet_count(int ping, int sector) const {
    auto stream = streams_.find({uint32_t(ping), sector});
    return stream == streams_.end() ? 0 : stream->second.flags.size();
}

int Host::flags_of_last_packet(int ping, int sector) const {
    auto stream = streams_.find({uint32_t(ping), sector});
    if (stream == streams_.end() || stream->second.flags.empty())
        return -1;
    const auto &last = stream->second.flags.back();
    int last_first = (config_.window - 1) / 5 * 5;
    return last.first == last_first ? last.second : -1;
}

void Host::check_stamp(uint32_t ping, uint32_t seconds, uint32_t ticks, const char *where) {
    if (!stamps) {
        fault(std::string("no PPS timer model, so the time stamp cannot be checked") + where);
        return;
    }
    auto found = stamps->find({epoch, ping});
    if (found == stamps->end()) {
        fault(std::string("no sync of this ping was seen, so its time stamp is unknown") + where);
        return;
    }
    const PpsStamp &stamp = found->second;
    if (seconds != stamp.seconds || ticks != stamp.ticks)
        fault("PPS stamp " + std::to_string(seconds) + " s " + std::to_string(ticks) + " ticks, expected " +
              std::to_string(stamp.seconds) + " s " + std::to_string(stamp.ticks) + " ticks" + where);
    ++stamps_checked;
}

void Host::check_beam_packet(const Bytes &payload) {
    if (payload.size() < 32 || (payload.size() - 32) % 256 != 0 || payload.size() > BEAM_PAYLOAD) {
        fault("beam packet of " + std::to_string(payload.size()) + " bytes");
        return;
    }
    const uint8_t *header = payload.data();
    uint32_t magic = get16(header);
    int sector = header[3];
    uint32_t ping = get32(header + 4);
    uint32_t sequence = get32(header + 8);
    int first = int(get16(header + 12));
    uint8_t flags = header[15];
    int16_t remainder = int16_t(get16(header + 24));
    uint8_t links_out = header[26];
    char where[96];
    std::snprintf(where, sizeof where, " (ping %u sector %d range %d sequence %u)", ping, sector, first, sequence);

    if (flags & 0x02) {
        check_resent_packet(payload);
        return;
    }

    // only the last packet of a window that is not a multiple of 5 is short
    int count = first < config_.window ? std::min(5, config_.window - first) : 5;
    if (magic != 0x4d42 || header[2] != 1 || sector > 3 || header[14] != count || header[27] != 64 ||
        get32(header + 28) != 0 || payload.size() != 32 + 256 * size_t(count)) {
        fault(std::string("beam packet header: magic, version, sector, counts or reserved word") + where);
        return;
    }
    ++beam_packets;

    // SEQUENCE
    bool gaps_allowed = losses_allowed() || drops_allowed();
    if (!have_sequence_) {
        if (sequence != 0 && !losses_allowed())
            fault(std::string("first beam packet after the ping enable is not sequence 0") + where);
        have_sequence_ = true;
    } else if (sequence != expected_sequence_) {
        if (sequence > expected_sequence_ && gaps_allowed)
            sequence_gaps += sequence - expected_sequence_;
        else
            fault("beam sequence " + std::to_string(sequence) + " after " +
                  std::to_string(expected_sequence_ - 1) + where);
    }
    expected_sequence_ = sequence + 1;

    // A ping's last range sample is formed before the next sync, so its packets leave during the
    // ping or just after the next sync.
    if (front_end_ping >= 0 && int64_t(ping) != front_end_ping && int64_t(ping) + 1 != front_end_ping)
        fault("ping number while the front ends are in ping " + std::to_string(front_end_ping) + where);
    if (int64_t(ping) < last_ping_)
        fault("ping number went back from " + std::to_string(last_ping_) + where);
    last_ping_ = ping;

    // HEADER FIELDS
    int64_t offset = config_.tx_offset_of(int(ping), sector);
    int64_t whole = (offset + 1600) / 3200;
    if (remainder != offset - 3200 * whole)
        fault("transmit offset remainder " + std::to_string(remainder) + ", expected " +
              std::to_string(offset - 3200 * whole) + where);
    check_stamp(ping, get32(header + 16), get32(header + 20), where);
    auto stamp = ping_stamp.find({epoch, ping});
    if (stamp == ping_stamp.end())
        ping_stamp[{epoch, ping}] = {get32(header + 16), get32(header + 20)};
    else if (stamp->second != std::make_pair(get32(header + 16), get32(header + 20)))
        fault(std::string("PPS stamp differs from the ping's earlier packets") + where);
    live_headers[std::make_tuple(epoch, ping, sector, first)] = {flags, links_out};
    if (links_out != 0 && !(flags & 0x01))
        fault(std::string("links out of use but the ping is not flagged invalid") + where);
    if (links_out > 15)
        fault(std::string("links-out field has bits above board D") + where);
    flags_seen[sector] |= flags;

    Stream &stream = streams_[{ping, sector}];
    // packets skipped in this stream must be among the sequence numbers lost or dropped
    uint64_t skipped = first > stream.next_first ? uint64_t(first - stream.next_first) / 5 : 0;
    if (first != stream.next_first && !(skipped > 0 && skipped <= sequence_gaps - stream.gaps_before))
        fault("first range " + std::to_string(first) + ", expected " + std::to_string(stream.next_first) + where);
    else if (first > stream.next_first)
        stream.skipped += uint64_t(first - stream.next_first);
    stream.gaps_before = sequence_gaps;
    if (first >= config_.window)
        fault(std::string("first range beyond the window") + where);
    if (!stream.flags.empty()) {
        uint8_t before = stream.flags.back().second & 0x79;
        if (before & ~flags)
            fault("ping-level flags cleared within a ping, " + hex(stream.flags.back().second) + " then " +
                  hex(flags) + where);
    }
    stream.next_first = first + 5;
    stream.flags.push_back({first, flags});
    packets.push_back({epoch, ping, sector, sequence, first, flags, links_out, now_});
    line_frame_.kind = LineFrame::live;
    line_frame_.ping = ping;
    line_frame_.sector = sector;
    line_frame_.first_range = first;
    line_frame_.beam_bytes = uint32_t(256 * count);

    // BEAMS
    compare_beams(header + 32, ping, sector, first, count, false);
}

// Compares the words of a packet with the expected beams of the ping that it names. Returns
// false when that ping is not compared.
bool Host::compare_beams(const uint8_t *samples, uint32_t ping, int sector, int first, int count, bool resent) {
    int final_epoch = 0;
    for (const CaseEvent &event : config_.events)
        final_epoch += event.kind == "reset" && event.words[0] == "dsp";
    // A resent ping was complete or written before any clk_dsp reset, and the run before a reset
    // is the same undisturbed run, so resent beams are compared in every epoch.
    int slot = epoch == final_epoch || resent ? config_.compare_slot(int(ping)) : -1;
    if (slot < 0)
        return false;
    for (int r = 0; r < count; ++r) {
        int range = first + r;
        if (range >= config_.window)
            break;
        for (int beam = 0; beam < 64; ++beam)
            for (int part = 0; part < 2; ++part) {
                int16_t got = int16_t(get16(samples + 4 * (64 * r + beam) + 2 * part));
                size_t at = ((size_t(slot) * 4 + sector) * config_.window + range) * 128 + 2 * beam + part;
                int16_t want = config_.expected[at];
                if (resent) {
                    ++resent_compared;
                    if (got == want)
                        continue;
                    ++resent_mismatches;
                } else {
                    if (received.size() != config_.expected.size())
                        received.assign(config_.expected.size(), 0);
                    received[at] = got;
                    ++samples_compared;
                    if (got == want)
                        continue;
                    ++sample_mismatches;
                }
                if (mismatch_reports_++ < 12) {
                    char text[160];
                    std::snprintf(text, sizeof text, "%sbeam mismatch ping %u sector %d range %d beam %d %s: got %d, expected %d",
                                  resent ? "resent " : "", ping, sector, range, beam, part ? "Q" : "I", got, want);
                    faults.push_back(text);
                }
            }
    }
    return true;
}

// RESENT PACKETS AND END ANSWERS
// Checked here field by field as they arrive. Which entry each belongs to, and the flags against
// the live packets, are checked at the end of the run by the bench.

void Host::check_resent_packet(const Bytes &payload) {
    const uint8_t *header = payload.data();
    ResendRecord record;
    record.epoch = epoch;
    record.time = now_;
    record.losses_allowed = losses_allowed();
    record.sector = header[3];
    record.ping = get32(header + 4);
    record.sequence = get32(header + 8);
    record.first = int(get16(header + 12));
    record.count = header[14];
    record.flags = header[15];
    record.pps_seconds = get32(header + 16);
    record.pps_ticks = get32(header + 20);
    int16_t remainder = int16_t(get16(header + 24));
    record.links_out = header[26];
    char where[112];
    std::snprintf(where, sizeof where, " (resent ping %u sector %d range %d resend counter %u)", record.ping,
                  record.sector, record.first, record.sequence);

    if (get16(header) != 0x4d42 || header[2] != 1 || record.sector > 3 || record.count < 1 || record.count > 5 ||
        header[27] != 64 || get32(header + 28) != 0 || payload.size() != 32 + 256 * size_t(record.count)) {
        fault(std::string("resent packet header: magic, version, sector, counts or reserved word") + where);
        return;
    }
    if (record.flags & 0x04)
        fault(std::string("resent packet flagged truncated") + where);
    if (record.first % 5 != 0)
        fault(std::string("resent packet does not start on a packet boundary") + where);
    int64_t offset = config_.tx_offset_of(int(record.ping), record.sector);
    int64_t whole = (offset + 1600) / 3200;
    if (remainder != offset - 3200 * whole)
        fault("transmit offset remainder " + std::to_string(remainder) + ", expected " +
              std::to_string(offset - 3200 * whole) + where);
    check_stamp(record.ping, record.pps_seconds, record.pps_ticks, where);
    if (record.links_out != 0 && !(record.flags & 0x01))
        fault(std::string("links out of use but the ping is not flagged invalid") + where);
    if (!resend_counting_) {
        if (!losses_allowed())
            fault(std::string("resent packet between a clk_dsp reset and the ping enable") + where);
        record.stale = true;
        ++stale_resends;
        resends.push_back(record);
        return;
    }

    // RESEND COUNTER
    if (!have_resend_counter_) {
        if (record.sequence != 0 && !losses_allowed())
            fault(std::string("first resent packet after the ping enable does not carry resend counter 0") + where);
        have_resend_counter_ = true;
    } else if (record.sequence != expected_resend_) {
        if (record.sequence > expected_resend_ && losses_allowed())
            resend_gaps += record.sequence - expected_resend_;
        else
            fault("resend counter " + std::to_string(record.sequence) + " after " +
                  std::to_string(expected_resend_ - 1) + where);
    }
    expected_resend_ = record.sequence + 1;
    ++resent_packets;
    line_frame_.kind = LineFrame::resent;
    line_frame_.ping = record.ping;
    line_frame_.sector = record.sector;
    line_frame_.first_range = record.first;
    line_frame_.beam_bytes = uint32_t(256 * record.count);

    if (!compare_beams(header + 32, record.ping, record.sector, record.first, record.count, true))
        fault(std::string("resent ping is not compared by the case, so its beams are unchecked") + where);
    resends.push_back(record);
}

void Host::check_end_answer(const Bytes &payload) {
    if (payload.size() != 24 || get16(&payload[0]) != 0x4d43 || payload[2] != 0x83) {
        fault("datagram from port 0x4D43 to the beam port is not an end answer (" + std::to_string(payload.size()) +
              " bytes)");
        return;
    }
    ResendRecord record;
    record.end_answer = true;
    record.epoch = epoch;
    record.time = now_;
    record.losses_allowed = losses_allowed();
    record.entry_index = payload[3];
    record.sequence = get32(&payload[4]);
    record.outcome = payload[8];
    record.sector = payload[9];
    record.sent = int(get16(&payload[10]));
    record.ping = get32(&payload[12]);
    record.first = int(get16(&payload[16]));
    record.count = int(get16(&payload[18]));
    record.next_resend = get32(&payload[20]);
    if (!resend_counting_) {
        if (!losses_allowed())
            fault("end answer between a clk_dsp reset and the ping enable");
        record.stale = true;
        ++stale_resends;
        resends.push_back(record);
        return;
    }
    uint32_t next = have_resend_counter_ ? expected_resend_ : 0;
    if (record.next_resend != next && !(losses_allowed() && record.next_resend > next))
        fault("end answer of datagram " + std::to_string(record.sequence) + " entry " + std::to_string(record.entry_index) +
              " gives resend counter " + std::to_string(record.next_resend) + " next, the packets received give " +
              std::to_string(next));
    ++end_answers;
    line_frame_.kind = LineFrame::end_answer;
    resends.push_back(record);
}
