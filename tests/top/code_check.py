import sys

from mbes_model.link import crc16, encode_frame, frame_bytes

lines = sys.stdin.read().splitlines()
if not lines or lines[0] != "crc %04x" % crc16(b"123456789"):
    sys.exit("CRC-16 check value differs: %s" % (lines[0] if lines else "no output"))

running = -1
frames = 0
for line in lines[1:]:
    codes, body = line.split(" | ")
    words = codes.split()
    data = [int(word, 16) for word in body.split()]
    index = data[0] << 8 | data[1]
    samples = [data[3 + 2 * i] << 8 | data[4 + 2 * i] for i in range(12)]
    bits, running = encode_frame(frame_bytes(index, data[2], samples), running)
    expected = ["".join(str(b) for b in bits[10 * i:10 * i + 10]) for i in range(32)]
    if words[1:] != expected:
        sys.exit("frame %s differs from the model's encoder" % words[0])
    frames += 1
if frames != 64:
    sys.exit("read %d frames, expected 64" % frames)
print("64 lane frames equal to the model's encoder, CRC-16 check value 0x29b1")
