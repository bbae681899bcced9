#!/usr/bin/env python3
"""Compare the 2,048-descriptor derivative with the release-1.1 RTL on the bench's stimulus and random traffic."""

import argparse
import collections
import concurrent.futures
import json
import pathlib
import re
import shutil
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import lp_compare as common  # noqa: E402

BENCH_RUNS = common.BENCH_RUNS
REG_POLICE_EN = 0x100
REG_RATE = 0x110
REG_BURST = 0x120
REG_TOKENS = 0x130
CAUSES = {0: "nonconforming", 1: "no descriptor", 2: "queue limit"}

# descriptors that release 1.1 holds, and so the most that traffic may keep in use
DESCRIPTORS = 1024

# A pop issued in cycle t is answered in cycle t + 4.
RESPONSE_DELAY = 4

# Cycles before the end of a span (a core reset or the end of the run) in which
# a pop, release or decision may be seen in one design only.
TAIL = 300

# a read of a counter must see no change of its flow this close on either side
QUIET = 8

# a change of the rule table or REG_CONFIG can reach frames classified this many cycles later
CLASSIFY_REACH = 200

# a pop must be answered this soon after the port took it, a long stall of the release channel included
POP_ANSWER = 1000


def changed_read(addr, limits):
    """Reads whose data the derivative changes: REG_ID, REG_FREE_COUNT, and REG_QLIMIT while the
    flow's limit is not written below 2,048 since the last core reset (limits holds the last
    value written of each flow)."""
    if addr == common.REG_ID or addr == common.REG_FREE_COUNT:
        return True
    return addr >> 4 == common.REG_QLIMIT >> 4 and limits.get(addr & 15, 2048) & 0xFFF >= 2048


def rule_command(addr, we, wdata):
    return bool(we) and addr == common.REG_RULE_CMD and (wdata >> 8) & 3 != 0 and wdata & 0xFF < common.RULES


def moving_register(addr):
    """Registers whose value follows the queue manager's timing: the frame counters, the
    buckets, the queue counts and the backlog."""
    return (common.REG_ACCEPTED <= addr < common.REG_DISCARDED + 16 or addr >> 4 == REG_TOKENS >> 4
            or common.REG_QCOUNT <= addr < common.REG_BACKLOG + 16)


# random traffic

class DepthSchedule(common.Schedule):
    """Timed stimulus of one random run, in core cycles and control edges."""

    def __init__(self, seed):
        super().__init__(seed)
        self.pops = []
        self.drains = []
        self.ready = []
        self.resets = []
        self.qlimit_writes = 0
        self.policer_writes = 0
        self.reads = 0

    def read(self, addr):
        self.access(False, addr)
        self.reads += 1

    def finish(self, cycle):
        self.lines += [f"P {c} {f}" for c, f in sorted(self.pops)]
        self.lines += [f"D {c}" for c in sorted(self.drains)]
        self.lines += [f"L {c} {m}" for c, m in sorted(self.ready)]
        self.lines += self.resets
        self.end(cycle)


def qlimit_value(rng):
    """A queue limit that both revisions take alike: bit 11 clear, the bits above it at times set."""
    value = rng.choice([0, 1, 2, 3, 8, 20, 100, 500, 1023, 1024, 2047])
    if rng.random() < 0.2:
        value |= rng.getrandbits(20) << 12
    return value


def configure(s, keys, rules):
    """Rules from the segment's keys and a primary flow."""
    rng = s.rng
    for index in sorted(rng.sample(range(common.RULES), rules)):
        s.commit(index, common.rule_word(common.random_rule(rng, rng.choice(keys), False, index)), True)
    s.configure(False)


def limits(s):
    """Policing of a few flows and limits on a few queues."""
    rng = s.rng
    policed = rng.sample(range(16), rng.randrange(0, 4))
    for flow in policed:
        s.access(True, REG_RATE + flow, rng.randrange(2000, 40000))
        s.access(True, REG_BURST + flow, rng.randrange(1600, 20000))
        s.policer_writes += 2
    s.access(True, REG_POLICE_EN, sum(1 << f for f in policed))
    s.policer_writes += 1
    for flow in rng.sample(range(16), 3):
        s.access(True, common.REG_QLIMIT + flow, qlimit_value(rng))
        s.qlimit_writes += 1


def counter_reads(s):
    rng = s.rng
    for flow in rng.sample(range(16), 6):
        for base in (common.REG_ACCEPTED, common.REG_DISCARDED, common.REG_QCOUNT, common.REG_BACKLOG, REG_TOKENS):
            s.read(base + flow)
    s.read(common.REG_FREE_COUNT)
    s.read(common.REG_QLIMIT + rng.randrange(16))
    s.read(common.REG_ID)


def send(s, keys, count, start, saturated):
    """count frames from cycle start on; the estimated cycle by which the last is sent."""
    rng = s.rng
    weights = [30, 2, 1] if saturated else [6, 3, 1]
    span = 0
    for n in range(count):
        gap = rng.choices([0, rng.randrange(1, 30), rng.randrange(30, 120)], weights)[0]
        s.frame(rng.choice(keys), start if n == 0 else 0, gap, False)
        span += max(gap + 4, 17)
    return start + span


def random_pops(s, start, stop, spacing):
    """Pops of random flows, at times a burst of one flow every other cycle."""
    rng = s.rng
    cycle = start
    while cycle < stop:
        if rng.random() < 0.06:
            flow = rng.randrange(16)
            for k in range(rng.randrange(2, 10)):
                s.pops.append((cycle + 2 * k, flow))
            cycle += 20
        else:
            s.pops.append((cycle, rng.randrange(16)))
            cycle += rng.randrange(spacing // 2, spacing + 1)


def release_modes(s, start, stop):
    """pop_rel_ready high, low for a while, half or one cycle in eight."""
    rng = s.rng
    cycle = start
    while cycle < stop:
        mode, length = rng.choices([(1, 400), (2, 200), (3, 100), (0, 40), (0, 300)], [6, 2, 2, 1, 1])[0]
        s.ready.append((cycle, mode))
        cycle += rng.randrange(length // 2, length + 1)
    s.ready.append((cycle, 1))


def accesses_under_traffic(s, keys, stop):
    """Register traffic while frames pass: queue limits, policer settings, counter reads and rule
    commands, up to cycle stop."""
    rng = s.rng
    longest = 8 * (common.ACCESS_HOLD + common.ACCESS_GAP) + common.COMMAND_HOLD + common.COMMAND_GAP
    while s.edge + longest < common.cycle_to_edge(stop):
        what = rng.choices(["qlimit", "rate", "burst", "enable", "read", "commit", "config", "id"],
                           [4, 2, 2, 1, 6, 1, 1, 1])[0]
        flow = rng.randrange(16)
        if what == "qlimit":
            s.access(True, common.REG_QLIMIT + flow, qlimit_value(rng))
            s.qlimit_writes += 1
        elif what == "rate":
            s.access(True, REG_RATE + flow, rng.randrange(1000, 50000))
            s.policer_writes += 1
        elif what == "burst":
            s.access(True, REG_BURST + flow, rng.randrange(1600, 30000))
            s.policer_writes += 1
        elif what == "enable":
            s.access(True, REG_POLICE_EN, rng.getrandbits(16) & rng.getrandbits(16))
            s.policer_writes += 1
        elif what == "read":
            base = rng.choice([common.REG_ACCEPTED, common.REG_DISCARDED, common.REG_QCOUNT, common.REG_BACKLOG,
                               REG_TOKENS, common.REG_QLIMIT])
            s.read(base + flow)
            if rng.random() < 0.3:
                s.read(common.REG_FREE_COUNT)
        elif what == "commit":
            index = rng.randrange(common.RULES)
            s.commit(index, common.rule_word(common.random_rule(rng, rng.choice(keys), False, index)), True)
        elif what == "config":
            s.configure(True)
        else:
            s.read(common.REG_ID)


def segment(s, networks, fill, churn, rules, reset, late):
    """One span of traffic. The queues are filled and drained, and filled again while they are
    popped, so that release 1.1 takes more than 512 indices from a bank and then reads its free
    lists. Policing, queue limits, register traffic and a reset, if asked, come with the second
    fill, a core reset in its second half if late."""
    rng = s.rng
    keys = [common.make_key(rng, networks) for _ in range(rng.randrange(6, 16))]
    configure(s, keys, rules)
    s.access(True, REG_POLICE_EN, 0)
    for flow in range(16):
        s.access(True, common.REG_QLIMIT + flow, 1024)
    counter_reads(s)

    # fill, then drain every flow
    start = s.cycle + 30
    sent = send(s, keys, fill, start, True)
    random_pops(s, start, sent, 400)
    drain_at = sent + 400
    s.drains.append(drain_at)
    s.edge = max(s.edge, common.cycle_to_edge(drain_at + 3 * fill + 300))
    counter_reads(s)
    limits(s)

    # fill again, popped slower than frames come at first and faster later
    start = s.cycle + 30
    sent = send(s, keys, churn, start, rng.random() < 0.7)
    middle = (start + sent) // 2
    random_pops(s, start, middle, rng.choice([60, 80, 120]))
    random_pops(s, middle, sent + 400, rng.choice([6, 10, 16]))
    release_modes(s, start, sent)
    if reset == "core":
        reset_cycle = rng.randrange(middle if late else start, sent)
        s.resets.append(f"C {reset_cycle} {rng.randrange(2, 24)}")
        s.core_resets += 1
        accesses_under_traffic(s, keys, reset_cycle - 40)
        # an access raised just after the reset ends
        s.edge = max(s.edge, common.cycle_to_edge(reset_cycle + rng.randrange(26, 60)))
        s.read(common.REG_QCOUNT + rng.randrange(16))
        s.staged = [None] * 8
        s.primary_flow = 0
    elif reset == "ctl":
        accesses_under_traffic(s, keys, rng.randrange(start, sent))
        s.resets.append(f"T {s.edge + rng.randrange(2, 12)} {rng.randrange(2, 6)}")
        s.ctl_resets += 1
        s.read(common.REG_BACKLOG + rng.randrange(16))
        s.edge += 30
        s.read(common.REG_QCOUNT + rng.randrange(16))
    accesses_under_traffic(s, keys, sent)
    s.drains.append(sent + 500)
    s.edge = max(s.edge, common.cycle_to_edge(sent + 500 + 3 * churn + 300))
    counter_reads(s)


def random_schedule(seed, segments, fill, churn, rules):
    s = DepthSchedule(seed)
    rng = s.rng
    networks = [rng.getrandbits(20) << 12 for _ in range(6)]
    for number in range(segments):
        # the first span always ends in a core reset late in its traffic, after release 1.1 has
        # started its refill reads
        reset = "core" if number == 0 else rng.choice(["core", "ctl", "ctl", None])
        segment(s, networks, rng.randrange(fill * 9 // 10, fill + 1), rng.randrange(churn * 3 // 4, churn + 1),
                rules, reset, number == 0)
    s.wait_cycles(600)
    s.finish(s.cycle)
    return s


# logs

class SideLog:
    """Events of one design, as its probe writes them."""

    def __init__(self, path):
        self.lines = []
        self.responses = []
        self.accepted = []
        self.transfers = []
        self.classified = []
        self.checks = []
        self.decisions = []
        self.bus = []
        self.requests = []
        self.acks = []
        self.end = None
        with open(path) as text:
            for line in text:
                f = line.split()
                kind = f[0]
                if kind == "END":
                    self.end = int(f[1])
                    continue
                self.lines.append(line.rstrip("\n"))
                if kind == "R":
                    self.responses.append((int(f[1]), int(f[2]), int(f[3]), int(f[4], 16), int(f[5])))
                elif kind == "U":
                    self.accepted.append((int(f[1]), int(f[2])))
                elif kind == "T":
                    self.transfers.append((int(f[1]), int(f[2], 16), int(f[3])))
                elif kind == "K":
                    self.classified.append((int(f[1]), int(f[2]), int(f[3], 16)))
                elif kind == "G":
                    self.checks.append(dict(cycle=int(f[1]), handle=int(f[2], 16), flow=int(f[3]), length=int(f[4]),
                                            conform=int(f[5]), tokens=int(f[6], 16), enabled=int(f[7])))
                elif kind == "D":
                    self.decisions.append(dict(cycle=int(f[1]), handle=int(f[2], 16), flow=int(f[3]), commit=int(f[4]),
                                               cause=int(f[5]), conform=int(f[6]), count=int(f[7]), limit=int(f[8]),
                                               free=int(f[9])))
                elif kind == "B":
                    self.bus.append((int(f[1]), int(f[2], 16), int(f[3]), int(f[4], 16), int(f[5], 16)))
                elif kind == "Q":
                    self.requests.append((int(f[1]), int(f[2]), int(f[3]), int(f[4], 16), int(f[5], 16)))
                elif kind == "A":
                    self.acks.append((int(f[1]), int(f[2]), int(f[3], 16)))
        if self.end is None:
            raise ValueError(f"{path}: no end line, the simulation did not finish")

    def ack_edges(self):
        """Control edges at which reg_ack is first seen high, with the read data then."""
        found = []
        previous = 0
        for edge, ack, rdata in self.acks:
            if ack == 1 and previous == 0:
                found.append((edge, rdata))
            previous = ack
        return found


class TopLog:
    """Phases and cycle-equal mismatches, as the side-by-side top writes them."""

    def __init__(self, path):
        self.spans = []
        self.mismatches = []
        self.drive = {}
        self.equal_cycles = self.equal_edges = self.mismatch_count = 0
        self.end = None
        with open(path) as text:
            for line in text:
                f = line.split()
                if f[0] == "Z":
                    cycle = int(f[1])
                    if f[2] == "equal":
                        if self.spans:
                            self.spans[-1]["end"] = cycle
                        self.spans.append(dict(start=cycle, end=None, boundary=None, kind=None, cut=None, reason=None,
                                               refill=None, bank=None, spent=None))
                    elif f[2] == "order":
                        self.spans[-1]["boundary"] = cycle
                        self.spans[-1]["kind"] = f[3]
                    elif f[2] == "cut":
                        self.spans[-1]["cut"] = cycle
                        self.spans[-1]["reason"] = f[3]
                elif f[0] == "Y" and self.spans:
                    self.spans[-1][f[2]] = int(f[1])
                elif f[0] == "M":
                    self.mismatches.append((int(f[1]), int(f[2]), f[3], f[4], f[5]))
                elif f[0] == "N":
                    self.equal_cycles, self.equal_edges, self.mismatch_count = int(f[1]), int(f[2]), int(f[3])
                elif f[0] == "S":
                    self.drive[int(f[1])] = dict(zip(["frames", "sent", "pops", "popped", "drains", "drain_cycles",
                                                      "most_in_use", "held"], [int(x) for x in f[2:]]))
                elif f[0] == "END":
                    self.end = int(f[1])
        if self.end is None:
            raise ValueError(f"{path}: no end line, the simulation did not finish")
        if self.spans:
            self.spans[-1]["end"] = self.end


# judgement

def expected_outcome(d):
    """Commit or release cause from a decision's own inputs, as release 1.1 decides."""
    if not d["conform"]:
        return (0, 0)
    if d["count"] >= d["limit"]:
        return (0, 2)
    if d["free"] == 0:
        return (0, 1)
    return (1, 0)


def outcome(d):
    return (1, 0) if d["commit"] else (0, d["cause"])


def describe(o):
    return "queued" if o[0] else f"released with cause {o[1]} ({CAUSES.get(o[1], '?')})"


class Judgement:
    """Release 1.1 (base) against the derivative on one run."""

    NAMES = ("release 1.1", "the derivative")

    def __init__(self, name, base, derivative, top):
        self.name = name
        self.sides = (base, derivative)
        self.top = top
        self.errors = []
        self.notes = []
        self.figures = collections.Counter()
        self.latency = [collections.Counter(), collections.Counter()]

    def error(self, cycle, message):
        self.errors.append((cycle, message))

    def run(self):
        for cycle, edge, name, base_value, derivative_value in self.top.mismatches:
            self.error(cycle, f"cycle-equal phase: {name} differs in cycle {cycle} (control edge {edge}): "
                              f"release 1.1 {base_value.lstrip('0') or '0'}, derivative {derivative_value.lstrip('0') or '0'}")
        if self.top.mismatch_count > len(self.top.mismatches):
            self.error(self.top.mismatches[-1][0] + 1, f"cycle-equal phase: "
                                                       f"{self.top.mismatch_count - len(self.top.mismatches)} more differences")
        self.figures["equal cycles"] = self.top.equal_cycles
        self.figures["equal edges"] = self.top.equal_edges
        for span in self.top.spans:
            if span["cut"] is not None:
                self.figures["cut cycles"] += span["end"] - span["cut"]
            if span["boundary"] is None or (span["cut"] is not None and span["cut"] <= span["boundary"]):
                continue
            stop = span["cut"] if span["cut"] is not None else span["end"]
            self.figures["order cycles"] += stop - span["boundary"]
            self.figures["order spans"] += 1
            self.order(span, span["start"], stop)
        self.registers()
        self.errors.sort(key=lambda e: e[0])
        return not self.errors

    # frames, pops and releases after the cycle-equal phase

    def order(self, span, low, high):
        tail = high - TAIL
        sides = []
        for number, side in enumerate(self.sides):
            within = dict(
                classified=[e for e in side.classified if low <= e[0] < high],
                checks=[e for e in side.checks if low <= e["cycle"] < high],
                decisions=[e for e in side.decisions if low <= e["cycle"] < high],
                responses=[e for e in side.responses if low <= e[0] < high],
                accepted=[e for e in side.accepted if low <= e[0] < high],
                transfers=[e for e in side.transfers if low <= e[0] < high])
            self.own_order(number, within, high)
            sides.append(within)

        # Classification, frame by frame. Once hdr_tready has moved, passes can group the frames
        # differently, so a frame classified next to a REG_CONFIG write or a rule command can take
        # the table before the change in one design and after it in the other.
        base, derivative = sides
        apart = set()
        changes = [cycle for cycle, addr, we, wdata, _ in self.sides[0].bus
                   if we and (addr == common.REG_CONFIG or rule_command(addr, we, wdata))]
        for k, (a, b) in enumerate(zip(base["classified"], derivative["classified"])):
            if a[2] != b[2]:
                self.error(a[0], f"frame {k} of the span from cycle {low} is {a[2]:08x} in release 1.1, {b[2]:08x} in "
                                 f"the derivative")
                return
            if a[1] == b[1]:
                continue
            if any(min(a[0], b[0]) - CLASSIFY_REACH <= c <= max(a[0], b[0]) for c in changes):
                apart.add(k)
                self.figures["classified apart"] += 1
                continue
            self.error(a[0], f"frame {a[2]:08x} goes to flow {a[1]} in release 1.1 (cycle {a[0]}), to flow {b[1]} in "
                             f"the derivative (cycle {b[0]}), with no change of the rule table or REG_CONFIG near it")
        self.tail_only("classification results", base["classified"], derivative["classified"], lambda e: e[0], tail)
        for k, (a, b) in enumerate(zip(base["checks"], derivative["checks"])):
            if a["conform"] == b["conform"] or k in apart:
                continue
            if (a["tokens"], a["enabled"]) == (b["tokens"], b["enabled"]):
                self.error(a["cycle"], f"frame {a['handle']:08x} of flow {a['flow']} conforms in "
                                       f"{self.NAMES[1 - a['conform']]} only, with the same bucket in both")
                continue
            apart.add(k)
            self.figures["policing apart"] += 1

        # decisions: the same outcome, or one that each design's own inputs explain
        self.tail_only("decisions", base["decisions"], derivative["decisions"], lambda e: e["cycle"], tail)
        for k, (a, b) in enumerate(zip(base["decisions"], derivative["decisions"])):
            self.figures["decisions compared"] += 1
            if outcome(a) == outcome(b):
                continue
            if k in apart:
                continue
            limit_hit = [d["count"] >= d["limit"] for d in (a, b)]
            if a["conform"] and b["conform"] and limit_hit[0] != limit_hit[1]:
                apart.add(k)
                self.figures["limit apart"] += 1
                continue
            self.error(a["cycle"], f"frame {a['handle']:08x} of flow {a['flow']}: {describe(outcome(a))} in release 1.1 "
                                   f"(cycle {a['cycle']}), {describe(outcome(b))} in the derivative (cycle {b['cycle']}), "
                                   f"from the same inputs")
        self.figures["frames apart"] += len(apart)

        # popped frames per flow, and released frames, in the same order
        for what, select in (("pops", lambda d: d["commit"]), ("releases", lambda d: not d["commit"])):
            lists = []
            for within in sides:
                done = within["responses_by_frame"] if what == "pops" else within["transfers_by_frame"]
                lists.append([(k, cycle) for k, cycle in done if k not in apart])
            flows = collections.defaultdict(lambda: ([], []))
            for number, found in enumerate(lists):
                for k, cycle in found:
                    key = sides[number]["decisions"][k]["flow"] if what == "pops" else 0
                    flows[key][number].append((k, cycle))
            for flow, (a, b) in sorted(flows.items()):
                common_length = min(len(a), len(b))
                for (ka, ca), (kb, cb) in zip(a, b):
                    if ka != kb:
                        label = f"flow {flow}: " if what == "pops" else ""
                        self.error(ca, f"{what}: {label}release 1.1 gives frame {ka} "
                                       f"({base['decisions'][ka]['handle']:08x}) in cycle {ca}, the derivative frame {kb} "
                                       f"({derivative['decisions'][kb]['handle']:08x}) in cycle {cb}")
                        break
                self.figures[f"{what} compared"] += common_length
                for number, extra in ((0, a[common_length:]), (1, b[common_length:])):
                    for k, cycle in extra:
                        if cycle < tail:
                            self.error(cycle, f"{what}: frame {k} ({sides[number]['decisions'][k]['handle']:08x}) in "
                                              f"{self.NAMES[number]} only, in cycle {cycle}, before the last {TAIL} "
                                              f"cycles of its span")
                        else:
                            self.figures[f"{what} in the tail"] += 1

    def own_order(self, number, within, high):
        """Each design on its own: classification, policing and decision in step, every pop of a flow
        answered with the frames that it queued, in order, and every release with its frame and cause."""
        name = self.NAMES[number]
        decisions = within["decisions"]
        for k, (c, g, d) in enumerate(zip(within["classified"], within["checks"], decisions)):
            if not c[2] == g["handle"] == d["handle"]:
                self.error(d["cycle"], f"{name}: frame {k} is {c[2]:08x} at classification, {g['handle']:08x} at the "
                                       f"policer and {d['handle']:08x} at the queue manager")
                break
            if g["conform"] != d["conform"]:
                self.error(d["cycle"], f"{name}: frame {d['handle']:08x} conforms {g['conform']} at the policer, "
                                       f"{d['conform']} at the queue manager")
            if g["conform"] != int(not g["enabled"] or g["tokens"] >> 8 >= g["length"]):
                self.error(g["cycle"], f"{name}: frame {g['handle']:08x} of length {g['length']} conforms "
                                       f"{g['conform']} against a bucket of {g['tokens'] >> 8} bytes, policing "
                                       f"{'on' if g['enabled'] else 'off'}")
        queued = collections.defaultdict(list)
        released = []
        pops = sorted(within["responses"])
        popped = collections.Counter()
        position = 0
        for k, d in enumerate(decisions):
            while position < len(pops) and pops[position][0] <= d["cycle"] + RESPONSE_DELAY:
                if not pops[position][2]:
                    popped[pops[position][1]] += 1
                position += 1
            queue_count = len(queued[d["flow"]]) - popped[d["flow"]]
            if d["count"] != queue_count:
                self.error(d["cycle"], f"{name}: flow {d['flow']} holds {d['count']} frames at the decision on "
                                       f"{d['handle']:08x}, where {len(queued[d['flow']])} queued less "
                                       f"{popped[d['flow']]} popped make {queue_count}")
            if outcome(d) != expected_outcome(d):
                self.error(d["cycle"], f"{name}: frame {d['handle']:08x} {describe(outcome(d))}, where its conformance "
                                       f"{d['conform']}, count {d['count']}, limit {d['limit']} and {d['free']} free "
                                       f"descriptors give {describe(expected_outcome(d))}")
            if d["commit"]:
                queued[d["flow"]].append(k)
            else:
                released.append(k)
        lengths = {k: g["length"] for k, g in enumerate(within["checks"])}

        # pops answered in the order queued
        taken = collections.Counter()
        by_frame = []
        for cycle, flow, empty, handle, length in within["responses"]:
            if empty:
                continue
            if taken[flow] >= len(queued[flow]):
                self.error(cycle, f"{name}: pop of flow {flow} in cycle {cycle} gives {handle:08x}, and no frame is "
                                  f"queued on the flow")
                continue
            k = queued[flow][taken[flow]]
            taken[flow] += 1
            if (handle, length) != (decisions[k]["handle"], lengths.get(k)):
                self.error(cycle, f"{name}: pop of flow {flow} in cycle {cycle} gives {handle:08x} length {length}, "
                                  f"where the next queued frame is {decisions[k]['handle']:08x} length {lengths.get(k)}")
            by_frame.append((k, cycle))
        within["responses_by_frame"] = by_frame

        # releases in the order decided
        by_frame = []
        for n, (cycle, handle, cause) in enumerate(within["transfers"]):
            if n >= len(released):
                self.error(cycle, f"{name}: release of {handle:08x} in cycle {cycle} with no frame decided for it")
                break
            d = decisions[released[n]]
            if (handle, cause) != (d["handle"], d["cause"]):
                self.error(cycle, f"{name}: release {n} gives {handle:08x} cause {cause}, where the frame decided "
                                  f"was {d['handle']:08x} cause {d['cause']}")
            by_frame.append((released[n], cycle))
        within["transfers_by_frame"] = by_frame

        # every pop answered soon
        responses = within["responses"]
        for n, (cycle, flow) in enumerate(within["accepted"]):
            if n < len(responses):
                self.latency[number][responses[n][0] - cycle] += 1
                if responses[n][1] != flow or responses[n][0] - cycle > POP_ANSWER:
                    self.error(cycle, f"{name}: pop of flow {flow} taken in cycle {cycle} answered for flow "
                                      f"{responses[n][1]} in cycle {responses[n][0]}")
                    break
            elif cycle < high - POP_ANSWER:
                self.error(cycle, f"{name}: pop of flow {flow} taken in cycle {cycle} never answered")
                break

    def tail_only(self, what, a, b, cycle_of, tail):
        """Events past the common part must lie in the tail of the span."""
        for number, extra in ((0, a[len(b):]), (1, b[len(a):])):
            early = [e for e in extra if cycle_of(e) < tail]
            if early:
                self.error(cycle_of(early[0]), f"{len(early)} {what} in {self.NAMES[number]} only, the first in cycle "
                                               f"{cycle_of(early[0])}, before the last {TAIL} cycles of its span")

    # register accesses after the cycle-equal phase

    def part(self, cycle):
        for span in self.top.spans:
            if span["start"] <= cycle < span["end"]:
                if span["cut"] is not None and cycle >= span["cut"]:
                    return "cut", span
                if span["boundary"] is not None and cycle > span["boundary"]:
                    return "order", span
                return "equal", span
        return "before", None

    def registers(self):
        """Every access acknowledged at the same control edge, and in the order phase its bus
        completion in the same cycle with the same read data, but for the reads that the derivative
        changes and counters caught in motion. In the order phase a rule command may finish later in
        one of them, because a pass can start later behind a stall."""
        base, derivative = self.sides
        rises = [edge for edge, req, _, _, _ in base.requests if req == 1]
        kinds = {edge: (addr, we, wdata) for edge, req, we, addr, wdata in base.requests if req == 1}
        acks = [side.ack_edges() for side in self.sides]
        if len(acks[0]) != len(acks[1]):
            self.error(0, f"reg_ack rose {len(acks[0])} times in release 1.1, {len(acks[1])} times in the derivative")
        for (edge_a, _), (edge_b, _) in zip(*acks):
            where = self.part(common.edge_to_cycle(edge_a))[0]
            if where == "cut":
                self.figures["acks cut"] += 1
                continue
            if edge_a != edge_b:
                raised = max((r for r in rises if r < min(edge_a, edge_b)), default=None)
                if where == "order" and raised is not None and rule_command(*kinds[raised]):
                    self.figures["command acks apart"] += 1
                    continue
                self.error(common.edge_to_cycle(edge_a), f"register access acknowledged at control edge {edge_a} in "
                                                         f"release 1.1, {edge_b} in the derivative")
                continue
            if where == "order":
                self.figures["acks compared"] += 1
        if len(base.bus) != len(derivative.bus):
            self.error(0, f"{len(base.bus)} register bus completions in release 1.1, {len(derivative.bus)} in the "
                          f"derivative")
        limits = {}
        span_now = None
        for a, b in zip(base.bus, derivative.bus):
            where, span = self.part(a[0])
            if span is not span_now:
                limits = {}
                span_now = span
            if a[2] and a[1] >> 4 == common.REG_QLIMIT >> 4:
                limits[a[1] & 15] = a[3]
            if where != "order":
                continue
            if a[1:4] != b[1:4]:
                self.error(a[0], f"register bus out of step in cycle {a[0]}: 0x{a[1]:03x} in release 1.1, 0x{b[1]:03x} "
                                 f"in cycle {b[0]} in the derivative")
                return
            if a[0] != b[0] and not rule_command(*a[1:4]):
                self.error(a[0], f"access of 0x{a[1]:03x} done in cycle {a[0]} in release 1.1, {b[0]} in the derivative")
            if a[2] or a[4] == b[4]:
                self.figures["reads compared" if not a[2] else "writes compared"] += 1
                continue
            if changed_read(a[1], limits):
                self.figures["reads left out"] += 1
                continue
            if moving_register(a[1]) and not self.settled(a[1], a[0], span):
                self.figures["reads in motion"] += 1
                continue
            self.error(a[0], f"read of 0x{a[1]:03x} done in cycle {a[0]}: 0x{a[4]:08x} in release 1.1, "
                             f"0x{b[4]:08x} in the derivative")

    def settled(self, addr, cycle, span):
        """Whether both designs have seen the same events of the register's flow by cycle, with none
        close to it."""
        flow = addr & 15
        low = span["start"]
        states = []
        for side in self.sides:
            if addr >> 4 == REG_TOKENS >> 4:
                checks = [(g["cycle"], g["conform"], g["enabled"]) for g in side.checks
                          if g["flow"] == flow and low <= g["cycle"] <= cycle + QUIET]
                states.append(checks)
                continue
            decisions = [d for d in side.decisions if d["flow"] == flow and low <= d["cycle"] <= cycle + QUIET]
            pops = [r for r in side.responses if r[1] == flow and not r[2] and low <= r[0] <= cycle + QUIET]
            if any(d["cycle"] >= cycle - QUIET for d in decisions) or any(r[0] >= cycle - QUIET for r in pops):
                return False
            states.append(([(d["handle"], d["commit"]) for d in decisions], [r[3] for r in pops]))
        return states[0] == states[1]


# builds and runs

def renamed_copy(source, target):
    """The derivative's RTL with every module and package name given the prefix d2k_, so that
    both revisions build into one simulator."""
    source = pathlib.Path(source).resolve()
    files = sorted(source.glob("*.sv"))
    if not (source / "cqm_pkg.sv").exists():
        raise SystemExit(f"DEPTH COMPARE FAIL: no RTL in {source}")
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    pattern = re.compile(r"\b(cqm\w*)")
    copies = []
    for path in files:
        text = pattern.sub(r"d2k_\1", path.read_text())
        copy = target / ("d2k_" + path.name)
        copy.write_text(text)
        copies.append(copy)
    package = target / "d2k_cqm_pkg.sv"
    return [str(package)] + [str(p) for p in copies if p != package]


LATENCY_GROUPS = [(5, 5), (6, 6), (7, 7), (8, 8), (9, 16), (17, 64), (65, 256), (257, 1 << 30)]

FORMS = {
    # seeds, spans per seed, frames of the fill and of the traffic after it, rules per span
    "short": (4, 2, 1000, 1600, 6),
    "full": (32, 5, 1000, 4000, 16),
}


def span_text(span):
    """One span from a core reset: where release 1.1 spent a bank, first ran out and first refilled,
    and how far it was compared."""
    marks = []
    for key, label in (("spent", "a bank's 512 indices given out"), ("bank", "first allocation from a spent bank"),
                       ("refill", "first refill read")):
        if span[key] is not None:
            marks.append(f"{label} {span[key]}")
    text = f"span {span['start']} to {span['end']}: " + (", ".join(marks) or "no bank spent")
    if span["cut"] is not None:
        reason = "more than 1,024 descriptors in use" if span["reason"] == "overflow" else "queue limits set apart"
        text += f"; cut at {span['cut']} ({reason})"
    if span["boundary"] is not None:
        text += f"; cycle for cycle to {span['boundary']}, in order after it"
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    common.comparison_arguments(parser)
    parser.add_argument("--derivative-rtl", required=True, help="RTL folder of the cqm_2k copy")
    parser.add_argument("--base-rtl", default=None, help="RTL folder of release 1.1 (default rtl/)")
    parser.add_argument("--bench-runs", default=",".join(BENCH_RUNS), help="comma-separated, or none")
    args = parser.parse_args()
    runner = common.Runner(args, "DEPTH COMPARE", ("64x64", "512x64", "1024x64"))
    work = runner.work
    started = time.time()

    probe = str(runner.root / "scripts/depth_compare_probe.sv")
    top = str(runner.root / "scripts/depth_compare_tb.sv")
    base_rtl = runner.rtl(args.base_rtl or runner.root / "rtl")
    derivative_rtl = renamed_copy(args.derivative_rtl, work / "derivative_rtl")
    base_design = json.loads((runner.root / "designs/cqm.json").read_text())
    scripts = str(runner.root / "scripts")
    record_sim = runner.build("record", "cqm_tb", base_rtl + [probe, str(runner.root / "tb/cqm_tb.sv")],
                              includes=[str(runner.root / "tb"), scripts],
                              defines=list(base_design["bench"]["defines"]) + ["DEPTH_COMPARE_RECORD"])
    pair_sim = runner.build("pair", "depth_compare_tb", base_rtl + derivative_rtl + [probe, top], includes=[scripts])

    seeds, segments, fill, churn, rules = FORMS[args.form]
    if args.seeds is not None:
        seeds = args.seeds
    bench_runs = [run for run in args.bench_runs.split(",") if run and run != "none"]
    failures = []
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=args.threads)

    # the bench's runs recorded on release 1.1 and replayed on both; random runs driven on both
    def bench_run(run):
        trace = work / "traces" / run
        log = work / "logs" / run
        problem, _ = runner.record_bench(record_sim, run, [f"+compare_trace={trace}", f"+event_log={log}"])
        if problem:
            return run, f"recording: {problem}", None
        problem = runner.simulate(pair_sim, [f"+replay={trace}", f"+event_log={log}"], work / "logs" / f"{run}.out", 1800)
        return run, problem, None

    def random_run(seed):
        name = f"random{seed}"
        schedule = random_schedule(seed, segments, fill, churn, rules)
        path = work / "schedules" / f"{name}.txt"
        schedule.write(path)
        problem = runner.simulate(pair_sim, [f"+schedule={path}", f"+event_log={work / 'logs' / name}",
                                             f"+descriptor_limit={DESCRIPTORS}"],
                                  work / "logs" / f"{name}.out", 1800)
        return name, problem, schedule

    jobs = [pool.submit(bench_run, run) for run in bench_runs]
    jobs += [pool.submit(random_run, seed) for seed in range(seeds)]
    finished = []
    for job in jobs:
        name, problem, schedule = job.result()
        if problem:
            failures.append(f"{name}: {problem}")
            print(f"{name:<10} failed to run: {problem}")
            continue
        finished.append((name, schedule))
    pool.shutdown()
    print(f"ran {len(finished)} of {len(jobs)} runs in {time.time() - started:.0f} s")

    # judgement
    print()
    print(f"{'run':<10} {'cycles':>8} {'equal':>8} {'spans':>5} {'order':>8} {'frames':>6} {'pops':>6} {'rel':>5} "
          f"{'acks':>5} {'apart':>5}  verdict")
    totals = collections.Counter()
    mismatches = 0
    judged = 0
    cut_lines = []
    latency = [collections.Counter(), collections.Counter()]
    for name, schedule in finished:
        try:
            base = SideLog(work / "logs" / f"{name}.base")
            derivative = SideLog(work / "logs" / f"{name}.derivative")
            top_log = TopLog(work / "logs" / f"{name}.top")
            recorded = SideLog(work / "logs" / f"{name}.rec") if schedule is None else None
        except (OSError, ValueError) as problem:
            failures.append(f"{name}: {problem}")
            print(f"{name:<10} log missing: {problem}")
            continue
        if recorded is not None and recorded.lines != base.lines:
            first = next((n for n, (a, b) in enumerate(zip(recorded.lines, base.lines)) if a != b),
                         min(len(recorded.lines), len(base.lines)))
            failures.append(f"{name}: the replay of release 1.1 does not reproduce its recording (line {first + 1} of "
                            f"{len(recorded.lines)})")
        judgement = Judgement(name, base, derivative, top_log)
        good = judgement.run()
        judged += 1
        f = judgement.figures
        for n in range(2):
            latency[n].update(judgement.latency[n])
        verdict = "equal" if good else "MISMATCH"
        print(f"{name:<10} {top_log.end:>8} {f['equal cycles']:>8} {len(top_log.spans):>5} {f['order cycles']:>8} "
              f"{f['decisions compared']:>6} {f['pops compared']:>6} {f['releases compared']:>5} {f['acks compared']:>5} "
              f"{f['frames apart']:>5}  {verdict}")
        quiet = 0
        for span in top_log.spans:
            if span["spent"] is None and span["cut"] is None:
                quiet += 1
                continue
            print("    " + span_text(span))
            if span["cut"] is not None:
                cut_lines.append(f"{name}: {span_text(span)}")
        if quiet:
            print(f"    {quiet} spans with no bank spent, compared cycle for cycle")
        for _, message in judgement.errors[:8]:
            print(f"    {message}")
        if len(judgement.errors) > 8:
            print(f"    ... {len(judgement.errors) - 8} more")
        if schedule is not None:
            drive = top_log.drive.get(0, {})
            print(f"    {schedule.frames} frames, {drive.get('sent', 0)} sent; {drive.get('drains', 0)} drains; at most "
                  f"{drive.get('most_in_use', 0)} descriptors in use; {schedule.core_resets} core and "
                  f"{schedule.ctl_resets} control resets; {schedule.qlimit_writes} REG_QLIMIT and "
                  f"{schedule.policer_writes} policer writes, {schedule.reads} reads")
            totals["random cycles"] += top_log.end
            totals["random frames"] += schedule.frames
            totals["random resets"] += schedule.core_resets + schedule.ctl_resets
        if not good:
            mismatches += 1
        totals["runs"] += 1
        totals["cycles"] += top_log.end
        for key, value in f.items():
            totals[key] += value

    print()
    print(f"{totals['runs']} runs, {totals['cycles']} core cycles; cycle-equal phase {totals['equal cycles']} core "
          f"cycles and {totals['equal edges']} control edges compared")
    print(f"after release 1.1 first ran out of never-used indices: {totals['order spans']} spans, {totals['order cycles']} cycles; "
          f"{totals['decisions compared']} decisions, {totals['pops compared']} pops, {totals['releases compared']} "
          f"releases and {totals['acks compared']} acknowledges compared; {totals['reads compared']} reads and "
          f"{totals['writes compared']} writes compared on the register bus, {totals['reads left out']} reads of "
          f"REG_ID, REG_FREE_COUNT and REG_QLIMIT left out, {totals['reads in motion']} counter reads in motion")
    print(f"frames whose fate differs for a reason that each design's own inputs show: {totals['frames apart']} "
          f"({totals['classified apart']} classified apart next to a change of the table, {totals['policing apart']} "
          f"policed apart, {totals['limit apart']} at a queue limit apart); "
          f"{totals['pops in the tail']} pops and {totals['releases in the tail']} releases in one design only in "
          f"the last {TAIL} cycles before a core reset or the end; {totals['command acks apart']} rule commands "
          f"acknowledged at another edge")
    for n, label in enumerate(("release 1.1", "derivative")):
        if latency[n]:
            groups = collections.Counter()
            for cycles, count in latency[n].items():
                groups[next(g for g in LATENCY_GROUPS if cycles <= g[1])] += count
            print(f"pop latency in spans compared in order, {label}: "
                  + ", ".join(f"{low}{'' if low == high else ' to ' + str(high) if high < 1 << 30 else ' and more'} "
                              f"cycles x{groups[(low, high)]}" for low, high in LATENCY_GROUPS if groups[(low, high)]))
    for line in cut_lines:
        print(line)
    if not cut_lines:
        print("no span was cut")
    if totals["random cycles"]:
        print(f"random traffic: {totals['random cycles']} cycles, {totals['random frames']} frames, "
              f"{totals['random resets']} resets")

    elapsed = time.time() - started
    if not judged:
        failures.append("no run was judged")
    elif not totals["order spans"]:
        failures.append("no span reached the point where release 1.1 runs out of never-used indices")
    return common.report_verdict(runner.label, failures, mismatches, args.expect_fail, elapsed, f"{judged} runs", "the copy")


if __name__ == "__main__":
    sys.exit(main())
