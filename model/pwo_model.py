#!/usr/bin/env python3
"""Reference model of Tain-PWO: expected LLC writes and sustained throughput."""

import argparse
import collections
import multiprocessing
import random
import sys

WINDOW_DEPTH = 256
SLICES = 8
SLOTS = 64
REQ_CREDITS = 8
WR_CREDITS = 4
ACK_WIDTH = 32
TAG_MASK = 0xFF

# Pipeline stages, in cycles
STAMP_TO_QUEUE = 2       # broadcast register, then the slice's queue entry
FAR_SLICES = (2, 3, 6, 7)  # behind the broadcast stage at the spine's centre
GRANT_TO_COMMIT = 2      # grant capture register, then the committed flop
LINK_CREDIT_DELAY = 3    # home agent returns request and write credits


# Home slice hash

def home_slice(addr):
    line = addr >> 6
    k = 0
    for i in range(13):
        k ^= (line >> (3 * i)) & 7
    return k ^ ((addr >> 45) & 1)


# Hsiao (72,64) check bits

def hsiao_columns():
    weight3 = [v for v in range(256) if bin(v).count("1") == 3]
    weight5 = [v for v in range(256) if bin(v).count("1") == 5][:8]
    return weight3 + weight5


H = hsiao_columns()
COLUMN_BIT = {h: i for i, h in enumerate(H)}


def check_bits(word):
    check = 0
    for i in range(64):
        if (word >> i) & 1:
            check ^= H[i]
    return check


def correct_word(word, check, correct=True):
    """Return (data, status) with status 0 clean, 1 corrected, 2 poisoned."""
    syndrome = check_bits(word) ^ check
    if syndrome == 0:
        return word, 0
    if syndrome in COLUMN_BIT:
        if correct:
            return word ^ (1 << COLUMN_BIT[syndrome]), 1
        return word, 1
    if bin(syndrome).count("1") == 1:
        return word, 1
    return word, 2


def encode_line(data):
    ecc = 0
    for k in range(8):
        ecc |= check_bits((data >> (64 * k)) & (2**64 - 1)) << (8 * k)
    return ecc


def correct_line(data, ecc, correct=True):
    out = 0
    poison = 0
    corrected = 0
    for k in range(8):
        word = (data >> (64 * k)) & (2**64 - 1)
        check = (ecc >> (8 * k)) & 0xFF
        fixed, status = correct_word(word, check, correct)
        out |= fixed << (64 * k)
        if status == 1:
            corrected += 1
        elif status == 2:
            poison |= 1 << k
    return out, poison, corrected


# Expected LLC writes

Write = collections.namedtuple("Write", "cycle port addr attr mask data ecc")
LlcWrite = collections.namedtuple("LlcWrite", "bank tag addr attr mask data poison")


def arrival_order(writes):
    return sorted(writes, key=lambda w: (w.cycle, w.port))


def expected_llc_writes(writes, correct=True):
    """Per bank, the LLC writes in the order they must appear.

    The sequence counter starts at 0 after reset and every accepted write
    takes the next number in arrival order.
    """
    banks = {k: [] for k in range(SLICES)}
    for seq, w in enumerate(arrival_order(writes)):
        bank = home_slice(w.addr)
        data, poison, _ = correct_line(w.data, w.ecc, correct)
        banks[bank].append(LlcWrite(bank, seq & TAG_MASK, w.addr, w.attr, w.mask, data, poison))
    return banks


def final_lines(llc_writes):
    """Line contents after every LLC write, for lines never written before."""
    lines = {}
    for bank in sorted(llc_writes):
        for w in llc_writes[bank]:
            line = w.addr >> 6
            old = lines.get(line, 0)
            for byte in range(64):
                if (w.mask >> byte) & 1:
                    field = 0xFF << (8 * byte)
                    old = (old & ~field) | (w.data & field)
            lines[line] = old
    return lines


def read_writes(path):
    writes = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if not line:
                continue
            fields = line.split()
            cycle, port = int(fields[0]), int(fields[1])
            addr, attr, mask, data, ecc = (int(f, 16) for f in fields[2:7])
            writes.append(Write(cycle, port, addr, attr, mask, data, ecc))
    return writes


# Cycle model

class Slice:
    def __init__(self):
        self.banks = [collections.deque(), collections.deque()]
        self.requests = collections.deque()
        self.req_credits = REQ_CREDITS
        self.wr_credits = WR_CREDITS
        self.free_slots = SLOTS
        self.order = collections.deque()
        self.index_owner = {}
        self.open_tags = set()


class Unit:
    """Cycle model of the top and the eight home slices under full load.

    Both root ports offer a write every cycle. Each write gets a random
    line address and its home slice from the hash.
    """

    def __init__(self, queue_depth=5, grant_latency=112, seed=1,
                 grant_mode="fixed", credit_delay=3, window=WINDOW_DEPTH,
                 loop_stages=4, tag_wait=True, bus1_alone=True,
                 far_stage=True, hold_bank=None, hold_from=0, hold_cycles=0):
        self.rng = random.Random(seed)
        self.grant_latency = grant_latency
        self.grant_mode = grant_mode
        self.credit_delay = credit_delay
        self.window = window
        self.tag_wait = tag_wait
        self.bus1_alone = bus1_alone
        # A far slice gets its writes one cycle later and returns its queue
        # credits one cycle later, through the stage's two registers.
        self.far_delay = [1 if far_stage and k in FAR_SLICES else 0 for k in range(SLICES)]
        self.hold_bank = hold_bank
        self.hold_from = hold_from
        self.hold_until = hold_from + hold_cycles

        self.slices = [Slice() for _ in range(SLICES)]
        self.queue_credits = [[queue_depth, queue_depth] for _ in range(SLICES)]
        self.events = collections.defaultdict(list)

        # Root ports: input register plus one skid entry each
        self.ports = [collections.deque(), collections.deque()]
        self.ready = [True, True]
        self.offering = True
        self.arrivals = 0

        # Per sequence state
        self.next_seq = 0
        self.home = []
        self.commit_visible = []
        self.window_visible = []

        # Commit loop: pointer register history, oldest first. Stages beyond
        # four are placed on the pointer's way back to the slices.
        self.extra_stages = loop_stages - 4
        self.pointer = 0
        self.pointer_history = collections.deque([0] * (loop_stages - 1),
                                                 maxlen=loop_stages - 1)

        self.accepted = 0
        self.written_back = []
        self.stalls = collections.Counter()
        self.cycle = 0

    def slice_pointer(self):
        return self.pointer_history[-1 - self.extra_stages]

    def grant_delay(self):
        if self.grant_mode == "uniform":
            return self.rng.randint(1, self.grant_latency)
        return self.grant_latency

    def step(self):
        t = self.cycle
        never = 1 << 62

        for kind, a, b in self.events.pop(t, ()):
            if kind == "grant":
                self.commit_visible[a] = t + GRANT_TO_COMMIT
                if self.window_visible[a] > t:
                    self.stalls["early_grant"] += 1
            elif kind == "req_credit":
                self.slices[a].req_credits += 1
            elif kind == "wr_credit":
                self.slices[a].wr_credits += 1
            elif kind == "queue_credit":
                self.queue_credits[a][b] += 1

        # Release sequencer: ack words were built two cycles ago on the slice
        # pointer of that cycle, so only bits from that base are trusted.
        base = self.pointer_history[0]
        limit = min(self.pointer + ACK_WIDTH, base + ACK_WIDTH)
        built = t - 2
        advance = self.pointer
        while advance < limit and advance < self.next_seq:
            if self.commit_visible[advance] > built or self.window_visible[advance] > built:
                break
            advance += 1
        next_pointer = advance

        slice_pointer = self.slice_pointer()
        for k, sl in enumerate(self.slices):

            # Write-back on odd cycles
            if t & 1 and sl.order:
                s = sl.order[0]
                held = self.hold_bank == k and self.hold_from <= t < self.hold_until
                if s < slice_pointer and sl.wr_credits and not held:
                    assert self.commit_visible[s] <= t
                    sl.order.popleft()
                    sl.wr_credits -= 1
                    sl.free_slots += 1
                    del sl.index_owner[s % self.window]
                    sl.open_tags.discard(s % self.window)
                    self.written_back.append((t, k, s))
                    self.events[t + LINK_CREDIT_DELAY].append(("wr_credit", k, 0))

            # Drain on even cycles, older bank head first
            if not t & 1:
                heads = [(bank[0][0], b) for b, bank in enumerate(sl.banks)
                         if bank and bank[0][1] <= t]
                if heads:
                    s, b = min(heads)
                    index = s % self.window
                    if not sl.free_slots:
                        self.stalls["slot"] += 1
                    elif index in sl.index_owner:
                        self.stalls["held_index"] += 1
                    else:
                        sl.banks[b].popleft()
                        sl.free_slots -= 1
                        sl.index_owner[index] = s
                        self.window_visible[s] = t + 1
                        sl.order.append(s)
                        self.events[t + self.credit_delay + self.far_delay[k]].append(("queue_credit", k, b))

            # Ownership request, one a cycle in stamp order
            if sl.requests and sl.requests[0][1] <= t and sl.req_credits:
                s = sl.requests[0][0]
                tag = s % self.window
                # A tag stays open until its write-back
                if tag in sl.open_tags:
                    if self.tag_wait:
                        self.stalls["tag_wait"] += 1
                        continue
                    self.stalls["tag_reuse"] += 1
                sl.requests.popleft()
                sl.open_tags.add(tag)
                sl.req_credits -= 1
                self.events[t + self.grant_delay()].append(("grant", s, 0))
                self.events[t + LINK_CREDIT_DELAY].append(("req_credit", k, 0))

        # Allocator: up to two stamps in arrival order, bus 0 oldest
        alloc_pointer = slice_pointer
        order = sorted((entry[0], n, entry[1]) for n, port in enumerate(self.ports)
                       for entry in port)
        bus = 0
        for arrival, n, home in order[:2]:
            if self.next_seq >= alloc_pointer + self.window:
                self.stalls["window"] += 1
                break
            credits = self.queue_credits[home]
            if credits[bus]:
                use = bus
            elif bus == 0 and self.bus1_alone and credits[1]:
                use = 1
            else:
                self.stalls["queue_credit"] += 1
                break
            credits[use] -= 1
            s = self.next_seq
            self.next_seq += 1
            self.home.append(home)
            self.commit_visible.append(never)
            self.window_visible.append(never)
            sl = self.slices[home]
            arrival = t + STAMP_TO_QUEUE + self.far_delay[home]
            sl.banks[use].append((s, arrival))
            sl.requests.append((s, arrival))
            self.ports[n].popleft()
            if use == 1:
                break
            bus = 1

        # Root ports, full load
        for n in range(2):
            if self.ready[n] and self.offering:
                line = self.rng.getrandbits(40)
                self.ports[n].append((self.arrivals, home_slice(line << 6)))
                self.arrivals += 1
                self.accepted += 1
        self.ready = [len(p) < 2 for p in self.ports]

        self.pointer_history.append(self.pointer)
        self.pointer = next_pointer
        self.cycle += 1

    def run(self, cycles):
        for _ in range(cycles):
            self.step()


def throughput(queue_depth, grant_latency, cycles, seed, warmup=2000, **options):
    unit = Unit(queue_depth, grant_latency, seed, **options)
    unit.run(warmup)
    start = unit.accepted
    unit.run(cycles)
    return 1000.0 * (unit.accepted - start) / cycles, unit


def _sweep_point(point):
    depth, latency, options, cycles, seed = point
    rate, _ = throughput(depth, latency, cycles, seed, **dict(options))
    return point, rate


def _table(title, rows, columns, cycles, seeds, pool):
    """Rows are (label, grant latency, options), columns (label, depth, options)."""
    def point(row, column, seed):
        options = dict(row[2], **column[2])
        return (column[1], row[1], tuple(sorted(options.items())), cycles, seed)

    points = [point(row, column, seed) for row in rows for column in columns
              for seed in range(1, seeds + 1)]
    results = dict(pool.map(_sweep_point, points))
    print()
    print(title)
    print("%12s" % "" + "".join("%14s" % column[0] for column in columns))
    for row in rows:
        rates = [min(results[point(row, column, seed)] for seed in range(1, seeds + 1))
                 for column in columns]
        print("%12s" % row[0] + "".join("%14.1f" % rate for rate in rates))
    sys.stdout.flush()


def sweep(cycles, seeds, jobs):
    print("Writes per 1,000 cycles, lowest of %d seeds, %d cycles each after warm-up."
          % (seeds, cycles))
    with multiprocessing.Pool(jobs) as pool:

        # Queue depth against credit return
        rows = [("credit %d" % delay, 64, {"credit_delay": delay}) for delay in (3, 4, 5, 6)]
        columns = [("depth %d" % depth, depth, {}) for depth in (4, 5, 6)]
        columns.append(("5 no stage", 5, {"far_stage": False}))
        _table("Grant latency 64, window 256", rows, columns, cycles, seeds, pool)

        # Grant latency bound, window 256
        rows = [("L %d" % latency, latency, {}) for latency in range(110, 123)]
        columns = [
            ("loop 4", 5, {}),
            ("loop 5", 5, {"loop_stages": 5}),
            ("loop 6", 5, {"loop_stages": 6}),
            ("loop 4 unif", 5, {"grant_mode": "uniform"}),
            ("loop 4 no tag", 5, {"tag_wait": False}),
            ("4 no stage", 5, {"far_stage": False}),
        ]
        _table("Queue depth 5, window 256", rows, columns, cycles, seeds, pool)

        # Grant latency bound, window 128
        rows = [("L %d" % latency, latency, {}) for latency in range(46, 59)]
        columns = [
            ("loop 4", 5, {"window": 128}),
            ("loop 5", 5, {"window": 128, "loop_stages": 5}),
            ("loop 6", 5, {"window": 128, "loop_stages": 6}),
            ("loop 4 no tag", 5, {"window": 128, "tag_wait": False}),
        ]
        _table("Queue depth 5, window 128", rows, columns, cycles, seeds, pool)


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("throughput", help="sustained writes per 1,000 cycles")
    run.add_argument("--queue-depth", type=int, default=5)
    run.add_argument("--grant-latency", type=int, default=112)
    run.add_argument("--grant-mode", choices=("fixed", "uniform"), default="fixed")
    run.add_argument("--credit-delay", type=int, default=3)
    run.add_argument("--window", type=int, default=WINDOW_DEPTH)
    run.add_argument("--loop-stages", type=int, default=4)
    run.add_argument("--no-tag-wait", action="store_true",
                     help="send requests without waiting for their tag")
    run.add_argument("--no-far-stage", action="store_true",
                     help="every slice fed from the west registers in one cycle")
    run.add_argument("--cycles", type=int, default=100000)
    run.add_argument("--warmup", type=int, default=2000)
    run.add_argument("--seed", type=int, default=1)
    run.add_argument("--verbose", action="store_true")

    table = commands.add_parser("sweep", help="table for queue depth and grant bound")
    table.add_argument("--cycles", type=int, default=50000)
    table.add_argument("--seeds", type=int, default=3)
    table.add_argument("--jobs", type=int, default=2)

    expect = commands.add_parser("expect", help="expected LLC writes for a list of writes")
    expect.add_argument("writes")
    expect.add_argument("--no-correct", action="store_true")

    args = parser.parse_args(argv)

    if args.command == "throughput":
        rate, unit = throughput(args.queue_depth, args.grant_latency, args.cycles,
                                args.seed, args.warmup, grant_mode=args.grant_mode,
                                credit_delay=args.credit_delay, window=args.window,
                                loop_stages=args.loop_stages,
                                tag_wait=not args.no_tag_wait,
                                far_stage=not args.no_far_stage)
        print("%.1f" % rate)
        if args.verbose:
            for reason, count in sorted(unit.stalls.items()):
                print("stall %s %d" % (reason, count))
    elif args.command == "sweep":
        sweep(args.cycles, args.seeds, args.jobs)
    else:
        banks = expected_llc_writes(read_writes(args.writes), not args.no_correct)
        for bank in range(SLICES):
            for w in banks[bank]:
                print("%d %02x %012x %03x %016x %0128x %02x"
                      % (w.bank, w.tag, w.addr, w.attr, w.mask, w.data, w.poison))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
