import struct
import zlib

DEVICE_MAC = bytes.fromhex("0250C2000001")
DEVICE_IP = bytes([192, 168, 1, 16])
HOST_MAC = bytes.fromhex("001B21A0B0C1")
HOST_IP = bytes([192, 168, 1, 100])
BROADCAST = b"\xff" * 6
CONTROL_PORT = 0x4D43
BEAM_PORT = 0x4D42
PREAMBLE = b"\x55" * 7 + b"\xd5"


def checksum(data):
    if len(data) % 2:
        data += b"\x00"
    total = sum(struct.unpack(">%dH" % (len(data) // 2), data))
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def fcs(frame):
    return struct.pack("<I", zlib.crc32(frame) & 0xFFFFFFFF)


def pad(frame):
    return frame + b"\x00" * max(0, 60 - len(frame))


def ethernet(destination, source, ethertype, payload):
    return destination + source + struct.pack(">H", ethertype) + payload


def ipv4(source, destination, protocol, payload, identification=0, flags=0x4000, ttl=64,
         version_ihl=0x45, options=b"", total=None, corrupt_checksum=False):
    if total is None:
        total = 20 + len(options) + len(payload)
    header = struct.pack(">BBHHHBBH4s4s", version_ihl, 0, total, identification, flags, ttl,
                         protocol, 0, source, destination) + options
    value = checksum(header)
    if corrupt_checksum:
        value ^= 0x0101
    header = header[:10] + struct.pack(">H", value) + header[12:]
    return header + payload


def udp(source_port, destination_port, payload, with_checksum=None):
    header = struct.pack(">HHHH", source_port, destination_port, 8 + len(payload),
                         with_checksum or 0)
    return header + payload


def icmp_echo(kind, identifier, sequence, data):
    message = struct.pack(">BBHHH", kind, 0, 0, identifier, sequence) + data
    value = checksum(message)
    return message[:2] + struct.pack(">H", value) + message[4:]


def arp(operation, sender_mac, sender_ip, target_mac, target_ip):
    return struct.pack(">HHBBH6s4s6s4s", 1, 0x0800, 6, 4, operation, sender_mac, sender_ip,
                       target_mac, target_ip)


def wire(frame):
    """Frame as sent: preamble, SFD, frame, FCS."""
    return PREAMBLE + frame + fcs(frame)


# FRAMES THE HOST SENDS

def control_frame(payload, source_port=0x9000, destination_port=CONTROL_PORT,
                  destination_ip=DEVICE_IP, destination_mac=DEVICE_MAC, **ip_options):
    datagram = udp(source_port, destination_port, payload)
    return pad(ethernet(destination_mac, HOST_MAC, 0x0800,
                        ipv4(HOST_IP, destination_ip, 17, datagram, identification=0x1234,
                             flags=ip_options.pop("flags", 0), **ip_options)))


def control_datagram(payload, source_port=0x9000):
    """What the receive queue hands over for control_frame()."""
    return HOST_MAC + HOST_IP + struct.pack(">H", source_port) + payload


def echo_request(data, identifier=0x0101, sequence=1):
    message = icmp_echo(8, identifier, sequence, data)
    return pad(ethernet(DEVICE_MAC, HOST_MAC, 0x0800,
                        ipv4(HOST_IP, DEVICE_IP, 1, message, identification=0x2222, flags=0)))


def arp_request(target_ip=DEVICE_IP, destination=BROADCAST):
    return pad(ethernet(destination, HOST_MAC, 0x0806,
                        arp(1, HOST_MAC, HOST_IP, b"\x00" * 6, target_ip)))


# FRAMES THE DEVICE SENDS, FCS EXCLUDED

def udp_reply_frame(record, identification):
    destination_mac, destination_ip = record[0:6], record[6:10]
    destination_port, source_port = struct.unpack(">HH", record[10:14])
    datagram = udp(source_port, destination_port, record[14:])
    return pad(ethernet(destination_mac, DEVICE_MAC, 0x0800,
                        ipv4(DEVICE_IP, destination_ip, 17, datagram,
                             identification=identification)))


def echo_reply_frame(data, identification, identifier=0x0101, sequence=1):
    message = icmp_echo(0, identifier, sequence, data)
    return pad(ethernet(HOST_MAC, DEVICE_MAC, 0x0800,
                        ipv4(DEVICE_IP, HOST_IP, 1, message, identification=identification)))


def arp_reply_frame():
    return pad(ethernet(HOST_MAC, DEVICE_MAC, 0x0806,
                        arp(2, DEVICE_MAC, DEVICE_IP, HOST_MAC, HOST_IP)))


def record(destination_mac, destination_ip, destination_port, source_port, payload):
    return destination_mac + destination_ip + struct.pack(">HH", destination_port,
                                                          source_port) + payload
