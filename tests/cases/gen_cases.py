#!/usr/bin/env python3
"""Write the testbench's traffic cases and their expectation files."""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import rxu_model  # noqa: E402
from rxu_model import Desc, Disable, Drain, Packet, SEQ_MOD  # noqa: E402

LINKS = 4


class Case:
    def __init__(self, name):
        self.name = name
        self.records = []
        self.busy = False

    def desc(self, tag, base, slots_log2, pitch_log2, stride, node, threshold, head):
        self.settle()
        self.records.append(Desc(tag=tag, base=base, slots_log2=slots_log2, pitch_log2=pitch_log2,
                                 stride=stride, node=node, threshold=threshold, head=head))

    def disable(self, tag):
        self.settle()
        self.records.append(Disable(tag=tag))

    def packet(self, link, tag, seq, length, gap=0, nocredit=0):
        self.records.append(Packet(link=link, tag=tag, seq=seq % SEQ_MOD, length=length,
                                   gap=gap, nocredit=nocredit))
        self.busy = True

    def drain(self):
        self.records.append(Drain())
        self.busy = False

    # Ring writes come only after the unit is quiet, so that they meet no packet in flight.
    def settle(self):
        if self.busy:
            self.drain()

    def links(self, streams, gap=None):
        """Emit per-link packet lists, interleaved one packet per link at a time."""
        position = [0] * LINKS
        while any(position[link] < len(streams[link]) for link in range(LINKS)):
            for link in range(LINKS):
                if position[link] < len(streams[link]):
                    entry = streams[link][position[link]]
                    position[link] += 1
                    self.packet(link, *entry)


def legal_length(rng, short_share=0.0):
    if rng.random() < short_share:
        return 4
    return rng.randint(4, 32)


# Four links at full rate, each link's descriptors on its own bank
def workload():
    rng = random.Random(0x5EED01)
    case = Case("workload")
    tags = {}
    for link in range(LINKS):
        for buffer in range(2):
            tag = (0x10, 0x9C)[buffer] + link
            head = 0xFFD0 if (link, buffer) == (2, 1) else rng.randrange(SEQ_MOD)
            case.desc(tag, base=link + buffer * 0x2000, slots_log2=6, pitch_log2=7, stride=4,
                      node=rng.randrange(128), threshold=buffer, head=head)
            tags[(link, buffer)] = [tag, head]

    streams = [[] for _ in range(LINKS)]
    for link in range(LINKS):
        flits = 0
        while flits < 5000:
            entry = tags[(link, rng.randrange(2))]
            length = legal_length(rng)
            streams[link].append((entry[0], entry[1], length))
            entry[1] = (entry[1] + 1) % SEQ_MOD
            flits += length
    case.links(streams)
    return case


# Consecutive sequence numbers spread over all four links
def ooo():
    rng = random.Random(0x5EED02)
    case = Case("ooo")
    spread = {0x21: [0x1234, True], 0xE0: [0xFFA0, False]}
    case.desc(0x21, base=0x0400, slots_log2=7, pitch_log2=6, stride=2, node=0x15, threshold=1, head=0x1234)
    case.desc(0xE0, base=0x1003, slots_log2=9, pitch_log2=5, stride=1, node=0x6A, threshold=0, head=0xFFA0)

    for _ in range(3):
        streams = [[] for _ in range(LINKS)]
        for tag, entry in spread.items():
            head, shuffled = entry
            per_link = [[] for _ in range(LINKS)]
            for step in range(64):
                per_link[rng.randrange(LINKS)].append((head + step) % SEQ_MOD)
            for link in range(LINKS):
                if shuffled:
                    rng.shuffle(per_link[link])
                for seq in per_link[link]:
                    streams[link].append((tag, seq, legal_length(rng, 0.4), rng.randint(0, 24)))
            entry[0] = (head + 64) % SEQ_MOD
        for link in range(LINKS):
            rng.shuffle(streams[link])
        case.links(streams)
        case.drain()
    return case


# All four links on bank 0 with four-flit packets
def conflict():
    rng = random.Random(0x5EED03)
    case = Case("conflict")
    tags = {}
    for link in range(LINKS):
        for buffer in range(2):
            tag = 0x30 + link + 4 * buffer
            head = rng.randrange(SEQ_MOD)
            case.desc(tag, base=(2 * link + buffer) * 1024, slots_log2=6, pitch_log2=4, stride=4,
                      node=rng.randrange(128), threshold=1 - buffer, head=head)
            tags[(link, buffer)] = [tag, head]

    streams = [[] for _ in range(LINKS)]
    for link in range(LINKS):
        for _ in range(128):
            entry = tags[(link, rng.randrange(2))]
            streams[link].append((entry[0], entry[1], 4))
            entry[1] = (entry[1] + 1) % SEQ_MOD
    case.links(streams)
    return case


# Mid-size traffic over all banks, for random scratchpad ready and a stalled credit output
def backpressure():
    rng = random.Random(0x5EED04)
    case = Case("backpressure")
    layout = {
        0: [(0x50, 16, 72)],
        1: [(0x51, 1, 32), (0x55, 0, 32)],
        2: [(0x52, 64, 70), (0x56, 1, 10)],
        3: [(0x53, 0, 32), (0x57, 1, 32)],
    }
    strides = (1, 3, 5, 7)
    heads = {}
    for link, entries in layout.items():
        for tag, threshold, _ in entries:
            stride = strides[rng.randrange(len(strides))]
            pitch_log2 = (32 * stride - 1).bit_length()
            head = rng.randrange(SEQ_MOD)
            case.desc(tag, base=rng.randrange(1 << 14), slots_log2=rng.randint(6, 12),
                      pitch_log2=pitch_log2, stride=stride, node=rng.randrange(128),
                      threshold=threshold, head=head)
            heads[tag] = head

    streams = [[] for _ in range(LINKS)]
    for link, entries in layout.items():
        order = [tag for tag, _, count in entries for _ in range(count)]
        rng.shuffle(order)
        for tag in order:
            gap = 40 if rng.random() < 0.05 else rng.randint(0, 6)
            streams[link].append((tag, heads[tag], legal_length(rng), gap))
            heads[tag] = (heads[tag] + 1) % SEQ_MOD
    case.links(streams)

    # A threshold above 1 can leave credits unposted when the posting queue was busy.
    # A lone packet after a DRAIN meets an empty queue and posts them all.
    for link, tag in ((0, 0x50), (2, 0x52)):
        case.drain()
        case.packet(link, tag, heads[tag], 8)
    return case


# Illegal lengths, a disabled tag, a packet behind the head, a duplicate, a re-enable
def errors():
    rng = random.Random(0x5EED05)
    case = Case("errors")
    case.desc(5, base=0x0100, slots_log2=6, pitch_log2=5, stride=1, node=0x05, threshold=1, head=100)
    case.desc(6, base=0x2002, slots_log2=10, pitch_log2=6, stride=2, node=0x7F, threshold=0, head=0xFFF0)
    case.desc(7, base=0x3001, slots_log2=6, pitch_log2=5, stride=1, node=0x07, threshold=1, head=0x0400)
    case.desc(8, base=0x0803, slots_log2=8, pitch_log2=7, stride=4, node=0x08, threshold=16, head=0x7FF0)

    # good traffic with illegal lengths among it
    streams = [[] for _ in range(LINKS)]
    for seq in range(100, 132):
        streams[rng.randrange(LINKS)].append((5, seq, legal_length(rng), rng.randint(0, 4)))
    for step in range(32):
        streams[2].append((6, 0xFFF0 + step, legal_length(rng, 0.3), 0))
    for step in range(10):
        streams[1].append((7, 0x0400 + step, legal_length(rng), 0))
    for step in range(40):
        streams[3].append((8, 0x7FF0 + step, legal_length(rng, 0.5), 0))
    for link, length in zip((0, 1, 2, 3, 0), (0, 1, 3, 33, 63)):
        # same tag and sequence number as a good packet, so a wrong grant would show
        streams[link].insert(rng.randrange(len(streams[link]) + 1), (5, 131, length, 2, 1))
    case.links(streams)
    case.drain()

    # behind the head, after the head has passed them
    case.packet(1, 5, 110, 6, nocredit=1)
    case.packet(0, 6, 0xFFF5, 4, nocredit=1)
    case.packet(3, 5, 100 - 3000, 12, nocredit=1)
    case.packet(2, 5, 132, 9)
    case.packet(2, 5, 133, 4)
    case.drain()

    # a disabled tag and a tag never enabled
    case.disable(7)
    case.packet(0, 7, 0x040A, 5, nocredit=1)
    case.packet(3, 7, 0x040B, 32, nocredit=1)
    case.packet(3, 7, 0x040C, 4, nocredit=1)
    case.packet(1, 9, 0x0000, 7, nocredit=1)
    case.packet(2, 9, 0x0001, 4, nocredit=1)

    # 135 and 136 complete while 134 is missing
    case.packet(1, 5, 135, 10)
    case.packet(0, 5, 136, 17)
    case.packet(2, 6, 0x0010, 20)
    case.drain()

    # duplicate of 136 while 134 is still missing
    case.packet(3, 5, 136, 17, nocredit=1)
    case.packet(2, 6, 0x0011, 6)
    case.drain()
    case.packet(1, 5, 134, 4)
    case.drain()

    # re-enable with a new head and a new buffer
    case.disable(5)
    case.desc(5, base=0x1800, slots_log2=8, pitch_log2=6, stride=2, node=0x45, threshold=1, head=0x8000)
    streams = [[] for _ in range(LINKS)]
    for step in range(32):
        streams[rng.randrange(LINKS)].append((5, 0x8000 + step, legal_length(rng, 0.5), rng.randint(0, 4)))
    streams[0].insert(0, (5, 0x7FFF, 4, 0, 1))
    case.links(streams)

    # lone packet posts the credits that threshold 16 may have held back
    case.drain()
    case.packet(3, 8, 0x7FF0 + 40, 4)
    return case


CASES = (workload, ooo, conflict, backpressure, errors)


def generate(build, out_dir):
    case = build()
    case_path = os.path.join(out_dir, f"{case.name}.hex")
    rxu_model.write_case(case_path, case.records,
                         f"Generated by tests/cases/gen_cases.py (case {case.name}), do not edit")

    # The model reads the written file, so the expectation follows what the testbench reads.
    records = rxu_model.read_case(case_path)
    result = rxu_model.run_case(records)
    if result.hazards:
        for text in result.hazards:
            print(f"{case.name}: {text}", file=sys.stderr)
        raise rxu_model.CaseError(f"case {case.name} depends on timing")
    rxu_model.write_hex_words(os.path.join(out_dir, f"{case.name}.expect.hex"), result.expectation(), 64,
                              rxu_model.expectation_comment(case_path))

    packets = [r for r in records if isinstance(r, Packet)]
    flits = sum(max(1, p.length) for p in packets)
    per_link = [sum(max(1, p.length) for p in packets if p.link == link) for link in range(LINKS)]
    print(f"{case.name}: {len(records) + 1} records, {len(packets)} packets, {flits} flits "
          f"(links {' '.join(map(str, per_link))}), {result.writes} writes")
    return result


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the RXU traffic cases and their expectations.")
    parser.add_argument("--out", default=os.path.dirname(os.path.abspath(__file__)),
                        help="output folder (default: this folder)")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    args = parser.parse_args(argv)

    chosen = [build for build in CASES if not args.names or build.__name__ in args.names]
    unknown = set(args.names) - {build.__name__ for build in CASES}
    if unknown:
        print(f"unknown case: {' '.join(sorted(unknown))}", file=sys.stderr)
        return 1
    os.makedirs(args.out, exist_ok=True)
    try:
        for build in chosen:
            generate(build, args.out)
    except rxu_model.CaseError as error:
        print(f"gen_cases: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
