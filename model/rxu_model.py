#!/usr/bin/env python3
"""Transaction-level reference model of RXU for the testbench's traffic cases."""

import argparse
import os
import sys
from collections import Counter
from dataclasses import dataclass, field

SEQ_MOD = 1 << 16
HALF_SEQ = 1 << 15
ADDR_MOD = 1 << 14
WORD_MASK = (1 << 64) - 1
COUNTER_MAX = 0xFFFFFFFF
DIGEST_KEY = 0x9E3779B97F4A7C15

WINDOW = 64
MIN_LEN = 4
MAX_LEN = 32
INITIAL_CREDITS = 64
LANES = 4
TAGS = 256
COUNTERS_PER_LANE = 8
EXPECT_WORDS = 2 + TAGS + LANES * COUNTERS_PER_LANE
CASE_RECORDS = 16384

OP_END = 0x00
OP_DESC = 0x01
OP_PKT = 0x02
OP_DRAIN = 0x03
OP_DISABLE = 0x04

ERR_BEHIND = 0
ERR_DISABLED = 1
ERR_LENGTH = 2
ERR_RETRY = 3
ERR_STALE = 4
ERR_WINDOW = 5
ERR_DUPLICATE = 6
ERR_LAPPED = 7
ERROR_NAMES = ("BEHIND", "DISABLED", "LENGTH", "RETRY", "STALE", "WINDOW", "DUPLICATE", "LAPPED")
ERR_COUNT_BASE = 0x0400

GRANT = "grant"
WAIT = "wait"
BEHIND = "behind"

# Allocation around an enable (the interface document, section Enable and disable). In a unit in which no other
# allocation request waits and no other credit message is queued, a packet whose head flit reaches its link at most
# this many cycles before the enable's credit message is first valid, or later, is allocated under the new enable,
# and an earlier one is dropped under DISABLED. It is never allocated against the previous enable's head.
ENABLE_GRANT_LEAD = 6


class CaseError(Exception):
    pass


# Record fields

def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def put(value, width, low):
    if value < 0 or value >= (1 << width):
        raise CaseError(f"value {value} does not fit {width} bits")
    return value << low


@dataclass
class Desc:
    tag: int
    base: int
    slots_log2: int
    pitch_log2: int
    stride: int
    node: int
    threshold: int
    head: int
    index: int = 0


@dataclass
class Packet:
    link: int
    tag: int
    seq: int
    length: int
    gap: int = 0
    nocredit: int = 0
    index: int = 0


@dataclass
class Drain:
    index: int = 0


@dataclass
class Early:
    """A packet whose head flit reaches its link `lead` cycles from the credit message of the enable just before it
    (negative: before the message). Not a record of the case files: the testbench's ring run places such
    packets itself."""
    link: int
    tag: int
    seq: int
    length: int
    lead: int
    index: int = 0


@dataclass
class LateCopy:
    """A copy of a packet granted while another copy was in flight, whose words are written after the head has
    passed its sequence number: a breach of the sender rule (the interface document, section Enable and disable).
    Not a record of the case files: the testbench's errors run makes it itself."""
    link: int
    tag: int
    seq: int
    length: int
    index: int = 0


@dataclass
class Disable:
    tag: int
    index: int = 0


def encode(record):
    if isinstance(record, Desc):
        return (put(OP_DESC, 8, 120) | put(record.tag, 8, 112) | put(record.base, 14, 98)
                | put(record.slots_log2, 4, 94) | put(record.pitch_log2, 4, 90)
                | put(record.stride, 14, 76) | put(record.node, 7, 69)
                | put(record.threshold, 7, 62) | put(record.head, 16, 46))
    if isinstance(record, Packet):
        return (put(OP_PKT, 8, 120) | put(record.link, 2, 118) | put(record.tag, 8, 110)
                | put(record.seq, 16, 94) | put(record.length, 6, 88) | put(record.gap, 16, 72)
                | put(record.nocredit, 1, 71))
    if isinstance(record, Drain):
        return put(OP_DRAIN, 8, 120)
    if isinstance(record, Disable):
        return put(OP_DISABLE, 8, 120) | put(record.tag, 8, 112)
    raise CaseError(f"cannot encode {record!r}")


def decode(value, index):
    op = bits(value, 127, 120)
    if op == OP_END:
        return None
    if op == OP_DESC:
        return Desc(tag=bits(value, 119, 112), base=bits(value, 111, 98),
                    slots_log2=bits(value, 97, 94), pitch_log2=bits(value, 93, 90),
                    stride=bits(value, 89, 76), node=bits(value, 75, 69),
                    threshold=bits(value, 68, 62), head=bits(value, 61, 46), index=index)
    if op == OP_PKT:
        return Packet(link=bits(value, 119, 118), tag=bits(value, 117, 110),
                      seq=bits(value, 109, 94), length=bits(value, 93, 88),
                      gap=bits(value, 87, 72), nocredit=bits(value, 71, 71), index=index)
    if op == OP_DRAIN:
        return Drain(index=index)
    if op == OP_DISABLE:
        return Disable(tag=bits(value, 119, 112), index=index)
    raise CaseError(f"record {index}: unknown op 0x{op:02x}")


# Hex files

def read_hex_words(path, width_bits):
    digits = width_bits // 4
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            if len(text) != digits:
                raise CaseError(f"{path}:{number}: expected {digits} hex digits, got '{text}'")
            try:
                words.append(int(text, 16))
            except ValueError:
                raise CaseError(f"{path}:{number}: not hex: '{text}'") from None
    return words


def write_hex_words(path, words, width_bits, comment):
    digits = width_bits // 4
    with open(path, "w") as handle:
        handle.write(f"// {comment}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def read_case(path):
    values = read_hex_words(path, 128)
    if len(values) > CASE_RECORDS:
        raise CaseError(f"{path}: {len(values)} records, the testbench holds {CASE_RECORDS}")
    records = []
    for index, value in enumerate(values):
        record = decode(value, index)
        if record is None:
            return records
        records.append(record)
    raise CaseError(f"{path}: no END record")


def write_case(path, records, comment):
    values = [encode(record) for record in records] + [0]
    if len(values) > CASE_RECORDS:
        raise CaseError(f"{path}: {len(values)} records, the testbench holds {CASE_RECORDS}")
    write_hex_words(path, values, 128, comment)


def read_expectation(path):
    words = read_hex_words(path, 64)
    if len(words) != EXPECT_WORDS:
        raise CaseError(f"{path}: {len(words)} words, expected {EXPECT_WORDS}")
    return words


# Flit data and write digest

def header(tag, seq, length):
    free = (seq << 18) | (tag << 10) | 0x2A5
    return (free << 30) | (length << 24) | (seq << 8) | tag


def flit_data(tag, seq, length, k):
    data = 0
    for w in range(8):
        if k == 0 and w < 2:
            continue
        data |= ((seq << 16) | (tag << 8) | ((k & 0x1F) << 3) | w) << (32 * w)
    if k == 0:
        data |= header(tag, seq, length)
    return data


def fold(data):
    result = 0
    for part in range(4):
        result ^= (data >> (64 * part)) & WORD_MASK
    return result


def digest_term(address, data):
    return fold(data) ^ ((address * DIGEST_KEY) & WORD_MASK)


def word_address(desc, seq, k):
    slot = seq % (1 << desc.slots_log2)
    return (desc.base + (slot << desc.pitch_log2) + k * desc.stride) % ADDR_MOD


# Offsets and outcomes

def offset(seq, head):
    return (seq - head) % SEQ_MOD


def window_class(value):
    if value < WINDOW:
        return GRANT
    if value < HALF_SEQ:
        return WAIT
    return BEHIND


def lag(seq, head):
    return (head - seq) % SEQ_MOD


def lapped(seq, head, slots_log2):
    """A completion outside the window whose slot's next lap, seq + 2^slots_log2, had entered the window."""
    return lag(seq, head) + WINDOW - 1 >= (1 << slots_log2)


def completion_error(state, seq, generation):
    """Counter of a completion against the tag's state, or None if it takes effect."""
    if generation != state.generation:
        return ERR_STALE
    if offset(seq, state.head) >= WINDOW:
        return ERR_LAPPED if lapped(seq, state.head, state.slots_log2) else ERR_WINDOW
    if (state.bitmap >> (seq % WINDOW)) & 1:
        return ERR_DUPLICATE
    return None


def class_over(rel, low, high):
    """Allocation outcome for every head advance in [low, high], or None if it varies."""
    top = (rel - low) % SEQ_MOD
    if top < high - low:
        return None
    first = window_class(top)
    if first != window_class(top - (high - low)):
        return None
    return first


@dataclass
class TagState:
    base: int = 0
    slots_log2: int = 6
    pitch_log2: int = 0
    stride: int = 0
    node: int = 0
    threshold: int = 0
    enabled: bool = False
    generation: int = 0
    head: int = 0
    bitmap: int = 0
    checked: bool = False
    # credits made by enables and head advances
    created: int = 0
    # unposted credits, kept as bounds where posting depends on timing
    due_low: int = 0
    due_high: int = 0
    # unposted credits overwritten by a later enable
    lost_low: int = 0
    lost_high: int = 0
    # credits spent by the testbench's sender
    spent: int = 0
    enables: int = 0
    advances: int = 0

    def slot_fields(self):
        return Desc(tag=0, base=self.base, slots_log2=self.slots_log2, pitch_log2=self.pitch_log2,
                    stride=self.stride, node=self.node, threshold=self.threshold, head=self.head)

    def sender_low(self):
        return self.created - self.lost_high - self.due_high - self.spent

    def credits_total(self):
        return self.created - self.lost_low - self.due_low

    def credits_exact(self):
        return self.due_low == self.due_high and self.lost_low == self.lost_high


@dataclass
class Outcome:
    packet: Packet
    kind: str


@dataclass
class Result:
    writes: int = 0
    digest: int = 0
    tags: list = field(default_factory=lambda: [TagState() for _ in range(TAGS)])
    errors: list = field(default_factory=lambda: [[0] * COUNTERS_PER_LANE for _ in range(LANES)])
    hazards: list = field(default_factory=list)
    breaches: list = field(default_factory=list)
    outcomes: list = field(default_factory=list)
    register_log: list = field(default_factory=list)

    def expectation(self):
        words = [self.writes, self.digest]
        for state in self.tags:
            if state.checked:
                words.append((1 << 63) | (state.head << 32) | (state.credits_total() & COUNTER_MAX))
            else:
                words.append(0)
        for lane in range(LANES):
            words.extend(self.errors[lane])
        return words


class Model:
    def __init__(self):
        self.result = Result()
        # every completion of the last segment has taken effect
        self.settled = True
        # no credit message is waiting in the posting queue
        self.quiet = True

    def hazard(self, index, text):
        self.result.hazards.append(f"record {index}: {text}")

    def count(self, lane, kind):
        row = self.result.errors[lane]
        row[kind] = min(COUNTER_MAX, row[kind] + 1)

    # ERR_COUNT reads and writes, which the case files do not carry

    def error_register(self, address):
        if not ERR_COUNT_BASE <= address < ERR_COUNT_BASE + LANES * COUNTERS_PER_LANE:
            raise CaseError(f"address 0x{address:04x} is not an ERR_COUNT register")
        return divmod(address - ERR_COUNT_BASE, COUNTERS_PER_LANE)

    def read_error(self, address):
        lane, kind = self.error_register(address)
        return self.result.errors[lane][kind]

    def clear_error(self, address):
        lane, kind = self.error_register(address)
        self.result.errors[lane][kind] = 0

    def run(self, records):
        segment = []
        for record in records:
            if isinstance(record, Packet):
                segment.append(record)
                continue
            if isinstance(record, Early):
                packet = self.early(record)
                if packet is not None:
                    segment.append(packet)
                continue
            if isinstance(record, LateCopy):
                self.late_copy(record)
                continue
            self.segment(segment)
            segment = []
            if isinstance(record, Drain):
                self.settled = True
                self.quiet = True
            elif isinstance(record, Desc):
                self.desc(record)
            elif isinstance(record, Disable):
                self.disable(record)
        self.segment(segment)
        for tag, state in enumerate(self.result.tags):
            if state.checked and not state.credits_exact():
                self.hazard(len(records), f"tag {tag}: credit total is between "
                            f"{state.created - state.lost_high - state.due_high} and "
                            f"{state.credits_total()} depending on timing")
        return self.result

    # Ring writes

    def write_register(self, name, tag, ok, index):
        self.result.register_log.append((name, tag, "OK" if ok else "REJECT"))
        if not ok:
            self.hazard(index, f"{name} write of tag {tag} is rejected, the testbench expects OK")
        return ok

    def desc(self, record):
        state = self.result.tags[record.tag]
        state.checked = True
        index = record.index
        if not self.settled:
            self.hazard(index, f"DESC of tag {record.tag} without a DRAIN after packets")
        low_ok = 6 <= record.slots_log2 <= 12 and record.pitch_log2 <= 13
        if self.write_register("DESC_LOW", record.tag, low_ok, index):
            state.base = record.base
            state.slots_log2 = record.slots_log2
            state.pitch_log2 = record.pitch_log2
            state.stride = record.stride
        if self.write_register("DESC_HIGH", record.tag, record.threshold <= 64, index):
            state.node = record.node
            state.threshold = record.threshold
        if not self.write_register("DESC_CTRL", record.tag, not state.enabled, index):
            return
        state.enabled = True
        state.generation ^= 1
        state.head = record.head
        state.bitmap = 0
        state.lost_low += state.due_low
        state.lost_high += state.due_high
        state.due_low = state.due_high = 0
        state.created += INITIAL_CREDITS
        state.enables += 1
        self.quiet = False

    def disable(self, record):
        state = self.result.tags[record.tag]
        state.checked = True
        if not self.settled:
            self.hazard(record.index, f"DISABLE of tag {record.tag} without a DRAIN after packets")
        self.write_register("DESC_CTRL", record.tag, True, record.index)
        state.enabled = False

    # Around an enable, and a breach of the sender rule

    def early(self, record):
        """Outcome of a packet near the enable that precedes it: dropped under DISABLED if its head flit comes more
        than ENABLE_GRANT_LEAD cycles before the enable's credit message, otherwise a packet of the new enable,
        checked against the new head (returned for the segment)."""
        state = self.result.tags[record.tag]
        state.checked = True
        if not state.enabled:
            self.hazard(record.index, f"tag {record.tag} seq {record.seq} placed around an enable that did not run")
        if not MIN_LEN <= record.length <= MAX_LEN:
            self.hazard(record.index, f"tag {record.tag} seq {record.seq}: illegal length around an enable")
        if record.lead < -ENABLE_GRANT_LEAD or not state.enabled:
            self.count(record.link, ERR_DISABLED)
            self.result.outcomes.append(Outcome(record, "DISABLED"))
            return None
        return Packet(link=record.link, tag=record.tag, seq=record.seq, length=record.length, nocredit=1,
                      index=record.index)

    def late_copy(self, record):
        """A late copy writes its words to its slot, over the next lap if that lap was written first, and its
        completion is counted on its lane, under LAPPED or WINDOW by its lag behind the head. Nothing else
        changes."""
        state = self.result.tags[record.tag]
        state.checked = True
        if not state.enabled:
            self.hazard(record.index, f"late copy of tag {record.tag} seq {record.seq} while the tag is disabled")
        if offset(record.seq, state.head) < HALF_SEQ:
            self.hazard(record.index, f"late copy of tag {record.tag} seq {record.seq}: the head has not passed it")
        self.write_packet(state, Packet(link=record.link, tag=record.tag, seq=record.seq, length=record.length))
        kind = completion_error(state, record.seq, state.generation)
        if kind is None:
            # only with the hazard above, and the model does not say what such a copy does
            self.result.outcomes.append(Outcome(record, "HAZARD"))
        else:
            self.count(record.link, kind)
            self.result.outcomes.append(Outcome(record, ERROR_NAMES[kind]))
        if kind == ERR_WINDOW:
            where = "before a packet of the next lap could be granted"
        else:
            where = "over the next lap if that lap was written first"
        self.result.breaches.append(f"record {record.index}: tag {record.tag} seq {record.seq}: a copy written after "
                                    f"the head passed it, {where}")

    # Packets between barriers

    def segment(self, packets):
        if not packets:
            return
        groups = {}
        for packet in packets:
            groups.setdefault(packet.tag, []).append(packet)
        single = len(packets) == 1 and self.quiet
        for tag, group in groups.items():
            self.tag_segment(tag, group, single)
        self.settled = False
        self.quiet = False

    def tag_segment(self, tag, group, flush):
        state = self.result.tags[tag]
        legal = [p for p in group if MIN_LEN <= p.length <= MAX_LEN]
        if legal:
            state.checked = True
        spending = [p for p in group if not p.nocredit]
        sender_low = state.sender_low()
        tokens_high = state.created - state.lost_low - state.spent
        tokens_low = state.created - state.lost_high - state.spent
        first = group[0].index

        # The testbench's sender blocks on credits. Without enough credits in hand,
        # only one link with consecutive new sequence numbers is known to progress.
        if len(spending) > sender_low:
            links = {p.link for p in group}
            consecutive = all(offset(p.seq, state.head) == n for n, p in enumerate(group))
            fresh = all(not (state.bitmap >> (p.seq % WINDOW)) & 1 for p in group)
            if not (state.enabled and len(links) == 1 and len(spending) == len(group) == len(legal)
                    and consecutive and fresh and tokens_low >= max(state.threshold, 1)):
                self.hazard(first, f"tag {tag}: {len(spending)} packets need credits, "
                            f"the sender is sure of {sender_low}")
        state.spent += len(spending)

        for packet in group:
            if not MIN_LEN <= packet.length <= MAX_LEN:
                self.count(packet.link, ERR_LENGTH)
                self.result.outcomes.append(Outcome(packet, "LENGTH"))
        if not state.enabled:
            for packet in legal:
                self.count(packet.link, ERR_DISABLED)
                self.result.outcomes.append(Outcome(packet, "DISABLED"))
            return

        set_before = set()
        for rel in range(1, WINDOW):
            if (state.bitmap >> ((state.head + rel) % WINDOW)) & 1:
                set_before.add(rel)
        rels = [offset(p.seq, state.head) for p in legal]
        repeats = Counter(rels)
        covered = set_before | set(rels)
        reach = 0
        while reach in covered:
            reach += 1

        # credits that the sender has spent on the packet's link up to it
        spent_on_link = Counter()
        spent_by = {}
        for packet in group:
            spent_on_link[packet.link] += 0 if packet.nocredit else 1
            spent_by[id(packet)] = spent_on_link[packet.link]

        # Each outcome is worked out for every head that the unit can hold when the
        # packet arrives. The credits that the sender must have received give the lowest,
        # and the first sequence number that no other packet fills gives the highest.
        # An outcome that changes over that range depends on timing.
        completed = set()
        sets = 0
        for packet, rel in zip(legal, rels):
            if repeats[rel] > 1:
                self.hazard(packet.index, f"tag {tag} seq {packet.seq} sent twice in one segment")
            low = max(0, spent_by[id(packet)] - tokens_high)
            high = reach
            if rel < reach and rel not in set_before and repeats[rel] == 1:
                high = rel
            if low > high:
                self.hazard(packet.index, f"tag {tag} seq {packet.seq} cannot be sent")
                high = low
            kind = class_over(rel, low, high)
            if kind is None:
                self.hazard(packet.index, f"tag {tag} seq {packet.seq}: outcome depends on timing "
                            f"(head advance {low} to {high})")
                kind = window_class((rel - low) % SEQ_MOD)
            if kind == BEHIND:
                self.count(packet.link, ERR_BEHIND)
                self.result.outcomes.append(Outcome(packet, "BEHIND"))
                continue
            if kind == WAIT:
                self.hazard(packet.index, f"tag {tag} seq {packet.seq} waits outside the window, "
                            "its retry limit is not bounded in time")
                self.count(packet.link, ERR_RETRY)
                self.result.outcomes.append(Outcome(packet, "RETRY"))
                continue
            self.write_packet(state, packet)
            if rel in set_before:
                self.count(packet.link, ERR_DUPLICATE)
                self.result.outcomes.append(Outcome(packet, "DUPLICATE"))
                continue
            completed.add(rel)
            sets += 1
            self.result.outcomes.append(Outcome(packet, "COMPLETE"))

        self.advance(state, set_before | completed, sets, flush)

    def write_packet(self, state, packet):
        desc = state.slot_fields()
        for k in range(packet.length):
            address = word_address(desc, packet.seq, k)
            data = flit_data(packet.tag, packet.seq, packet.length, k)
            self.result.writes += 1
            self.result.digest = (self.result.digest + digest_term(address, data)) & WORD_MASK

    def advance(self, state, done, sets, flush):
        steps = 0
        while steps in done:
            steps += 1
        bitmap = 0
        for rel in done:
            if rel > steps:
                bitmap |= 1 << ((state.head + rel) % WINDOW)
        state.head = (state.head + steps) % SEQ_MOD
        state.bitmap = bitmap
        state.created += steps
        state.advances += steps
        if sets == 0:
            return
        if flush and steps > 0:
            state.due_low = state.due_high = 0
        elif state.threshold <= 1 and steps > 0:
            state.due_low = state.due_high = 0
        else:
            # An empty posting queue can post at any completion, and a threshold
            # post carries whatever had piled up, so only bounds remain.
            state.due_low = 0
            state.due_high = state.due_high + steps
            if state.threshold > 1:
                state.due_high = min(state.due_high, state.threshold - 1)


# Link credits of one lane (the RXU plan, section Link credits)

STAGE_SLOTS = 512
POINTER_MOD = 1 << 10
GRANT_DELAY = 6
CREDIT_DELAY = 2


def staging_wrapped(demand):
    """True for a staging demand whose occupancy has wrapped below zero: bit 10, or bits 9 and 8 together."""
    return bool(demand & 0x400) or (demand & 0x300) == 0x300


@dataclass
class LinkStep:
    cycle: int
    outstanding: int
    occupancy: int
    free_slots: int
    free_contexts: int
    due: int
    credit: bool


class LinkLane:
    """One link and its lane, a cycle at a time, with a router that sends a flit whenever it holds a credit.

    The lane keeps its staging occupancy as the 10-bit difference of its write and read pointers. The output drops
    a packet GRANT_DELAY cycles after its head flit, or when it reaches the packet, and moves the read pointer by the
    whole length. If the router held too few credits to send the rest of the packet by then, the read pointer
    passes the write pointer and the occupancy wraps to 993 or more until the last flits arrive. With wrap_is_room
    such a count is taken as room, as the fixed rule does. Without it (release 1.4) the credits stop for good.
    """

    def __init__(self, in_flight, packets, wrap_is_room=True):
        self.in_flight = in_flight
        self.wrap_is_room = wrap_is_room
        self.packets = list(packets)
        self.to_send = [flit for length, _ in self.packets for flit in range(length)]
        self.sent = 0
        self.router_credits = 0
        self.credits_on_the_way = [0] * CREDIT_DELAY
        self.arriving = None
        self.write_ptr = 0
        self.read_ptr = 0
        self.outstanding = 0
        self.used = 0
        self.due = 0
        self.contexts = []
        self.cycle = 0
        self.steps = []

    def occupancy(self):
        return (self.write_ptr - self.read_ptr) % POINTER_MOD

    def credit_rule(self):
        staging = self.occupancy() + self.outstanding
        context = 4 * self.used + self.outstanding - self.due
        staging_room = staging < STAGE_SLOTS or (self.wrap_is_room and staging_wrapped(staging))
        return staging_room and context < 4 * self.in_flight

    def step(self):
        # flit into the lane
        if self.arriving is not None:
            index, length, dropped = self.arriving
            self.outstanding -= 1
            self.write_ptr += 1
            if index == 0:
                self.due = length - 1
                self.used += 1
                self.contexts.append({"length": length, "dropped": dropped, "ready": self.cycle + GRANT_DELAY,
                                      "read": 0, "start": self.write_ptr - 1})
            else:
                self.due -= 1

        # output: the oldest context, dropped whole or read a flit a cycle
        if self.contexts and self.cycle >= self.contexts[0]["ready"]:
            context = self.contexts[0]
            if context["dropped"]:
                self.read_ptr = context["start"] + context["length"]
                self.contexts.pop(0)
                self.used -= 1
            elif self.read_ptr < self.write_ptr:
                self.read_ptr += 1
                context["read"] += 1
                if context["read"] == context["length"]:
                    self.contexts.pop(0)
                    self.used -= 1

        # credit decision, then the router
        credit = self.credit_rule()
        if credit:
            self.outstanding += 1
        self.router_credits += self.credits_on_the_way.pop(0)
        self.credits_on_the_way.append(1 if credit else 0)
        self.arriving = None
        if self.router_credits > 0 and self.sent < len(self.to_send):
            self.router_credits -= 1
            self.arriving = self.flit(self.sent)
            self.sent += 1

        live = max(self.write_ptr - self.read_ptr, 0)
        self.steps.append(LinkStep(cycle=self.cycle, outstanding=self.outstanding, occupancy=self.occupancy(),
                                   free_slots=STAGE_SLOTS - live, free_contexts=self.in_flight - self.used,
                                   due=self.due, credit=credit))
        self.cycle += 1

    def flit(self, number):
        for length, dropped in self.packets:
            if number < length:
                return number, length, dropped
            number -= length
        raise IndexError(number)

    def run(self, cycles):
        for _ in range(cycles):
            self.step()
        return self

    def unsent(self):
        return len(self.to_send) - self.sent


def run_case(records):
    return Model().run(records)


def expectation_comment(case_path):
    return f"Generated by model/rxu_model.py from {os.path.basename(case_path)}, do not edit"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the expectation file of an RXU case.")
    parser.add_argument("case", help="case file (NAME.hex)")
    parser.add_argument("-o", "--output", help="expectation file (default NAME.expect.hex beside the case)")
    parser.add_argument("--allow-hazards", action="store_true",
                        help="write the expectation even if the outcome can depend on timing")
    args = parser.parse_args(argv)

    try:
        records = read_case(args.case)
    except (OSError, CaseError) as error:
        print(f"MODEL ERROR {error}", file=sys.stderr)
        return 1
    result = run_case(records)
    for text in result.hazards:
        print(f"MODEL HAZARD {text}", file=sys.stderr)
    if result.hazards and not args.allow_hazards:
        return 1

    output = args.output
    if output is None:
        stem = args.case[:-4] if args.case.endswith(".hex") else args.case
        output = stem + ".expect.hex"
    write_hex_words(output, result.expectation(), 64, expectation_comment(args.case))
    print(f"{output}: writes {result.writes} digest {result.digest:016x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
