from mbes_model import control

HOST_A = (0x020000000A01, 0xC0A80102, 40000)
HOST_B = (0x020000000B02, 0xC0A80103, 40001)


def run(rule, host, sequence):
    header = bytes([0x4D, 0x43, 3, 0]) + sequence.to_bytes(4, "big")
    calls = []

    def execute(header):
        calls.append(sequence)
        return header + bytes([0])
    reply = rule.answer(host, sequence, header, execute)
    return bool(calls), reply


def test_late_retransmission_and_poll_between():
    rule = control.RepeatRule()
    assert run(rule, HOST_A, 10) == (True, bytes([0x4D, 0x43, 3, 0, 0, 0, 0, 10, 0]))
    assert run(rule, HOST_A, 11)[0]
    executed, reply = run(rule, HOST_A, 10)
    assert not executed and reply[8] == control.REPEAT and len(reply) == 9


def test_two_hosts_taking_turns():
    rule = control.RepeatRule()
    run(rule, HOST_A, 5)
    _, first_b = run(rule, HOST_B, 7)
    assert run(rule, HOST_A, 5)[1][8] == control.REPEAT
    assert run(rule, HOST_B, 7) == (False, first_b)


def test_window_edges_and_wrap():
    rule = control.RepeatRule()
    run(rule, HOST_A, 0x00000200)
    assert rule.outcome(HOST_A, 0x00000200 - 1023) == control.NOT_EXECUTED
    assert rule.outcome(HOST_A, 0x00000200 - 1024) == control.EXECUTE
    assert rule.outcome(HOST_A, 0x00000201) == control.EXECUTE
    assert rule.outcome(HOST_A, 0x80000200) == control.EXECUTE
    rule.reset()
    run(rule, HOST_A, 5)
    assert rule.outcome(HOST_A, 0xFFFFFFFF) == control.NOT_EXECUTED
    assert rule.outcome(HOST_A, 5 - 1024 + (1 << 32)) == control.EXECUTE


def test_fifth_host_pushes_out_the_oldest():
    rule = control.RepeatRule()
    hosts = [(0x020000000000 + n, 0xC0A80100 + n, 40000 + n) for n in range(5)]
    for host in hosts[:4]:
        run(rule, host, 1)
    run(rule, hosts[0], 2)
    run(rule, hosts[4], 1)
    assert rule.outcome(hosts[1], 1) == control.EXECUTE
    assert rule.outcome(hosts[0], 2) == control.NOT_EXECUTED
    assert rule.outcome(hosts[4], 1) == control.STORED
    assert rule.outcome(hosts[2], 1) == control.NOT_EXECUTED
