#!/usr/bin/env python3
import argparse
import json
import struct
import sys
import zlib

import frames as f

MIN_GAP = 12


def parse(path):
    segments = [dict(tx=[], rx=[], counts=[], notes=[])]
    problems = []
    ended = False
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        tag = fields[0]
        if tag == "MARK":
            segments.append(dict(index=int(fields[1]), tx=[], rx=[], counts=[], notes=[]))
        elif tag == "TXF":
            gap, error, count = (int(value) for value in fields[1:4])
            data = bytes.fromhex(fields[4]) if len(fields) > 4 else b""
            segments[-1]["tx"].append(dict(gap=gap, error=error, count=count, data=data))
        elif tag == "RXD":
            segments[-1]["rx"].append(bytes.fromhex(fields[2]))
        elif tag == "CNT":
            if len(fields) != 6:
                problems.append("log line %d: counter line of %d fields" % (number, len(fields)))
            else:
                segments[-1]["counts"].append([int(value) for value in fields[1:6]])
        elif tag in ("RST", "ABANDON", "RXCUT"):
            segments[-1]["notes"].append(line.strip())
        elif tag in ("VIOL", "TIMEOUT", "ERROR"):
            problems.append("log line %d: %s" % (number, line.strip()))
        elif tag == "END":
            ended = True
        else:
            problems.append("log line %d: unparsed: %s" % (number, line.strip()))
    if not ended:
        problems.append("the testbench did not reach the end of its script")
    return segments, problems


def good_frame(capture):
    """Frame without preamble and FCS, or None if the capture is cut or corrupt."""
    data = capture["data"]
    if capture["error"] or len(data) < 8 + 64 or data[:8] != f.PREAMBLE:
        return None
    frame, check = data[8:-4], data[-4:]
    if f.fcs(frame) != check:
        return None
    return frame


def is_beam_frame(frame):
    """UDP from the beam source port, as every beam record in these tests is addressed."""
    return (len(frame) >= 36 and frame[12:14] == b"\x08\x00" and frame[23] == 17
            and struct.unpack(">H", frame[34:36])[0] == f.BEAM_PORT)


def expected_frame(item, identification):
    if item["kind"] == "arp":
        return f.arp_reply_frame()
    if item["kind"] == "echo":
        return f.echo_reply_frame(bytes.fromhex(item["data"]), identification)
    return f.udp_reply_frame(bytes.fromhex(item["record"]), identification)


def match_in_order(name, items, captures, equal, failures, prefix=False):
    """Each capture must equal the next listed item or a later one, skipping only optional ones."""
    position = 0
    matched = []
    for capture in captures:
        found = None
        for index in range(position, len(items)):
            if equal(items[index], capture):
                found = index
                break
            if items[index]["rule"] == "required" and not prefix:
                break
        if found is None:
            failures.append("%s: unexpected or out-of-order item (%d bytes)" % (name, len(capture)))
            continue
        for skipped in items[position:found]:
            if skipped["rule"] == "required":
                failures.append("%s: %s missing" % (name, skipped["label"]))
        if items[found]["rule"] == "forbidden":
            failures.append("%s: %s must not appear" % (name, items[found]["label"]))
        matched.append(found)
        position = found + 1
    for item in items[position:]:
        if item["rule"] == "required" and not prefix:
            failures.append("%s: %s missing" % (name, item["label"]))
    return matched


def check_test(test, segment, counts_before):
    failures = []
    name = test["name"]

    # transmitted frames
    goods, cuts = [], 0
    for capture in segment["tx"]:
        if capture["gap"] < MIN_GAP:
            failures.append("%s: gap of %d bytes before a frame" % (name, capture["gap"]))
        frame = good_frame(capture)
        if frame is None:
            cuts += 1
        else:
            goods.append(frame)
    if cuts > test["cuts"]:
        failures.append("%s: %d cut or corrupt frames, %d allowed" % (name, cuts, test["cuts"]))

    def tx_equal(item, frame):
        identification = struct.unpack(">H", frame[18:20])[0] if len(frame) > 20 else 0
        return expected_frame(item, identification) == frame

    match_in_order(name + " tx", test["tx"], goods, tx_equal, failures)

    if test["ident"]:
        identifications = [struct.unpack(">H", frame[18:20])[0] for frame in goods
                           if frame[12:14] == b"\x08\x00"]
        for first, second in zip(identifications, identifications[1:]):
            if second != (first + 1) & 0xFFFF:
                failures.append("%s: identification %d follows %d" % (name, second, first))

    # received datagrams
    def rx_equal(item, data):
        return bytes.fromhex(item["data"]) == data

    matched = match_in_order(name + " rx", test["rx"], segment["rx"], rx_equal, failures,
                             prefix=test["rx_prefix"])
    if test["rx_prefix"] and matched != list(range(len(matched))):
        failures.append("%s: delivered datagrams are not the first ones sent" % name)
    if test["rx_prefix"] and not matched:
        failures.append("%s: nothing delivered" % name)

    # counters
    if len(segment["counts"]) != 2:
        failures.append("%s: expected two counter readings, found %d"
                        % (name, len(segment["counts"])))
    else:
        start, end = segment["counts"]
        base = [0] * 5 if test["absolute"] else start
        moved = dict(zip(("fcs", "dropped", "sent", "lost", "handed"),
                         (end[index] - base[index] for index in range(5))))
        for key in ("fcs", "dropped", "sent", "lost"):
            low, high = test["counters"].get(key, [0, 0])
            if key == "dropped" and test["rx_prefix"]:
                low = high = len(test["rx"]) - len(matched)
            if not low <= moved[key] <= high:
                failures.append("%s: counter %s moved by %d, expected %d to %d"
                                % (name, key, moved[key], low, high))

        # Every beam record handed over is sent or lost, once. Across a clk_dsp reset the
        # counters restart, so only the totals after it are compared.
        if moved["handed"] != moved["sent"] + moved["lost"]:
            failures.append("%s: %d beam records handed, %d sent and %d lost"
                            % (name, moved["handed"], moved["sent"], moved["lost"]))
        arrived = sum(1 for frame in goods if is_beam_frame(frame))
        if not test["absolute"] and arrived != moved["sent"]:
            failures.append("%s: %d beam frames arrived whole, sent counter moved by %d"
                            % (name, arrived, moved["sent"]))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("expect")
    arguments = parser.parse_args()

    tests = json.load(open(arguments.expect))
    segments, problems = parse(arguments.log)
    by_index = {segment["index"]: segment for segment in segments[1:]}

    passed = failed = 0
    for index, test in enumerate(tests):
        if index not in by_index:
            failures = ["%s: not run" % test["name"]]
        else:
            failures = check_test(test, by_index[index], None)
        if failures:
            failed += 1
            print("FAIL %s" % test["name"])
            for failure in failures:
                print("     " + failure)
        else:
            passed += 1
            print("PASS %s" % test["name"])

    # log-wide rules: port handshakes in reset, time-outs, unparsed lines
    if problems or segments[0]["tx"] or segments[0]["rx"]:
        failed += 1
        print("FAIL log")
        for problem in problems:
            print("     " + problem)
        if segments[0]["tx"] or segments[0]["rx"]:
            print("     traffic before the first test")
    else:
        passed += 1
        print("PASS log")

    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
