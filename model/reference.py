#!/usr/bin/env python3
import argparse
import json
import math
import sys

# FORMATS
LINE_BITS = 42
LINE_MASK = (1 << LINE_BITS) - 1
CHUNK_MASK = 0xFFFF
LANE_MASK = 0xFFFFFFFF
QUARTER_MASK = (1 << 128) - 1
BEATS = 4
PORTS = 4
RECORDS = 256
LANES = 16

DESCRIPTOR_FIELDS = (
    ("src_line", 0, 42),
    ("dst_line", 42, 42),
    ("count_m1", 84, 8),
    ("group", 92, 12),
    ("chunk_base", 104, 16),
    ("tag", 120, 8),
)


def decode_descriptor(word):
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in DESCRIPTOR_FIELDS}


def encode_descriptor(fields):
    word = 0
    for name, low, width in DESCRIPTOR_FIELDS:
        value = fields[name]
        if value >> width:
            raise ValueError(f"descriptor field {name} does not fit in {width} bits: {value}")
        word |= value << low
    return word


def link_header(group, chunk, beat, record, generation, opcode, tag=0):
    return (group | chunk << 12 | beat << 28 | record << 30 | generation << 38 | opcode << 40
            | tag << 42)


def completion_word(tag, group, count_m1, error, cycles=0):
    return tag | group << 8 | count_m1 << 20 | error << 28 | min(cycles, LANE_MASK) << 32


# DATA
def quarter(line, port):
    return (line >> (128 * port)) & QUARTER_MASK


def reduce_line(local, peers):
    total = 0
    for lane in range(LANES):
        shift = 32 * lane
        value = (local >> shift) & LANE_MASK
        for peer in peers:
            value += (peer >> shift) & LANE_MASK
        total |= (value & LANE_MASK) << shift
    return total


# Same data as the testbench's memory and switch models, so that their figures can be compared.
def hash32(value):
    z = (value + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF
    return (z ^ (z >> 31)) & LANE_MASK


def pattern_line(line):
    data = 0
    for port in range(PORTS):
        for lane in range(4):
            word = hash32((line & LINE_MASK) << 22 | (4 * port + lane) << 16 | 0x51CE)
            data |= word << (128 * port + 32 * lane)
    return data


def pattern_peers(group, chunk, beat, count=3):
    lines = []
    for peer in range(1, count + 1):
        data = 0
        for port in range(PORTS):
            for lane in range(4):
                key = (0xA7 << 56 | peer << 54 | port << 52 | lane << 50 | group << 38 | chunk << 22
                       | beat << 20)
                data |= hash32(key) << (128 * port + 32 * lane)
        lines.append(data)
    return lines


# FUNCTION
# Each share reads local memory as the earlier shares left it, which is the outcome when every share is posted
# after the completion of the one before. Reads that order_free_reads lists may also return the older contents.
def expected_traffic(descriptors, memory, peers, failed=(), generation=0, first_record=0):
    """Expected NoC writes, store beats and completions for shares posted after a reset."""
    writes = []
    stores = [[] for _ in range(PORTS)]
    completions = []
    record = first_record
    failed = set(failed)
    written = {}

    for share, fields in enumerate(descriptors):
        error = 0
        before = dict(written)
        for c in range(fields["count_m1"] + 1):
            chunk = (fields["chunk_base"] + c) & CHUNK_MASK
            for beat in range(BEATS):
                source = (fields["src_line"] + 4 * c + beat) & LINE_MASK
                destination = (fields["dst_line"] + 4 * c + beat) & LINE_MASK
                local = before[source] if source in before else memory(source)
                data = reduce_line(local, peers(fields["group"], chunk, beat))
                written[destination] = data
                writes.append({
                    "share": share,
                    "address": destination << 6,
                    "data": data,
                })
                header = link_header(fields["group"], chunk, beat, record % RECORDS, generation, 1)
                for port in range(PORTS):
                    stores[port].append({"header": header, "data": quarter(local, port)})
            if (fields["group"], chunk) in failed:
                error = 1
            record += 1
        completions.append(completion_word(fields["tag"], fields["group"], fields["count_m1"], error))

    return writes, stores, completions


# MEMORY ORDER
def share_lines(fields, key):
    return [(fields[key] + line) & LINE_MASK for line in range(BEATS * (fields["count_m1"] + 1))]


def order_free_reads(descriptors, waits=None):
    """(share, line) of every read whose data the specification leaves free.

    waits[n] is true when share n is posted only after every earlier share has completed. A read of a line that
    a share still in flight writes may return either contents. Within one share, a read of a line that an
    earlier chunk of the same share writes is free too, which happens only when the destination starts above
    the source.
    """
    if waits is None:
        waits = [True] * len(descriptors)
    free = set()
    for share, fields in enumerate(descriptors):
        sources = share_lines(fields, "src_line")
        for earlier in range(share):
            if waits_between(waits, earlier, share):
                continue
            for line in set(sources) & set(share_lines(descriptors[earlier], "dst_line")):
                free.add((share, line))
        destinations = share_lines(fields, "dst_line")
        for index, line in enumerate(sources):
            if line in destinations[:index - index % BEATS]:
                free.add((share, line))
    return free


def order_free_writes(descriptors, waits=None):
    """Lines written by two shares that may be in flight together, whose final contents are free."""
    if waits is None:
        waits = [True] * len(descriptors)
    free = set()
    for share, fields in enumerate(descriptors):
        for earlier in range(share):
            if not waits_between(waits, earlier, share):
                free |= set(share_lines(fields, "dst_line")) & set(share_lines(descriptors[earlier], "dst_line"))
    return free


def waits_between(waits, earlier, later):
    """True when some share after earlier, up to later, was posted only after the shares before it completed."""
    return any(waits[n] for n in range(earlier + 1, later + 1))


def load_case(path):
    with open(path) as handle:
        case = json.load(handle)

    descriptors = []
    for item in case["descriptors"]:
        if isinstance(item, str):
            descriptors.append(decode_descriptor(int(item, 16)))
        else:
            fields = dict(item)
            if "chunks" in fields:
                fields["count_m1"] = fields.pop("chunks") - 1
            encode_descriptor(fields)
            descriptors.append(fields)

    if case.get("memory") == "pattern":
        memory = pattern_line
    else:
        table = {int(line, 0): int(data, 16) for line, data in case.get("memory", {}).items()}
        memory = lambda line: table.get(line, 0)

    if case.get("peers") == "pattern":
        count = case.get("peer_count", 3)
        peers = lambda group, chunk, beat: pattern_peers(group, chunk, beat, count)
    else:
        table = {}
        for item in case.get("peers", []):
            table[(item["group"], item["chunk"], item["beat"])] = [int(d, 16) for d in item["data"]]
        peers = lambda group, chunk, beat: table.get((group, chunk, beat), [])

    failed = [tuple(pair) for pair in case.get("failed", [])]
    waits = case.get("waits", [True] * len(descriptors))
    return descriptors, memory, peers, failed, waits


# TIMING
NOC_READ = 16
NOC_WRITE = 8
SHARE_LIMIT = 1100
GC_LIMIT = 16
LOAD_TAGS = 64
TAG_ENTRIES_EXTRA = 4
OUTBOUND_SLOTS = 128
INBOUND_CHUNK_SLOTS = 32
WRITES_IN_FLIGHT = 32
LOAD_COMMANDS = 8

# Register stages of each path. The group-complete path is the list in Partitions and their
# boundaries, section Sequencer. The others follow that document's rules that every partition port
# is registered and that each crossing between slice and sequencer passes one channel register in
# the top.
INTAKE_TO_READ = [
    "descriptor port register",
    "field decode",
    "top channel register",
    "sequencer input",
    "chunk issue",
    "sequencer output",
    "NoC read queue",
    "NoC read port register",
]
READ_DATA_TO_STORE = [
    "NoC read data port register",
    "lane register",
    "slice input",
    "outbound write",
    "outbound read",
    "slice store port register",
]
SLOT_LOOP = [
    "sequencer output",
    "NoC read queue",
    "NoC read port register",
    "NoC read data port register",
    "lane register",
    "slice input",
    "outbound write",
    "outbound read",
    "slice store port register and ob_free",
    "top channel register",
    "sequencer input",
]
GC_TO_LOAD = [
    "slice port register",
    "slice event register",
    "top channel register",
    "sequencer input",
    "mask update",
    "pick",
    "record read",
    "command register",
    "sequencer output",
    "top channel register",
    "slice input",
    "tag allocation and header",
    "slice port register",
]
RETURN_TO_ISSUE = [
    "slice return port register",
    "tag lookup",
    "inbound write and return event",
    "top channel register",
    "sequencer input",
    "return mask update",
    "write pick",
    "NoC write queue",
    "inbound read issue",
]
ISSUE_TO_WRITE = [
    "inbound read",
    "inbound read",
    "inbound read data",
    "merge and NoC write port register",
]
WRITE_DONE_TO_COMPLETION = [
    "write done port register",
    "owed count and wd_valid",
    "sequencer input",
    "write-done FIFO",
    "retirement",
    "completion register",
    "sequencer output",
    "completion queue and port register",
]
SLOT_RELEASE = [
    "top channel register",
    "sequencer input",
    "free map",
]
COMMAND_LOOP = [
    "pick",
    "record read",
    "command register",
    "sequencer output",
    "top channel register",
    "slice input",
    "load request of beat 0",
    "load request of beat 1",
    "load request of beat 2",
    "load request of beat 3 and lc_free",
    "top channel register",
    "sequencer input",
]


def share_timeline(chunks=256, noc_read=NOC_READ, noc_write=NOC_WRITE):
    """Cycles from descriptor acceptance to the completion being taken, less the switch delays."""
    lines = chunks * BEATS
    rows = [
        ("descriptor to first NoC read request", len(INTAKE_TO_READ), (3, 7)),
        ("NoC read latency", noc_read, (noc_read, noc_read)),
        ("read data to its store beat at the port", len(READ_DATA_TO_STORE), (4, 8)),
        ("store beats after the first, one a cycle", lines - 1, (lines - 1, lines - 1)),
        ("last group-complete to first load request", len(GC_TO_LOAD), (13, 13)),
        ("load requests of the last chunk's other beats", BEATS - 1, (3, 3)),
        ("last load return to NoC write request", len(RETURN_TO_ISSUE) + len(ISSUE_TO_WRITE), (13, 13)),
        ("NoC write latency", noc_write, (noc_write, noc_write)),
        ("write done to completion taken", len(WRITE_DONE_TO_COMPLETION), (2, 8)),
    ]
    return rows, sum(row[1] for row in rows)


def outbound_full_rate_latency(slots=OUTBOUND_SLOTS, loop=len(SLOT_LOOP)):
    """Longest NoC read latency at which four-slot reservations at each chunk's first read never stall."""
    best = None
    for latency in range(0, slots + 1):
        if outbound_rate(slots, latency, loop) >= 1.0:
            best = latency
    return best


def outbound_rate(slots, latency, loop=len(SLOT_LOOP), chunks=400):
    free = slots
    releases = {}
    read_cycles = []
    cycle = 0
    while len(read_cycles) < chunks * BEATS:
        free += releases.pop(cycle, 0)
        beat = len(read_cycles) % BEATS
        if beat > 0 or free >= BEATS:
            if beat == 0:
                free -= BEATS
            releases[cycle + latency + loop] = releases.get(cycle + latency + loop, 0) + 1
            read_cycles.append(cycle)
        cycle += 1

    # Steady state over the second half
    half = len(read_cycles) // 2
    return (len(read_cycles) - 1 - half) / (read_cycles[-1] - read_cycles[half])


def load_rate(load_tags, round_trip):
    entries = load_tags + TAG_ENTRIES_EXTRA
    return min(1.0, entries / (round_trip + TAG_ENTRIES_EXTRA))


def inbound_slot_hold(round_trip):
    pick_to_first_load = len(GC_TO_LOAD) - GC_TO_LOAD.index("pick") - 1
    return (pick_to_first_load + BEATS - 1 + round_trip + len(RETURN_TO_ISSUE) + len(SLOT_RELEASE))


def inbound_slots_needed(round_trip):
    return math.ceil(inbound_slot_hold(round_trip) / BEATS)


def inbound_full_rate_round_trip(slots=INBOUND_CHUNK_SLOTS):
    round_trip = 0
    while inbound_slots_needed(round_trip + 1) <= slots:
        round_trip += 1
    return round_trip


def record_hold(noc_read, switch_delays):
    issue_to_read = len(INTAKE_TO_READ) - INTAKE_TO_READ.index("chunk issue") - 1
    first_read_to_last_store = issue_to_read + noc_read + len(READ_DATA_TO_STORE) + BEATS - 1
    return (first_read_to_last_store + switch_delays + len(GC_TO_LOAD) + BEATS - 1
            + len(RETURN_TO_ISSUE) + len(ISSUE_TO_WRITE) + NOC_WRITE
            + WRITE_DONE_TO_COMPLETION.index("retirement") + 1)


def record_full_rate_switch_delays(noc_read=NOC_READ, records=RECORDS):
    delays = 0
    while record_hold(noc_read, delays + 1) <= records * BEATS:
        delays += 1
    return delays


def write_window_needed(noc_write=NOC_WRITE):
    pick_to_issue = len(RETURN_TO_ISSUE) - RETURN_TO_ISSUE.index("write pick")
    done_to_credit = WRITE_DONE_TO_COMPLETION.index("sequencer input") + 1
    return pick_to_issue + len(ISSUE_TO_WRITE) + noc_write + done_to_credit


def command_credits_needed():
    return math.ceil(len(COMMAND_LOOP) / BEATS)


def timing_report(round_trip, gc_delay, noc_read, noc_write, load_tags):
    rows, total = share_timeline(256, noc_read, noc_write)
    fixed = total - 256 * BEATS
    print("Share of 256 chunks (64 KiB), switch delays left out")
    print(f"  {'path':48} {'cycles':>7}  {'allotted':>9}")
    for name, cycles, (low, high) in rows:
        allotted = f"{low}" if low == high else f"{low} to {high}"
        note = "  over" if cycles > high else ""
        print(f"  {name:48} {cycles:7d}  {allotted:>9}{note}")
    print(f"  {'total':48} {total:7d}  {'':>9}")
    print(f"  {fixed} cycles beside the {256 * BEATS} store cycles, {SHARE_LIMIT - 256 * BEATS} allowed;"
          f" limit {SHARE_LIMIT}")
    print()

    spare = GC_LIMIT - len(GC_TO_LOAD)
    print(f"Group-complete to first load request: {len(GC_TO_LOAD)} stages, {spare} spare of {GC_LIMIT}")
    print()

    needed = min(s for s in range(BEATS, 4 * OUTBOUND_SLOTS) if outbound_rate(s, noc_read) >= 1.0)
    rows = [
        ("load tags beyond the port (LOAD_TAGS)", round_trip, load_tags,
         f"round trip {load_tags}"),
        ("tag table entries", round_trip + TAG_ENTRIES_EXTRA, load_tags + TAG_ENTRIES_EXTRA, ""),
        ("inbound chunk slots", inbound_slots_needed(round_trip), INBOUND_CHUNK_SLOTS,
         f"round trip {inbound_full_rate_round_trip()}"),
        (f"outbound slots a slice at NoC read {noc_read}", needed, OUTBOUND_SLOTS,
         f"NoC read {outbound_full_rate_latency()}"),
        (f"writes in flight at NoC write {noc_write}", write_window_needed(noc_write), WRITES_IN_FLIGHT, ""),
        ("load command credits a slice", command_credits_needed(), LOAD_COMMANDS, ""),
        (f"records at a group-complete delay of {gc_delay}",
         math.ceil(record_hold(noc_read, gc_delay + round_trip) / BEATS), RECORDS,
         f"switch delays {record_full_rate_switch_delays(noc_read)}"),
    ]
    print(f"Resources for full rate at a load round trip of {round_trip} cycles at the port")
    print(f"  {'resource':42} {'needed':>7} {'held':>7}  full rate up to")
    for name, needed, held, limit in rows:
        print(f"  {name:42} {needed:7d} {held:7d}  {limit}")
    print(f"  load rate at this round trip: {100 * load_rate(load_tags, round_trip):.1f}% of full rate")


# SELF-TEST
# A hand-worked case. Lane k of source line L holds L + k, and the two peers add 0x100 and 0xFFFFFFF0
# to every lane, so each sum wraps. The expected lanes 0 and 15 are typed in, keyed by byte address.
HAND_SUMS = {
    0x80000: (0x1E0, 0x1EF),
    0x801C0: (0x1E7, 0x1F6),
}


# RESETS AND GENERATIONS
def reset_effect(core_low, control_low, full_low):
    """The state each combination of reset pins clears. Core and control resets never add up to a full one."""
    core = core_low or full_low
    control = control_low or full_low
    return {"shares": core, "generation_advances": core and not full_low, "registers": control,
            "generation_cleared": full_low, "credits": full_low, "owed": full_low, "divider": full_low}


class PortGenerations:
    """One port's group-completes and load returns owed in each of the four generations."""

    def __init__(self):
        self.generation = 0
        self.completes = [0] * 4
        self.returns = [0] * 4
        self.earlier_use = False

    def owed(self, generation):
        return self.completes[generation] + self.returns[generation] > 0

    def core_reset(self):
        self.generation = (self.generation + 1) % 4
        self.earlier_use = self.owed(self.generation)

    def store_last_beat(self):
        self.completes[self.generation] += 1

    def load_request(self):
        self.returns[self.generation] += 1

    def message(self, kind, generation):
        """Take a group-complete or load return and say whether it is stale."""
        counts = self.completes if kind == "complete" else self.returns
        stale = generation != self.generation or self.earlier_use
        if counts[generation] > 0:
            counts[generation] -= 1
        if self.earlier_use and not self.owed(self.generation):
            self.earlier_use = False
        return stale

    def open(self):
        """New traffic may start in the current generation."""
        return not self.earlier_use


def hand_case():
    memory = lambda line: sum((line + lane) << (32 * lane) for lane in range(LANES))
    peer_a = sum(0x100 << (32 * lane) for lane in range(LANES))
    peer_b = sum(0xFFFFFFF0 << (32 * lane) for lane in range(LANES))
    peers = lambda group, chunk, beat: [peer_a, peer_b]
    descriptor = {"src_line": 0xF0, "dst_line": 0x2000, "count_m1": 1, "group": 0x0AB,
                  "chunk_base": 0xFFFF, "tag": 0x5A}
    return [descriptor], memory, peers


def self_test(bad_sum):
    failures = []

    def check(condition, message):
        if not condition:
            failures.append(message)

    # Descriptor fields
    fields = {"src_line": LINE_MASK, "dst_line": 0x155, "count_m1": 255, "group": 0xFFF,
              "chunk_base": 0x8001, "tag": 0xA5}
    check(decode_descriptor(encode_descriptor(fields)) == fields, "descriptor fields do not round-trip")
    check(encode_descriptor(fields) >> 120 == 0xA5, "tag is not in bits 127:120")

    # Hand-worked sums
    descriptors, memory, peers = hand_case()
    writes, stores, completions = expected_traffic(descriptors, memory, peers)
    sums = dict(HAND_SUMS)
    if bad_sum:
        address = next(iter(sums))
        sums[address] = (sums[address][0] + 1, sums[address][1])
    by_address = {w["address"]: w["data"] for w in writes}
    for address, (first, last) in sums.items():
        data = by_address.get(address)
        check(data is not None, f"no write to {address:#x}")
        if data is not None:
            check(data & LANE_MASK == first,
                  f"lane 0 at {address:#x} is {data & LANE_MASK:#x}, expected {first:#x}")
            check(data >> 480 == last, f"lane 15 at {address:#x} is {data >> 480:#x}, expected {last:#x}")

    # Wrapping of lanes, chunk addresses and lines
    check(reduce_line(LANE_MASK, [1]) == 0, "a lane sum does not wrap at 32 bits")
    check(len(writes) == 8, f"{len(writes)} writes for two chunks, expected 8")
    chunk_of_second = (stores[0][4]["header"] >> 12) & CHUNK_MASK
    check(chunk_of_second == 0x0000, f"chunk address after 0xFFFF is {chunk_of_second:#x}, expected 0")
    wrapped, _, _ = expected_traffic([{"src_line": LINE_MASK, "dst_line": LINE_MASK - 1, "count_m1": 0,
                                       "group": 1, "chunk_base": 0, "tag": 0}], memory, peers)
    check([w["address"] >> 6 for w in wrapped] == [LINE_MASK - 1, LINE_MASK, 0, 1],
          "destination lines do not wrap at 42 bits")

    # Store headers and completion
    header = stores[3][5]["header"]
    check(header == link_header(0x0AB, 0x0000, 1, 1, 0, 1), f"store header {header:#x} is wrong")
    check(stores[2][0]["data"] == quarter(memory(0xF0), 2), "store data is not the port's quarter")
    check(completions == [0x5A | 0x0AB << 8 | 1 << 20], f"completion {completions} is wrong")

    # Memory order
    share_a = {"src_line": 0x100, "dst_line": 0x400, "count_m1": 3, "group": 1, "chunk_base": 0, "tag": 1}
    share_b = {"src_line": 0x400, "dst_line": 0x800, "count_m1": 3, "group": 2, "chunk_base": 0, "tag": 2}
    in_place = {"src_line": 0xC00, "dst_line": 0xC00, "count_m1": 3, "group": 3, "chunk_base": 0, "tag": 3}
    below = {"src_line": 0xD00, "dst_line": 0xCFF, "count_m1": 3, "group": 4, "chunk_base": 0, "tag": 4}
    above = {"src_line": 0xE00, "dst_line": 0xE04, "count_m1": 3, "group": 5, "chunk_base": 0, "tag": 5}
    pair = [share_a, share_b]
    writes, _, _ = expected_traffic(pair, memory, peers)
    result_a = {w["address"] >> 6: w["data"] for w in writes if w["share"] == 0}
    result_b = {w["address"] >> 6: w["data"] for w in writes if w["share"] == 1}
    check(all(result_b[0x800 + k] == reduce_line(result_a[0x400 + k], peers(2, k // 4, k % 4))
              for k in range(16)), "a share posted after a completion does not read the earlier result")
    check(order_free_reads(pair) == set(), "reads after a completion are listed as free")
    check(order_free_reads(pair, [True, False]) == {(1, 0x400 + k) for k in range(16)},
          "reads of a destination still in flight are not listed as free")
    check(order_free_writes([share_a, dict(share_b, dst_line=0x402)], [True, False])
          == {0x402 + k for k in range(14)}, "writes of one line by two shares in flight are not listed as free")
    writes, _, _ = expected_traffic([in_place], memory, peers)
    result = {w["address"] >> 6: w["data"] for w in writes}
    check(all(result[0xC00 + k] == reduce_line(memory(0xC00 + k), peers(3, k // 4, k % 4)) for k in range(16)),
          "an in-place share does not reduce the old contents")
    check(order_free_reads([in_place]) == set() and order_free_reads([below]) == set(),
          "a share that writes at or below its source has free reads")
    check(order_free_reads([above]) == {(0, 0xE04 + k) for k in range(12)},
          "a share that writes above its own source has no free reads")

    # Data pattern shared with the testbench, whose hash is the SplitMix64 finalizer
    check(hash32(0) == 0x7B1DCDAF, f"hash of zero is {hash32(0):#x}")

    # Timing bounds
    rows, total = share_timeline()
    check(total <= SHARE_LIMIT, f"share takes {total} cycles, limit {SHARE_LIMIT}")
    check(len(GC_TO_LOAD) == 13, "group-complete path is not 13 stages")
    check(len(SLOT_LOOP) == 11, "outbound slot loop is not 11 stages")
    check(load_rate(LOAD_TAGS, LOAD_TAGS) == 1.0, "LOAD_TAGS tags miss full rate at that round trip")
    check(load_rate(LOAD_TAGS, LOAD_TAGS + 1) < 1.0, "full rate beyond LOAD_TAGS cycles")
    check(inbound_full_rate_round_trip() >= 96, "inbound slots do not cover the largest LOAD_TAGS")
    check(outbound_rate(OUTBOUND_SLOTS, NOC_READ) == 1.0, "outbound slots miss full rate at 16 cycles")
    check(outbound_rate(OUTBOUND_SLOTS, 200) < 1.0, "outbound slots reach full rate at 200 cycles")

    # Generation reuse after four core resets, and overlapping resets
    port = PortGenerations()
    for chunk in range(4):
        port.store_last_beat()
    for reset in range(4):
        port.core_reset()
    check(port.generation == 0 and not port.open(), "a generation with group-completes owed is open again")
    stale = [port.message("complete", 0) for chunk in range(4)]
    check(stale == [True] * 4, f"group-completes of the earlier use taken as {stale}")
    check(port.open(), "the generation stays closed after its last owed message")
    check(not port.message("complete", 0), "a message of the new use is stale")
    check(reset_effect(True, True, False)["credits"] is False, "overlapping core and control resets clear credits")
    check(reset_effect(True, True, False)["generation_advances"], "overlapping resets do not advance the generation")
    check(reset_effect(False, False, True)["registers"], "a full reset keeps the registers")

    for message in failures:
        print(f"FAIL {message}")
    print(f"{len(failures) == 0 and 'PASS' or 'FAIL'} reference self-test, {len(failures)} failed")
    return 1 if failures else 0


# COMMAND LINE
def main():
    parser = argparse.ArgumentParser(description="Reference model of Volery-CCE.")
    commands = parser.add_subparsers(dest="command", required=True)

    expect = commands.add_parser("expect", help="expected NoC writes, store beats and completions of a case")
    expect.add_argument("case", help="JSON file with descriptors, memory and peer contributions")
    expect.add_argument("--stores", action="store_true", help="print the store beats of every port")

    timing = commands.add_parser("timing", help="share figure, group-complete bound and resources")
    timing.add_argument("--round-trip", type=int, default=LOAD_TAGS, help="load request to return at the port")
    timing.add_argument("--gc-delay", type=int, default=40, help="last store beat to group-complete at the port")
    timing.add_argument("--noc-read", type=int, default=NOC_READ)
    timing.add_argument("--noc-write", type=int, default=NOC_WRITE)
    timing.add_argument("--load-tags", type=int, default=LOAD_TAGS)

    test = commands.add_parser("selftest", help="check the model against hand-worked figures")
    test.add_argument("--bad-sum", action="store_true", help="corrupt one expected sum, so the test must fail")

    arguments = parser.parse_args()

    if arguments.command == "expect":
        descriptors, memory, peers, failed, waits = load_case(arguments.case)
        writes, stores, completions = expected_traffic(descriptors, memory, peers, failed)
        for write in writes:
            print(f"WRITE share {write['share']} address {write['address']:#014x} data {write['data']:#0130x}")
        for share, line in sorted(order_free_reads(descriptors, waits)):
            print(f"FREE READ share {share} address {line << 6:#014x}")
        for line in sorted(order_free_writes(descriptors, waits)):
            print(f"FREE WRITE address {line << 6:#014x}")
        if arguments.stores:
            for port in range(PORTS):
                for beat in stores[port]:
                    print(f"STORE port {port} header {beat['header']:#018x} data {beat['data']:#034x}")
        for word in completions:
            print(f"COMPLETION {word:#018x}")
        return 0

    if arguments.command == "timing":
        timing_report(arguments.round_trip, arguments.gc_delay, arguments.noc_read, arguments.noc_write,
                      arguments.load_tags)
        return 0

    return self_test(arguments.bad_sum)


if __name__ == "__main__":
    sys.exit(main())
