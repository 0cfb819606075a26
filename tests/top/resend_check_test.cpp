#include <cstdio>
#include <cstring>
#include <functional>
#include <string>
#include <vector>

#include "ethernet.h"
#include "resend_check.h"

namespace {

constexpr int WINDOW = 20;
constexpr uint32_t TICKS = 1000;

void put16(Bytes &bytes, uint32_t value) {
    bytes.push_back(uint8_t(value >> 8));
    bytes.push_back(uint8_t(value));
}

void put32(Bytes &bytes, uint32_t value) {
    put16(bytes, value >> 16);
    put16(bytes, value & 0xffff);
}

// One image under test: a host fed with frames on its transmit line, and the accepted entries
struct Line {
    CaseConfig config;
    uint8_t rxc = 0, rx_ctl = 0, rxd = 0;
    int64_t now = 0;
    RgmiiReceive receive{RgmiiPins{&rxc, &rx_ctl, &rxd}, 0.0};
    Host host{config, receive, now};
    PpsStamps stamps;
    std::vector<AcceptedEntry> accepted;
    std::vector<std::string> faults;

    // every ping of these sequences was stamped 0 s and TICKS ticks
    Line() {
        for (uint32_t ping = 0; ping < 4; ++ping)
            stamps[{0, ping}] = PpsStamp{0, TICKS, 0};
        host.stamps = &stamps;
    }

    void cycle(bool enable, uint8_t byte) {
        now += 8000;
        host.txc_edge(true, enable, byte & 0xf);
        host.txc_edge(false, enable, byte >> 4);
    }

    void send(uint16_t source_port, const Bytes &payload) {
        Bytes frame;
        for (int i = 5; i >= 0; --i)
            frame.push_back(uint8_t(host.host_mac >> (8 * i)));
        for (int i = 5; i >= 0; --i)
            frame.push_back(uint8_t(host.device_mac >> (8 * i)));
        put16(frame, 0x0800);
        size_t ip = frame.size();
        put16(frame, 0x4500);
        put16(frame, uint32_t(28 + payload.size()));
        put16(frame, 0);
        put16(frame, 0x4000);
        put16(frame, 0x4011);
        put16(frame, 0);
        put32(frame, host.device_ip);
        put32(frame, host.host_ip);
        uint32_t sum = 0;
        for (size_t i = ip; i < ip + 20; i += 2)
            sum += uint32_t(frame[i]) << 8 | frame[i + 1];
        while (sum >> 16)
            sum = (sum & 0xffff) + (sum >> 16);
        frame[ip + 10] = uint8_t(~sum >> 8);
        frame[ip + 11] = uint8_t(~sum);
        put16(frame, source_port);
        put16(frame, host.beam_port);
        put16(frame, uint32_t(8 + payload.size()));
        put16(frame, 0);
        frame.insert(frame.end(), payload.begin(), payload.end());
        while (frame.size() < 60)
            frame.push_back(0);
        uint32_t fcs = crc32_ethernet(frame.data(), frame.size());

        for (int i = 0; i < 16; ++i)
            cycle(false, 0);
        for (int i = 0; i < 7; ++i)
            cycle(true, 0x55);
        cycle(true, 0xd5);
        for (uint8_t byte : frame)
            cycle(true, byte);
        for (int i = 0; i < 4; ++i)
            cycle(true, uint8_t(fcs >> (8 * i)));
        cycle(false, 0);
    }

    void beam(uint32_t ping, int first, uint32_t sequence, uint8_t flags, uint32_t ticks = TICKS, int16_t word = 0) {
        Bytes payload;
        int count = std::min(5, WINDOW - first);
        put16(payload, 0x4d42);
        payload.push_back(1);
        payload.push_back(0);
        put32(payload, ping);
        put32(payload, sequence);
        put16(payload, uint32_t(first));
        payload.push_back(uint8_t(count));
        payload.push_back(flags);
        put32(payload, 0);
        put32(payload, ticks);
        put16(payload, 0);
        payload.push_back(0);
        payload.push_back(64);
        put32(payload, 0);
        for (int i = 0; i < 128 * count; ++i)
            put16(payload, uint16_t(i == 7 ? word : 0));
        send(0x4d42, payload);
    }

    void resent(uint32_t ping, int first, int count, uint32_t counter, uint8_t flags = 0x02, uint32_t ticks = TICKS,
                int16_t word = 0) {
        Bytes payload;
        put16(payload, 0x4d42);
        payload.push_back(1);
        payload.push_back(0);
        put32(payload, ping);
        put32(payload, counter);
        put16(payload, uint32_t(first));
        payload.push_back(uint8_t(count));
        payload.push_back(flags);
        put32(payload, 0);
        put32(payload, ticks);
        put16(payload, 0);
        payload.push_back(0);
        payload.push_back(64);
        put32(payload, 0);
        for (int i = 0; i < 128 * count; ++i)
            put16(payload, uint16_t(i == 7 ? word : 0));
        send(0x4d42, payload);
    }

    void end_answer(int outcome, int sent, uint32_t next, uint32_t ping = 1, int count = 12) {
        Bytes payload;
        put16(payload, 0x4d43);
        payload.push_back(0x83);
        payload.push_back(0);
        put32(payload, 77);
        payload.push_back(uint8_t(outcome));
        payload.push_back(0);
        put16(payload, uint32_t(sent));
        put32(payload, ping);
        put16(payload, 0);
        put16(payload, uint32_t(count));
        put32(payload, next);
        send(0x4d43, payload);
    }

    // ping 1, sector 0 sent live, and one accepted entry for its range samples 0 to count - 1
    void start(int count = 12) {
        config.window = WINDOW;
        config.pings = 3;
        config.compare = {1};
        config.tx_offset[0] = 0;
        config.expected.assign(size_t(4) * WINDOW * 128, 0);
        for (int first = 0, sequence = 0; first < WINDOW; first += 5)
            beam(1, first, uint32_t(sequence++), 0x00);
        AcceptedEntry entry;
        entry.sequence = 77;
        entry.request = {1, 0, 0, count};
        entry.state = 2;
        entry.outcome = ResendOutcome::done;
        accepted.push_back(entry);
    }

    std::vector<std::string> finish() {
        faults = host.faults;
        ResendCheck check{host, WINDOW, false, [&](const std::string &text) { faults.push_back(text); },
                          [](const std::string &) {}};
        check.run(accepted);
        return faults;
    }
};

int missed = 0;

void expect(const std::string &name, const std::function<void(Line &)> &scenario, const std::string &reason) {
    Line line;
    line.start();
    scenario(line);
    std::vector<std::string> faults = line.finish();
    bool found = false;
    std::string first;
    for (const std::string &text : faults) {
        if (first.empty())
            first = text;
        if (!reason.empty() && text.find(reason) != std::string::npos) {
            found = true;
            first = text;
        }
    }
    bool good = reason.empty() ? faults.empty() : found;
    if (!good)
        ++missed;
    std::printf("%s %s: %s\n", good ? "ok  " : "MISS", name.c_str(),
                reason.empty() ? (faults.empty() ? "no fault" : first.c_str()) : (found ? first.c_str() : ("no fault with '" + reason + "'").c_str()));
}

}  // namespace

int main() {
    // GOOD SEQUENCE
    expect("three packets and a done end answer", [](Line &line) {
        line.resent(1, 0, 5, 0);
        line.resent(1, 5, 5, 1);
        line.resent(1, 10, 2, 2);
        line.end_answer(0, 12, 3);
    }, "");
    expect("stopped after one whole packet", [](Line &line) {
        line.accepted[0].outcome = ResendOutcome::stopped;
        line.resent(1, 0, 5, 0);
        line.end_answer(1, 5, 1);
    }, "");

    // BAD SEQUENCES
    expect("end answer before the last packet", [](Line &line) {
        line.resent(1, 0, 5, 0);
        line.resent(1, 5, 5, 1);
        line.end_answer(0, 12, 2);
        line.resent(1, 10, 2, 2);
    }, "done with 12 range samples sent after 2 packets");
    expect("stop that names a part packet", [](Line &line) {
        line.accepted[0].outcome = ResendOutcome::any;
        line.resent(1, 0, 5, 0);
        line.end_answer(1, 7, 1);
    }, "stopped with 7 range samples sent");
    expect("packets out of range order", [](Line &line) {
        line.resent(1, 5, 5, 0);
        line.resent(1, 0, 5, 1);
    }, "expected ping 1 sector 0 range 0");
    expect("packet of another ping", [](Line &line) {
        line.resent(2, 0, 5, 0);
    }, "expected ping 1 sector 0 range 0");
    expect("second set of packets after the end answer", [](Line &line) {
        line.resent(1, 0, 5, 0);
        line.resent(1, 5, 5, 1);
        line.resent(1, 10, 2, 2);
        line.end_answer(0, 12, 3);
        line.resent(1, 0, 5, 3);
    }, "with no accepted entry left");
    expect("no end answer", [](Line &line) {
        line.resent(1, 0, 5, 0);
    }, "got no end answer");
    expect("done where the case expects a stop", [](Line &line) {
        line.accepted[0].outcome = ResendOutcome::stopped;
        line.resent(1, 0, 5, 0);
        line.resent(1, 5, 5, 1);
        line.resent(1, 10, 2, 2);
        line.end_answer(0, 12, 3);
    }, "the case expects stopped");
    expect("PPS stamp of another ping", [](Line &line) {
        line.resent(1, 0, 5, 0, 0x02, TICKS + 960000);
    }, "PPS stamp");
    expect("live ping's invalid flag on a complete ping", [](Line &line) {
        line.resent(1, 0, 5, 0, 0x03);
    }, "flags 0x03");
    expect("truncated flag", [](Line &line) {
        line.resent(1, 0, 5, 0, 0x06);
    }, "flagged truncated");
    expect("gap in the resend counter", [](Line &line) {
        line.resent(1, 0, 5, 0);
        line.resent(1, 5, 5, 2);
    }, "resend counter 2 after 0");
    expect("wrong next counter in the end answer", [](Line &line) {
        line.resent(1, 0, 5, 0);
        line.resent(1, 5, 5, 1);
        line.resent(1, 10, 2, 2);
        line.end_answer(0, 12, 4);
    }, "gives resend counter 4 next");
    expect("resent word that is not the ping's", [](Line &line) {
        line.resent(1, 0, 5, 0, 0x02, TICKS, 99);
    }, "resent beam mismatch");

    std::printf("%d resend checks missed\n", missed);
    return missed ? 1 : 0;
}
