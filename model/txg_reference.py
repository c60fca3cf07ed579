#!/usr/bin/env python3
"""Colorado-TXG reference model: descriptors and memory in, packets of each transmit stream out."""

import argparse
import sys
from dataclasses import dataclass, field

BEAT_BYTES = 64
READ_BEATS = 8
PAGE_BYTES = 4096
PACKET_BYTES = 4096
PACKET_SEGMENTS = 4
PORTS = 4
HOST = 0
DEVICE = 1


@dataclass(frozen=True)
class Descriptor:
    address: int
    length: int
    source: int
    port: int
    queue: int
    last: bool
    reserved: int = 0

    @classmethod
    def from_word(cls, word):
        return cls(
            address=word & (2**64 - 1),
            length=(word >> 64) & 0x1FFF,
            source=(word >> 77) & 1,
            port=(word >> 78) & 3,
            queue=(word >> 80) & 31,
            last=bool((word >> 85) & 1),
            reserved=word >> 86,
        )

    def to_word(self):
        return (
            self.address
            | self.length << 64
            | self.source << 77
            | self.port << 78
            | self.queue << 80
            | int(self.last) << 85
            | self.reserved << 86
        )


@dataclass
class Packet:
    queue: int
    data: bytearray = field(default_factory=bytearray)
    error: bool = False
    # byte positions whose value the stream may carry as anything (failed reads)
    undefined: set = field(default_factory=set)
    segments: int = 0
    slots: int = 0


@dataclass
class PortResult:
    packets: list = field(default_factory=list)
    open_packet: Packet = None
    bad_descriptors: int = 0
    read_errors: int = 0

    def by_queue(self):
        """Packets of each queue in order; the order across queues is free."""
        queues = {}
        for packet in self.packets:
            queues.setdefault(packet.queue, []).append(packet)
        return queues


def reads(address, length):
    """(beat address, beats) of each read of a segment.

    A read starts at the segment's first beat or where the previous read ended, and ends after eight
    beats, at a 4 KB boundary or at the segment's last beat, whichever comes first. After a 4 KB cut
    the count of eight starts again at the boundary.
    """
    first = address // BEAT_BYTES
    last = (address + length - 1) // BEAT_BYTES
    page_beats = PAGE_BYTES // BEAT_BYTES
    result = []
    beat = first
    while beat <= last:
        end = min(last, beat + READ_BEATS - 1, (beat // page_beats + 1) * page_beats - 1)
        result.append((beat * BEAT_BYTES, end - beat + 1))
        beat = end + 1
    return result


def packet_slots(segments):
    """Staging slots, one for each read, that a packet of (address, length) segments takes."""
    return sum(len(reads(address, length)) for address, length in segments)


def malformed(descriptor, open_packet):
    if descriptor.length == 0 or descriptor.length > PACKET_BYTES or descriptor.reserved != 0:
        return True
    if open_packet is None:
        return False
    if descriptor.queue != open_packet.queue:
        return True
    return (
        len(open_packet.data) + descriptor.length > PACKET_BYTES
        or open_packet.segments + 1 > PACKET_SEGMENTS
    )


def read_segment(descriptor, packet, memory, read_error, result):
    for beat_address, beats in reads(descriptor.address, descriptor.length):
        for beat in range(beats):
            address = beat_address + beat * BEAT_BYTES
            if read_error(descriptor.source, address):
                result.read_errors += 1
                packet.error = True
                low = max(address, descriptor.address)
                high = min(address + BEAT_BYTES, descriptor.address + descriptor.length)
                start = len(packet.data) + low - descriptor.address
                packet.undefined.update(range(start, start + high - low))
    packet.slots += len(reads(descriptor.address, descriptor.length))
    for offset in range(descriptor.length):
        packet.data.append(memory(descriptor.source, descriptor.address + offset) & 0xFF)
    packet.segments += 1


def no_error(source, beat_address):
    return False


def run(descriptors, memory, read_error=no_error):
    """Packets that leave each port, for descriptors in the order they are sent.

    memory(source, byte address) gives a byte. read_error(source, beat address) tells whether a read
    of that beat returns an error response. Stray data changes nothing, so it has no input here.
    """
    results = [PortResult() for _ in range(PORTS)]
    for descriptor in descriptors:
        result = results[descriptor.port]
        if malformed(descriptor, result.open_packet):
            result.bad_descriptors += 1
            if result.open_packet is not None:
                result.open_packet.error = True
                result.packets.append(result.open_packet)
                result.open_packet = None
            continue

        if result.open_packet is None:
            result.open_packet = Packet(queue=descriptor.queue)
        read_segment(descriptor, result.open_packet, memory, read_error, result)
        if descriptor.last:
            result.packets.append(result.open_packet)
            result.open_packet = None
    return results


def largest_packet_slots():
    """Most slots that any well-formed packet needs, over every segment offset and length."""
    most_for_length = {1: 1}
    for beat_offset in range(PAGE_BYTES // BEAT_BYTES):
        for beats in range(2, PAGE_BYTES // BEAT_BYTES + 2):
            # shortest segment that touches this many beats: last byte of one beat to first of another
            length = (beats - 2) * BEAT_BYTES + 2
            if length > PACKET_BYTES:
                break
            address = beat_offset * BEAT_BYTES + BEAT_BYTES - 1
            count = len(reads(address, length))
            most_for_length[length] = max(most_for_length.get(length, 0), count)

    best = {0: 0}
    for _ in range(PACKET_SEGMENTS):
        grown = dict(best)
        for used, slots in best.items():
            for length, count in most_for_length.items():
                if used + length <= PACKET_BYTES:
                    grown[used + length] = max(grown.get(used + length, 0), slots + count)
        best = grown
    return max(best.values())


# test cases

def pattern(source, address):
    return (address * 7 + source * 101) & 0xFF


SOURCES = {"host": HOST, "dev": DEVICE}
COUNTERS = ("PACKETS", "BAD_DESCRIPTORS", "READ_ERRORS")


def fields(text):
    values = {}
    for item in text.split():
        key, _, value = item.partition("=")
        values[key] = value
    return values


def number(text):
    return int(text, 0)


def load_case(path):
    """Descriptors, read errors and the expected packets and counters of a case file."""
    case = {"descriptors": [], "errors": set(), "packets": [], "counters": []}
    with open(path) as lines:
        for line in lines:
            kind, _, text = line.partition(":")
            kind = kind.strip()
            if kind == "descriptor":
                values = fields(text)
                case["descriptors"].append(Descriptor(
                    address=number(values["address"]),
                    length=number(values["length"]),
                    source=SOURCES[values["source"]],
                    port=number(values["port"]),
                    queue=number(values["queue"]),
                    last=values["last"] == "1",
                    reserved=number(values.get("reserved", "0")),
                ))
            elif kind == "read_error":
                values = fields(text)
                case["errors"].add((SOURCES[values["source"]], number(values["address"])))
            elif kind == "packet":
                data, _, rest = text.partition("data=")
                values = fields(data)
                ranges = []
                for item in rest.split():
                    source, _, span = item.partition(":")
                    start, _, length = span.partition("+")
                    ranges.append((SOURCES[source], number(start), number(length)))
                values["data"] = ranges
                case["packets"].append(values)
            elif kind == "counter":
                case["counters"].append(fields(text))
    return case


def check_case(path):
    """Compare the reference model's outcome with a case's expected packets; returns the failures."""
    case = load_case(path)
    results = run(case["descriptors"], pattern, lambda s, a: (s, a) in case["errors"])
    failures = []

    expected = {}
    for values in case["packets"]:
        key = (number(values["port"]), number(values["queue"]))
        expected.setdefault(key, []).append(values)
    got = {}
    for port, result in enumerate(results):
        for queue, packets in result.by_queue().items():
            got[(port, queue)] = packets
    for key in sorted(set(expected) | set(got)):
        wanted = expected.get(key, [])
        packets = got.get(key, [])
        if len(wanted) != len(packets):
            failures.append(f"port {key[0]} queue {key[1]}: {len(packets)} packets, case says {len(wanted)}")
            continue
        for index, (values, packet) in enumerate(zip(wanted, packets)):
            data = bytes(pattern(s, a + k) for s, a, n in values["data"] for k in range(n))
            kept = bytes(b for i, b in enumerate(packet.data) if i not in packet.undefined)
            want = bytes(b for i, b in enumerate(data) if i not in packet.undefined)
            name = f"port {key[0]} queue {key[1]} packet {index}"
            if len(packet.data) != len(data) or kept != want:
                failures.append(f"{name}: bytes differ")
            if packet.error != (values["error"] == "1"):
                failures.append(f"{name}: error {int(packet.error)}")
            if "slots" in values and packet.slots != number(values["slots"]):
                failures.append(f"{name}: {packet.slots} slots")

    for values in case["counters"]:
        result = results[number(values["port"])]
        counts = {"PACKETS": len(result.packets), "BAD_DESCRIPTORS": result.bad_descriptors,
                  "READ_ERRORS": result.read_errors}
        for name in COUNTERS:
            if name in values and counts[name] != number(values[name]):
                failures.append(f"port {values['port']} {name} {counts[name]}, case says {values[name]}")
    return failures


# self-test

class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def __call__(self, name, got, expected):
        if got == expected:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {name}: got {got!r}, expected {expected!r}")


def self_test():
    check = Checks()

    check("512 B at 0x40", reads(0x40, 512), [(0x40, 8)])
    check("512 B at 0xFC0 crosses 4 KB", reads(0xFC0, 512), [(0xFC0, 1), (0x1000, 7)])
    check("4,096 B at 0xFFF", len(reads(0xFFF, 4096)), 9)

    # four segments, each from the last byte of a page: 2 + 2 + 2 + 9 reads
    largest = [(0x0FFF, 2), (0x1FFF, 2), (0x2FFF, 2), (0x3FFF, 4090)]
    check("four segments from page ends", packet_slots(largest), 15)
    check("no packet needs more than 15 slots", largest_packet_slots(), 15)

    segments = [
        Descriptor(address=a, length=n, source=HOST, port=1, queue=3, last=(i == 3))
        for i, (a, n) in enumerate(largest)
    ]
    result = run(segments, pattern)[1]
    check("largest packet count", len(result.packets), 1)
    packet = result.packets[0]
    expected = bytes(pattern(HOST, a + k) for a, n in largest for k in range(n))
    check("largest packet bytes", bytes(packet.data), expected)
    check("largest packet error", packet.error, False)

    # queue change before the end of a packet
    descriptors = [
        Descriptor(address=0x100, length=100, source=HOST, port=0, queue=1, last=False),
        Descriptor(address=0x900, length=40, source=DEVICE, port=0, queue=2, last=True),
    ]
    result = run(descriptors, pattern)[0]
    check("queue change packets", [(p.queue, len(p.data), p.error) for p in result.packets],
          [(1, 100, True)])
    check("queue change bad descriptors", result.bad_descriptors, 1)
    check("queue change nothing open", result.open_packet, None)

    # fifth segment, and a segment past 4,096 B
    five = [Descriptor(address=0x40 * i, length=10, source=HOST, port=2, queue=0, last=False)
            for i in range(5)]
    result = run(five, pattern)[2]
    check("fifth segment", [(len(p.data), p.error) for p in result.packets], [(40, True)])
    too_long = [Descriptor(address=0, length=4000, source=HOST, port=2, queue=0, last=False),
                Descriptor(address=0, length=97, source=HOST, port=2, queue=0, last=True)]
    result = run(too_long, pattern)[2]
    check("past 4,096 B", [(len(p.data), p.error) for p in result.packets], [(4000, True)])

    # a malformed descriptor never starts a packet
    lone = [Descriptor(address=0, length=0, source=HOST, port=3, queue=0, last=True),
            Descriptor(address=0, length=8, source=HOST, port=3, queue=0, last=True, reserved=1)]
    result = run(lone, pattern)[3]
    check("lone malformed", (result.packets, result.bad_descriptors), ([], 2))

    # an error response on the second beat of a two-beat segment
    failing = {(DEVICE, 0x2040)}
    descriptors = [Descriptor(address=0x2030, length=64, source=DEVICE, port=0, queue=5, last=True)]
    result = run(descriptors, pattern, lambda s, a: (s, a) in failing)[0]
    packet = result.packets[0]
    check("read error flag", packet.error, True)
    check("read error bytes", sorted(packet.undefined), list(range(16, 64)))
    check("read error count", result.read_errors, 1)

    # descriptor word round trip
    descriptor = Descriptor(address=0x1234_5678_9ABC, length=4096, source=DEVICE, port=3, queue=31,
                            last=True)
    check("descriptor word", Descriptor.from_word(descriptor.to_word()), descriptor)

    print(f"{check.passed} passed, {check.failed} failed")
    return check.failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="run the hand-worked cases")
    parser.add_argument("--check-cases", nargs="+", metavar="FILE",
                        help="check the expected packets and counters of case files")
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if self_test() else 1
    if arguments.check_cases:
        passed = 0
        failed = 0
        for path in arguments.check_cases:
            failures = check_case(path)
            for failure in failures:
                print(f"FAIL {path}: {failure}")
            failed += bool(failures)
            passed += not failures
        print(f"{passed} passed, {failed} failed")
        return 0 if failed == 0 else 1
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
