#!/usr/bin/env python3

import argparse
import collections
import sys

# FORMATS

TUPLES_PER_BATCH = 32
NODES = 8
SLICES = 4
FABRIC_CREDITS = 4
LANE_SLOTS = 8
RESET_RUN = 17
KIND_BATCH = 1
KIND_CREDIT = 2
KIND_RESET = 15
ENGINE_ID = 0x484A4530


# CHECKSUMS

def crc32c(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0x82F63B78 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def crc16(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021 if crc & 0x8000 else crc << 1) & 0xFFFF
    return crc


# HASH

Place = collections.namedtuple("Place", "node slice bucket stash")


def key_hash(key):
    return crc32c(key.to_bytes(4, "little"))


def place(key, buckets=512):
    h = key_hash(key)
    return Place(h & 7, (h >> 3) & 3, (h >> 5) & (buckets - 1), (h >> 14) & 0x7F)


def tuple_word(key, payload):
    return (key << 32) | payload


def batch_crc(tuples):
    return crc32(b"".join(t.to_bytes(8, "little") for t in tuples))


# FRAMES

def header(kind, source=0, dest=0, phase=0, join=0, eos=0, count=0, credit=0, crc=0):
    word = kind << 124
    word |= source << 121
    word |= dest << 118
    word |= phase << 117
    word |= join << 116
    word |= eos << 115
    word |= count << 109
    word |= credit << 93
    word |= crc << 61
    return word | crc16((word >> 16).to_bytes(14, "big"))


def parse_header(word):
    fields = dict(
        kind=word >> 124, source=(word >> 121) & 7, dest=(word >> 118) & 7,
        phase=(word >> 117) & 1, join=(word >> 116) & 1, eos=(word >> 115) & 1,
        count=(word >> 109) & 0x3F, credit=(word >> 93) & 0xFFFF,
        crc=(word >> 61) & 0xFFFFFFFF)
    good = crc16((word >> 16).to_bytes(14, "big")) == word & 0xFFFF
    good = good and fields["kind"] in (KIND_BATCH, KIND_CREDIT, KIND_RESET)
    good = good and fields["count"] <= TUPLES_PER_BATCH
    return fields, good


def controller_reset(grants=FABRIC_CREDITS):
    """Reset header of the port controller, granting each destination the same credits."""
    field = 0
    for dest in range(NODES):
        field |= (grants % 4) << (2 * dest)
    return header(KIND_RESET, credit=field)


def reset_grants(word):
    """Credits that a controller reset header sets; a count of 0 stands for four."""
    fields, _ = parse_header(word)
    counts = [(fields["credit"] >> (2 * dest)) & 3 for dest in range(NODES)]
    return [count or 4 for count in counts]


def batch_frame(batch, credit=0):
    beats = [header(KIND_BATCH, batch.source, batch.dest, batch.phase, batch.join,
                    batch.eos, len(batch.tuples), credit, batch_crc(batch.tuples))]
    for index in range(0, len(batch.tuples), 2):
        pair = batch.tuples[index:index + 2] + [0]
        beats.append(pair[0] | (pair[1] << 64))
    return beats


# SHUFFLE AND LOOPBACK LINK

Batch = collections.namedtuple("Batch", "source dest phase join eos tuples")


class Link:
    """Beat-level loopback of one engine through the port controller."""

    def __init__(self, node, delay=8, grants=FABRIC_CREDITS):
        self.node = node
        self.delay = delay
        self.tx_credits = reset_grants(controller_reset(grants))
        self.rx_credits = LANE_SLOTS
        self.buffered = collections.deque()

    def run_phase(self, tuples, phase, join):
        """Send one phase and return (batches in the order sent, batches delivered, cycles)."""
        queues = [[] for _ in range(NODES)]
        feed = list(tuples)
        sent, delivered = [], []
        eos_next = 0
        pointer = 0
        cycle = 0
        tx_busy = 0
        rx_busy = 0
        while True:
            cycle += 1

            # host ingress, two tuples a cycle while the queue has room
            for _ in range(2):
                if feed:
                    node = place(feed[0] >> 32).node
                    if len(queues[node]) < FABRIC_CREDITS * TUPLES_PER_BATCH:
                        queues[node].append(feed.pop(0))
                    else:
                        break

            # transmit arbiter, one frame at a time
            if tx_busy:
                tx_busy -= 1
            else:
                choice = None
                for step in range(NODES):
                    dest = (pointer + step) % NODES
                    if len(queues[dest]) >= TUPLES_PER_BATCH and self.tx_credits[dest]:
                        choice = dest
                        break
                if choice is None and not feed and eos_next < NODES:
                    dest = eos_next
                    if len(queues[dest]) < TUPLES_PER_BATCH and self.tx_credits[dest]:
                        choice = dest
                if choice is not None:
                    full = len(queues[choice]) >= TUPLES_PER_BATCH
                    if full:
                        pointer = (choice + 1) % NODES
                    else:
                        eos_next += 1
                    chunk = queues[choice][:TUPLES_PER_BATCH]
                    del queues[choice][:len(chunk)]
                    batch = Batch(self.node, choice, phase, join, 0 if full else 1, chunk)
                    self.tx_credits[choice] -= 1
                    sent.append(batch)
                    frame_beats = 1 + (len(chunk) + 1) // 2
                    tx_busy = frame_beats - 1
                    self.buffered.append((cycle + frame_beats + self.delay, batch))

            # port controller delivers in arrival order under our slot credits
            if rx_busy:
                rx_busy -= 1
            elif self.buffered and self.buffered[0][0] <= cycle:
                batch = self.buffered[0][1]
                if not batch.tuples or self.rx_credits:
                    self.buffered.popleft()
                    self.tx_credits[batch.dest] += 1
                    if batch.tuples:
                        self.rx_credits -= 1
                    delivered.append(batch)
                    rx_busy = (len(batch.tuples) + 1) // 2
                    # slices drain a slot long before the link refills it
                    self.rx_credits += 1 if batch.tuples else 0

            if eos_next == NODES and not self.buffered and not tx_busy and not rx_busy:
                return sent, delivered, cycle


def check_transmit_order(tuples, sent):
    """Raise on a batch order that the transmit rules forbid."""
    eos_seen = []
    per_dest = collections.Counter()
    for batch in sent:
        if batch.eos:
            assert len(batch.tuples) < TUPLES_PER_BATCH, "end-of-stream batch is full"
            eos_seen.append(batch.dest)
        else:
            assert len(batch.tuples) == TUPLES_PER_BATCH, "partial batch before end of stream"
            assert batch.dest not in eos_seen, "full batch after end of stream"
        for word in batch.tuples:
            assert place(word >> 32).node == batch.dest, "tuple sent to the wrong node"
            per_dest[word] += 1
    assert eos_seen == list(range(NODES)), "end-of-stream order %s" % eos_seen
    assert per_dest == collections.Counter(tuples), "tuples lost or added"


# JOIN SLICES

class Table:
    """Two-slot buckets and a direct-mapped stash in each slice, in arrival order."""

    def __init__(self, buckets=512):
        self.buckets = buckets
        self.slots = collections.defaultdict(list)
        self.stash = {}
        self.dropped = []

    def build(self, word):
        where = place(word >> 32, self.buckets)
        bucket = (where.slice, where.bucket)
        entry = (where.slice, where.stash)
        if len(self.slots[bucket]) < 2:
            self.slots[bucket].append(word)
        elif entry not in self.stash:
            self.stash[entry] = word
        else:
            self.dropped.append(word)

    def probe(self, word):
        key = word >> 32
        where = place(key, self.buckets)
        found = [(build, 0) for build in self.slots[(where.slice, where.bucket)]]
        if (where.slice, where.stash) in self.stash:
            found.append((self.stash[(where.slice, where.stash)], 1))
        return [match(build, word, where.slice, in_stash)
                for build, in_stash in found if build >> 32 == key]


def match(build, probe, slice_index, in_stash):
    key = build >> 32
    return ((in_stash << 98) | (slice_index << 96) | (key << 64)
            | ((build & 0xFFFFFFFF) << 32) | (probe & 0xFFFFFFFF))


def check_matches(builds, probes, matches, buckets=512):
    """Accept any outcome that some arrival order of colliding builds gives.

    Build and probe payloads must each be unique, and every build key must be
    probed at least once, so that the kept builds can all be seen.
    """
    build_of = {word & 0xFFFFFFFF: word for word in builds}
    probe_of = {word & 0xFFFFFFFF: word for word in probes}
    assert len(build_of) == len(builds) and len(probe_of) == len(probes), "payloads repeat"
    assert {word >> 32 for word in builds} <= {word >> 32 for word in probes}, \
        "a build key is never probed"
    kept = {}
    per_probe = collections.defaultdict(list)
    for word in matches:
        key = (word >> 64) & 0xFFFFFFFF
        build = build_of.get((word >> 32) & 0xFFFFFFFF)
        probe = probe_of.get(word & 0xFFFFFFFF)
        assert build is not None and probe is not None, "match of unknown tuples %x" % word
        assert build >> 32 == key and probe >> 32 == key, "match keys differ %x" % word
        assert (word >> 96) & 3 == place(key).slice, "wrong slice in %x" % word
        assert word >> 99 == 0, "upper bits set in %x" % word
        in_stash = (word >> 98) & 1
        assert kept.setdefault(build, in_stash) == in_stash, "build moved %x" % build
        per_probe[probe].append(build)
    for probe in probes:
        expected = sorted(b for b in kept if b >> 32 == probe >> 32)
        assert sorted(per_probe[probe]) == expected, "probe %x matched %s" % (probe, per_probe[probe])

    # a bucket keeps min(2, arrivals) in any order; a drop needs a full stash entry
    arrivals = collections.Counter()
    for word in builds:
        where = place(word >> 32, buckets)
        arrivals[(where.slice, where.bucket)] += 1
    in_slots = collections.Counter()
    in_stash = collections.Counter()
    for build, stash_flag in kept.items():
        where = place(build >> 32, buckets)
        if stash_flag:
            in_stash[(where.slice, where.stash)] += 1
            assert arrivals[(where.slice, where.bucket)] > 2, "stash used beside a free slot"
        else:
            in_slots[(where.slice, where.bucket)] += 1
    for bucket, count in arrivals.items():
        assert in_slots[bucket] == min(2, count), "bucket %s keeps %d of %d" % (
            bucket, in_slots[bucket], count)
    assert max(in_stash.values(), default=0) <= 1, "stash entry kept twice"
    for word in builds:
        where = place(word >> 32, buckets)
        if word not in kept:
            assert in_stash[(where.slice, where.stash)] == 1, "%x dropped beside a free stash entry" % word
    return sum(1 for flag in kept.values() if not flag), sum(kept.values())


# WORKLOAD

class Random:
    """xorshift32, shared with the testbench's generator."""

    def __init__(self, seed):
        self.state = (seed * 0x9E3779B9 + 0x6D2B79F5) & 0xFFFFFFFF or 1

    def next(self):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.state = x
        return x


def workload(seed, builds, probes, distinct):
    """Build tuples over a pool of keys, then probes that cover every pool key."""
    rng = Random(seed)
    pool = [rng.next() for _ in range(distinct)]
    build = [tuple_word(pool[rng.next() % distinct], index) for index in range(builds)]
    probe = []
    for index in range(probes):
        if index < distinct:
            key = pool[index]
        elif rng.next() % 8 == 0:
            key = rng.next()
        else:
            key = pool[rng.next() % distinct]
        probe.append(tuple_word(key, 0x80000000 | index))
    return build, probe


def join(node, build, probe, buckets=512, delay=8):
    """Run one join on the loopback and return its figures and matches."""
    link = Link(node, delay)
    figures = {}
    table = Table(buckets)
    for phase, tuples in ((0, build), (1, probe)):
        sent, delivered, cycles = link.run_phase(tuples, phase, 0)
        check_transmit_order(tuples, sent)
        figures["phase%d_cycles" % phase] = cycles
        figures["phase%d_batches" % phase] = len(sent)
        figures["phase%d_tuples_per_cycle" % phase] = round(len(tuples) / cycles, 3)
        for batch in delivered:
            for word in batch.tuples:
                if phase == 0:
                    table.build(word)
        if phase == 1:
            matches = [m for batch in delivered for word in batch.tuples for m in table.probe(word)]
    figures["kept_in_slots"] = sum(len(slots) for slots in table.slots.values())
    figures["kept_in_stash"] = len(table.stash)
    figures["dropped"] = len(table.dropped)
    figures["matches"] = len(matches)
    return figures, matches


# SELF-CHECK AND COMMAND LINE

def self_check():
    assert crc32c(b"123456789") == 0xE3069283
    assert key_hash(0x12345678) == 0xB2131DF3
    assert place(0x12345678) == Place(3, 2, 239, 76)
    assert crc32(b"123456789") == 0xCBF43926
    assert crc16(b"123456789") == 0x29B1
    assert batch_crc([]) == 0
    fields, good = parse_header(header(KIND_RESET, 5, credit=LANE_SLOTS))
    assert good and fields["kind"] == KIND_RESET and fields["credit"] == LANE_SLOTS
    fields, good = parse_header(header(KIND_RESET, 5, credit=LANE_SLOTS) ^ (1 << 100))
    assert not good
    assert reset_grants(controller_reset(FABRIC_CREDITS)) == [4] * NODES
    assert (controller_reset(FABRIC_CREDITS) >> 93) & 0xFFFF == 0
    assert reset_grants(controller_reset(2)) == [2] * NODES
    build = [tuple_word(7, 1), tuple_word(7, 2), tuple_word(7, 3), tuple_word(7, 4)]
    probe = [tuple_word(7, 0x80000000)]
    table = Table()
    for word in build:
        table.build(word)
    matches = [m for word in probe for m in table.probe(word)]
    assert len(matches) == 3 and check_matches(build, probe, matches) == (2, 1)
    try:
        check_matches(build, probe, matches[:1])
    except AssertionError:
        pass
    else:
        raise AssertionError("a lost match was accepted")


def write_vectors(path, seed, count):
    """Hash, batch and header vectors that the testbench checks its own functions against."""
    rng = Random(seed)
    with open(path, "w") as out:
        out.write("// python3 model/hje_model.py --vectors %s --seed %d --count %d\n"
                  % (path, seed, count))
        out.write("// key hash crc32_of_key_and_payload header_of_the_pair\n")
        for index in range(count):
            key = 0x12345678 if index == 0 else rng.next()
            payload = rng.next()
            word = tuple_word(key, payload)
            crc = batch_crc([word, word ^ 1])
            head = header(KIND_BATCH, index & 7, place(key).node, index & 1, (index >> 1) & 1,
                          (index >> 2) & 1, 2, index & 0xFFFF, crc)
            out.write("%08x %08x %016x %08x %032x\n" % (key, key_hash(key), word, crc, head))


def main():
    parser = argparse.ArgumentParser(
        description="Run one join of the engine on a loopback fabric and print its figures.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", type=int, default=2048)
    parser.add_argument("--probe", type=int, default=4096)
    parser.add_argument("--distinct", type=int, default=1536)
    parser.add_argument("--node", type=int, default=0)
    parser.add_argument("--buckets", type=int, default=512)
    parser.add_argument("--vectors", help="write test vectors to this file")
    parser.add_argument("--count", type=int, default=64)
    parser.add_argument("--case", help="write the workload's figures to this file")
    args = parser.parse_args()

    self_check()
    print("self-check passed")
    if args.vectors:
        write_vectors(args.vectors, args.seed, args.count)
        return 0

    build, probe = workload(args.seed, args.build, args.probe, args.distinct)
    figures, matches = join(args.node, build, probe, args.buckets)
    check_matches(build, probe, matches, args.buckets)
    for name, value in figures.items():
        print("%-28s %s" % (name, value))
    if args.case:
        with open(args.case, "w") as out:
            out.write("// python3 model/hje_model.py --case %s --seed %d --build %d --probe %d --distinct %d\n"
                      % (args.case, args.seed, args.build, args.probe, args.distinct))
            out.write("// seed builds probes distinct build_batches probe_batches kept_in_slots\n")
            out.write("%d %d %d %d %d %d %d\n" % (
                args.seed, args.build, args.probe, args.distinct, figures["phase0_batches"],
                figures["phase1_batches"], figures["kept_in_slots"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
