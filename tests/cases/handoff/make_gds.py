import struct
import sys


def record(kind, data=b""):
    return struct.pack(">HH", 4 + len(data), kind) + data


def text(string):
    data = string.encode()
    return data + b"\0" * (len(data) % 2)


dates = struct.pack(">12H", *([2026, 1, 1, 0, 0, 0] * 2))
units = bytes.fromhex("3E4189374BC6A7F0") + bytes.fromhex("3944B82FA09B5A54")
with open(sys.argv[1], "wb") as file:
    file.write(record(0x0002, struct.pack(">H", 600)))
    file.write(record(0x0102, dates) + record(0x0206, text("handoff")) + record(0x0305, units))
    file.write(record(0x0502, dates) + record(0x0606, text("block")) + record(0x0700))
    file.write(record(0x0400))
