from dataclasses import dataclass

HOST_ENTRIES = 4
REPEAT_WINDOW = 1024
SEQUENCE_MODULUS = 1 << 32

# DATAGRAM STATUS
EXECUTED = 0
BAD_MAGIC = 1
BAD_OPCODE = 2
SHORT = 3
TOO_MANY = 4
REPEAT = 6

# OUTCOME OF A DATAGRAM WITH STATUS 0
EXECUTE = "execute"
STORED = "stored"
NOT_EXECUTED = "not executed"


@dataclass
class HostEntry:
    host: tuple
    last: int


class RepeatRule:
    """The control engine's host table and stored reply. A host is
    (source MAC, IP address, UDP port)."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.entries = []               # least recently executed first
        self.stored = None
        self.stored_reply = None

    def outcome(self, host, sequence):
        """What the engine does with a datagram of status 0."""
        for entry in self.entries:
            if entry.host == host:
                if (entry.last - sequence) % SEQUENCE_MODULUS < REPEAT_WINDOW:
                    return STORED if self.stored == (host, sequence) else NOT_EXECUTED
                return EXECUTE
        return EXECUTE

    def executed(self, host, sequence, reply):
        self.entries = [entry for entry in self.entries if entry.host != host]
        if len(self.entries) == HOST_ENTRIES:
            self.entries.pop(0)
        self.entries.append(HostEntry(host, sequence))
        self.stored = (host, sequence)
        self.stored_reply = bytes(reply)

    def answer(self, host, sequence, header, execute):
        """Reply to a datagram of status 0 whose 8-byte header is given.
        execute(header) runs the entries and returns the whole reply."""
        outcome = self.outcome(host, sequence)
        if outcome == STORED:
            return self.stored_reply
        if outcome == NOT_EXECUTED:
            return (bytes(header) + bytes(8))[:8] + bytes([REPEAT])
        reply = execute(header)
        self.executed(host, sequence, reply)
        return reply
