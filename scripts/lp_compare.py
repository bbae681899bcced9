#!/usr/bin/env python3
"""Compare cqm_lp with the release-1.1 RTL on the bench's stimulus and on random traffic."""

import argparse
import bisect
import collections
import concurrent.futures
import hashlib
import json
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

BENCH_RUNS = ["workload", "parser", "match", "policer", "queues", "limits", "release",
              "registers", "commits", "ctl_reset", "core_reset", "mixed"]

CORE_PS = 8700
CTL_PS = 20000
CORE_FIRST_EDGE_PS = CORE_PS // 2
CTL_FIRST_EDGE_PS = 3100 + CTL_PS // 2

# register map (word addresses)
REG_ID = 0x000
REG_CONFIG = 0x001
REG_RULE_CMD = 0x002
REG_STAGE = 0x008
REG_RULE_VALID = 0x010
REG_ACCEPTED = 0x020
REG_DISCARDED = 0x030
REG_FREE_COUNT = 0x200
REG_QLIMIT = 0x210
REG_QCOUNT = 0x220
REG_BACKLOG = 0x230
OP_COMMIT = 1
OP_INVALIDATE = 2
OP_READ = 3
RULES = 192

# rule word fields from bit 0 up: name, width
RULE_FIELDS = [
    ("sa_addr", 32), ("da_addr", 32),
    ("sport_lo", 16), ("sport_hi", 16), ("dport_lo", 16), ("dport_hi", 16),
    ("sa_plen", 6), ("da_plen", 6), ("proto", 8), ("tos_lo", 8), ("tos_hi", 8), ("tos_mask", 8),
    ("etype", 16), ("etype_mode", 2), ("proto_en", 1), ("tos_en", 1),
    ("vid", 12), ("vlan_mode", 2), ("pcp_lo", 3), ("pcp_hi", 3), ("pcp_en", 1),
    ("sport_en", 1), ("dport_en", 1), ("rule_priority", 8), ("flow", 4), ("reserved", 29),
]

# register host windows in control edges: request high, then low before the next access
ACCESS_HOLD = 13
ACCESS_GAP = 7
COMMAND_HOLD = 46
COMMAND_GAP = 8

# rows 0 and 63 of every bank
EDGE_RULES = [0, 1, 2, 189, 190, 191]


def cycle_to_edge(cycle):
    """First control edge at or after core edge cycle."""
    return max(0, -(-(CORE_FIRST_EDGE_PS + CORE_PS * cycle - CTL_FIRST_EDGE_PS) // CTL_PS))


def edge_to_cycle(edge):
    """First core edge at or after control edge."""
    return max(0, -(-(CTL_FIRST_EDGE_PS + CTL_PS * edge - CORE_FIRST_EDGE_PS) // CORE_PS))


# frames

def mac(number):
    return bytes([0x02, 0x00, 0x5E, (number >> 16) & 0xFF, (number >> 8) & 0xFF, number & 0xFF])


def frame_bytes(key, rng):
    """The first 64 bytes of a frame with this key, padded with random bytes."""
    head = mac(rng.randrange(1 << 24)) + mac(rng.randrange(1 << 24))
    if key["vlan"] is not None:
        pcp, vid = key["vlan"]
        head += bytes([0x81, 0x00, (pcp << 5) | (vid >> 8), vid & 0xFF])
    if key["kind"] == "ip":
        ihl = key["ihl"]
        options = bytes(rng.randrange(256) for _ in range(4 * (ihl - 5)))
        if key["proto"] in (6, 17):
            payload = key["sport"].to_bytes(2, "big") + key["dport"].to_bytes(2, "big")
        else:
            payload = bytes(rng.randrange(256) for _ in range(4))
        ip = bytes([0x40 | ihl, key["tos"], 0x05, 0xDC, 0x1C, 0x46]) + key["fragment"].to_bytes(2, "big")
        ip += bytes([64, key["proto"], 0xB1, 0xE6]) + key["sa"].to_bytes(4, "big") + key["da"].to_bytes(4, "big")
        body = (0x0800).to_bytes(2, "big") + ip + options + payload
    elif key["kind"] == "llc":
        body = key["llc_length"].to_bytes(2, "big") + bytes([key["dsap"], 0x42, 0x03])
    else:
        body = key["etype"].to_bytes(2, "big") + bytes(rng.randrange(256) for _ in range(8))
    data = bytearray(head + body)
    while len(data) < 64:
        data.append(rng.randrange(256))
    return bytes(data[:64])


def make_key(rng, networks, ip_only=False):
    kind = "ip" if ip_only else rng.choices(["ip", "llc", "other"], [8, 1, 1])[0]
    key = dict(kind=kind, vlan=None, tos=0, proto=0, sa=0, da=0, sport=0, dport=0, ihl=5, fragment=0,
               etype=0x0800, dsap=0, llc_length=46)
    if rng.random() < 0.4:
        key["vlan"] = (rng.randrange(8), rng.choice([1, 100, 4094, rng.randrange(4096)]))
    if kind == "ip":
        key["sa"] = rng.choice(networks) | rng.randrange(1 << 12)
        key["da"] = rng.choice(networks) | rng.randrange(1 << 12)
        key["tos"] = rng.randrange(256)
        key["proto"] = rng.choice([6, 17, 17, 6, 1, 47]) if not ip_only else rng.choice([6, 17])
        key["sport"] = rng.choice([53, 80, 443, 1024, 5000, 65535, rng.randrange(65536)])
        key["dport"] = rng.choice([53, 80, 443, 1024, 5000, 0, rng.randrange(65536)])
        if not ip_only:
            key["ihl"] = rng.choice([5, 5, 5, 6, 8, 15])
            key["fragment"] = rng.choice([0, 0, 0, 0x4000, 0x2000, 0x00B9])
    elif kind == "llc":
        key["etype"] = 0
        key["dsap"] = rng.choice([0x42, 0xAA, 0xE0, rng.randrange(256)])
        key["llc_length"] = rng.randrange(46, 0x600)
    else:
        key["etype"] = rng.choice([0x86DD, 0x0806, 0x88B5, 0x8847])
    return key


def key_type(key):
    return key["etype"] if key["kind"] != "llc" else None


# rules

def rule_word(fields):
    value = 0
    low = 0
    for name, width in RULE_FIELDS:
        part = fields.get(name, 0)
        assert 0 <= part < (1 << width), (name, part)
        value |= part << low
        low += width
    return value


def prefix_rule(rng, address, narrow=False):
    """A prefix length and address that usually cover address."""
    if narrow:
        plen = rng.choice([24, 28, 32, 32, 32, rng.randrange(20, 33), rng.randrange(33, 64)])
    else:
        plen = rng.choice([0, 0, 8, 12, 16, 20, 24, 32, rng.randrange(1, 33), rng.randrange(33, 64)])
    covered = min(plen, 32)
    mask = ((1 << 32) - 1) ^ ((1 << (32 - covered)) - 1)
    value = (address & mask) | (rng.randrange(1 << 32) & ~mask & 0xFFFFFFFF)
    if covered and rng.random() < 0.15:
        value ^= 1 << (32 - rng.randrange(1, covered + 1))
    return plen, value


def port_range(rng, port):
    if rng.random() < 0.15:
        low = rng.randrange(65536)
        return low, rng.randrange(65536)
    low = max(0, port - rng.choice([0, 0, 1, 100, 5000]))
    high = min(65535, port + rng.choice([0, 0, 1, 100, 5000]))
    return low, high


def random_rule(rng, key, survive, index, addressed=False):
    """A rule for index derived from key. A surviving rule passes every step-A test for IPv4 keys,
    and an addressed rule always tests an address prefix, so it misses frames of other networks."""
    r = dict(rule_priority=rng.choice([0, 5, 5, 10, 10, 10, 200, 255, rng.randrange(256)]),
             flow=rng.randrange(16), reserved=rng.randrange(1 << 29))
    # a table on which every rule survives step A has step B decide, so its prefixes are narrow
    r["sa_plen"], r["sa_addr"] = prefix_rule(rng, key["sa"], survive and rng.random() < 0.7)
    r["da_plen"], r["da_addr"] = prefix_rule(rng, key["da"], survive and rng.random() < 0.3)
    # Rules of rows 62 and 63 mostly outrank the rest, so that a frame's flow often depends on
    # the step-B read of the last rows, which meets a commit that follows the pass.
    if index >= RULES - 6 and (survive or rng.random() < 0.8):
        r["rule_priority"] = rng.randrange(240, 256)
        if rng.random() < (0.8 if survive else 0.5):
            r["sa_plen"], r["sa_addr"] = 32, key["sa"]
    elif survive:
        r["rule_priority"] = rng.randrange(240)
    if rng.random() < (0.8 if survive else 0.45):
        r["sport_en"] = 1
        r["sport_lo"], r["sport_hi"] = port_range(rng, key["sport"])
    if rng.random() < (0.8 if survive else 0.45):
        r["dport_en"] = 1
        r["dport_lo"], r["dport_hi"] = port_range(rng, key["dport"])
    if survive:
        if r["sa_plen"] == 0 and r["da_plen"] == 0 and rng.random() < 0.8:
            r["sa_plen"], r["sa_addr"] = 32, key["sa"]
        r["etype_mode"], r["etype"] = rng.choice([(0, rng.randrange(65536)), (1, 0x0800)])
        if rng.random() < 0.3:
            r.update(tos_en=1, tos_mask=rng.randrange(256), tos_lo=0, tos_hi=255)
        r["vid"] = rng.randrange(4096)
        r["pcp_lo"], r["pcp_hi"] = rng.randrange(8), rng.randrange(8)
        return r
    if rng.random() < 0.3:
        r["proto_en"] = 1
        r["proto"] = key["proto"] if rng.random() < 0.8 else rng.randrange(256)
    if rng.random() < 0.2:
        mask = rng.randrange(256)
        masked = key["tos"] & mask
        r.update(tos_en=1, tos_mask=mask, tos_lo=max(0, masked - rng.randrange(3)), tos_hi=min(255, masked + rng.randrange(3)))
    mode = rng.choices([0, 1, 2, 3], [12, 5, 2, 1])[0]
    r["etype_mode"] = mode
    if mode == 1:
        r["etype"] = key_type(key) if key_type(key) is not None and rng.random() < 0.8 else rng.randrange(65536)
    elif mode == 2:
        r["etype"] = key["dsap"] if rng.random() < 0.8 else rng.randrange(256)
    vlan_mode = rng.choices([0, 1, 2, 3], [12, 2, 2, 4])[0]
    r["vlan_mode"] = vlan_mode
    vid = key["vlan"][1] if key["vlan"] else rng.randrange(4096)
    r["vid"] = vid if rng.random() < 0.8 else rng.randrange(4096)
    if rng.random() < 0.2:
        pcp = key["vlan"][0] if key["vlan"] else rng.randrange(8)
        r.update(pcp_en=1, pcp_lo=max(0, pcp - rng.randrange(2)), pcp_hi=min(7, pcp + rng.randrange(2)))
    if addressed and r["sa_plen"] == 0 and r["da_plen"] == 0:
        r["sa_plen"], r["sa_addr"] = prefix_rule(rng, key["sa"], True)
    return r


def tweak_rule(rng, rule, key, index):
    """The rule with its address, ports, flow or priority changed, none of which step A tests."""
    rule = dict(rule)
    what = rng.choice(["sa", "da", "flow", "ports"])
    if what == "sa":
        rule["sa_addr"] = prefix_rule(rng, key["sa"])[1]
    elif what == "da":
        rule["da_addr"] = prefix_rule(rng, key["da"])[1]
    elif what == "flow":
        rule["flow"] = rng.randrange(16)
        rule["rule_priority"] = rng.randrange(240, 256) if index >= RULES - 6 else rng.randrange(256)
    else:
        rule["sport_lo"], rule["sport_hi"] = port_range(rng, key["sport"])
        rule["dport_lo"], rule["dport_hi"] = port_range(rng, key["dport"])
    return rule


# schedule

class Schedule:
    """Timed stimulus of one random run, in core cycles and control edges."""

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.lines = []
        self.edge = cycle_to_edge(80)
        self.handles = set()
        self.staged = [None] * 8
        self.rule = None
        self.frames = 0
        self.commands = collections.Counter()
        self.primary_flow = 0
        self.core_resets = 0
        self.ctl_resets = 0

    @property
    def cycle(self):
        return edge_to_cycle(self.edge)

    def access(self, we, addr, data=0, hold=ACCESS_HOLD, gap=ACCESS_GAP):
        self.lines.append(f"R {self.edge} {hold} {int(we)} {addr:03x} {data & 0xFFFFFFFF:08x}")
        self.edge += hold + gap

    def wait_cycles(self, cycles):
        self.edge = cycle_to_edge(self.cycle + cycles)

    def stage(self, word):
        for w in range(8):
            part = (word >> (32 * w)) & 0xFFFFFFFF
            if self.staged[w] != part or self.rng.random() < 0.05:
                self.access(True, REG_STAGE + w, part)
                self.staged[w] = part

    def command(self, index, op, busy):
        hold, gap = (COMMAND_HOLD, COMMAND_GAP) if busy else (ACCESS_HOLD + 6, ACCESS_GAP)
        self.access(True, REG_RULE_CMD, (op << 8) | index, hold, gap)
        if busy and index < RULES:
            kind = {OP_COMMIT: "commit", OP_INVALIDATE: "invalidate", OP_READ: "read-back"}[op]
            self.commands[kind] += 1
            if index in EDGE_RULES:
                self.commands[kind + " row 0 or 63"] += 1

    def configure(self, busy):
        """REG_CONFIG with a new primary flow, at times with bits 31:4 set, which it ignores."""
        flow = self.rng.choice([f for f in range(16) if f != self.primary_flow])
        upper = self.rng.getrandbits(28) if self.rng.random() < 0.25 else 0
        self.access(True, REG_CONFIG, (upper << 4) | flow)
        self.primary_flow = flow
        if busy:
            self.commands["config"] += 1
            if upper:
                self.commands["config upper"] += 1

    def commit(self, index, word, busy):
        self.stage(word)
        self.command(index, OP_COMMIT, busy)

    def read_back(self, index, busy):
        self.command(index, OP_READ, busy)
        for w in range(8):
            self.access(False, REG_STAGE + w)
        self.staged = [None] * 8

    def frame(self, key, not_before, gap, long_only):
        rng = self.rng
        length = rng.choices([rng.randrange(64, 1519), rng.randrange(14, 64), rng.randrange(1519, 2048)], [8, 1, 1])[0]
        if long_only:
            length = max(length, 64)
        data = frame_bytes(key, rng)[:min(64, length)]
        beats = -(-len(data) // 8)
        keep_last = (1 << (len(data) - 8 * (beats - 1))) - 1
        if len(data) == 64 and rng.random() < 0.05:
            beats += rng.randrange(1, 3)
        words = [int.from_bytes(data[8 * b:8 * b + 8].ljust(8, b"\0"), "little") for b in range(8)]
        bubbles = rng.randrange(256) if rng.random() < 0.1 else 0
        handle = rng.getrandbits(32)
        while handle in self.handles:
            handle = rng.getrandbits(32)
        self.handles.add(handle)
        self.lines.append(f"F {not_before} {gap} {bubbles:02x} {handle:08x} {length} {beats} {keep_last:02x} "
                          + " ".join(f"{w:016x}" for w in words))
        self.frames += 1

    def end(self, cycle):
        self.lines.append(f"E {cycle}")

    def write(self, path):
        with open(path, "w") as out:
            out.write("\n".join(self.lines) + "\n")


def traffic_segment(s, keys, survive, saturated, frames, reset, strays=(), config_weight=2):
    """Frames and pops from now on, rule and REG_CONFIG writes under them, and a reset in mid-traffic
    if asked. Rules come from keys only, so the frames of strays usually go to the primary flow."""
    rng = s.rng
    s.rule = None
    start = s.cycle + 20
    span = 0
    weights = [30, 1, 1] if saturated else [6, 3, 1]
    frame_keys = list(keys) + list(strays)
    for n in range(frames):
        gap = rng.choices([0, rng.randrange(1, 30), rng.randrange(30, 200)], weights)[0]
        s.frame(rng.choice(frame_keys), start if n == 0 else 0, gap, survive)
        span += max(gap + 10, 20)
    # the header source paces itself, so this bounds the traffic's length from above
    stop = start + span * 5 // 4

    # pops and the release receiver, quiet around a core reset
    reset_cycle = start + span // 2 if reset == "core" else None
    cycle = start
    while cycle < stop:
        if reset_cycle is not None and reset_cycle - 150 <= cycle < reset_cycle + 60:
            cycle = reset_cycle + 60
            continue
        if rng.random() < 0.05:
            flow = rng.randrange(16)
            for k in range(rng.randrange(2, 8)):
                s.lines.append(f"P {cycle + 2 * k} {flow}")
            cycle += 16
        else:
            s.lines.append(f"P {cycle} {rng.randrange(16)}")
            cycle += rng.randrange(2, 12)
    cycle = start
    while cycle < stop:
        mode, length = rng.choices([(1, 400), (2, 200), (3, 60), (0, 20)], [6, 2, 1, 1])[0]
        s.lines.append(f"L {cycle} {mode}")
        cycle += rng.randrange(length // 2, length + 1)
    s.lines.append(f"L {cycle} 1")

    # rule commands and primary flow changes while frames pass, rows 0 and 63 among them
    s.edge = max(s.edge, cycle_to_edge(start + 40))
    command_stop = cycle_to_edge(stop - 200)
    if reset_cycle is not None:
        command_stop = min(command_stop, cycle_to_edge(reset_cycle) - 70)
    # the longest step is a commit with eight staging writes
    longest = 8 * (ACCESS_HOLD + ACCESS_GAP) + COMMAND_HOLD + COMMAND_GAP
    while s.edge + longest < command_stop:
        index = rng.choice(EDGE_RULES) if rng.random() < 0.4 else rng.randrange(RULES)
        what = rng.choices(["commit", "invalidate", "read", "valid", "status", "error", "other", "config"],
                           [8, 2, 3, 2, 1, 1, 1, config_weight])[0]
        if what == "commit":
            # half of them change a few fields of the staged rule, so that they need fewer staging writes
            if s.rule is None or rng.random() < 0.5:
                s.rule = random_rule(rng, rng.choice(keys), survive, index, bool(strays))
            else:
                s.rule = tweak_rule(rng, s.rule, rng.choice(keys), index)
            s.commit(index, rule_word(s.rule), True)
        elif what == "invalidate":
            s.command(index, OP_INVALIDATE, True)
        elif what == "read":
            s.read_back(index, True)
        elif what == "valid":
            s.access(False, REG_RULE_VALID + rng.randrange(6))
        elif what == "status":
            s.access(False, REG_RULE_CMD)
        elif what == "error":
            s.command(rng.randrange(RULES, 256), rng.choice([OP_COMMIT, OP_INVALIDATE, OP_READ]), True)
            s.access(False, REG_RULE_CMD)
        elif what == "other":
            s.access(rng.random() < 0.3, rng.choice([REG_ID, 0x3FF, 0x5A0, REG_STAGE + rng.randrange(8)]), rng.getrandbits(32))
        else:
            # Back-to-back writes come about 46 cycles apart, so a few of them land in the k cycles
            # between a pass's result in release 1.1 and the same result in cqm_lp.
            for _ in range(rng.choice([1, 2, 3, 5, 8])):
                s.configure(True)
            if rng.random() < 0.3:
                s.access(False, REG_CONFIG)

    if reset == "core":
        s.lines.append(f"C {reset_cycle} {rng.randrange(4, 24)}")
        s.core_resets += 1
        s.primary_flow = 0
        s.edge = max(s.edge, cycle_to_edge(reset_cycle + 60))
        s.staged = [None] * 8
    elif reset == "ctl":
        # a commit waits in the core for its slot when its request is dropped
        index = rng.choice(EDGE_RULES)
        s.stage(rule_word(random_rule(rng, rng.choice(keys), survive, index)))
        s.lines.append(f"T {s.edge + rng.randrange(2, 40)} {rng.randrange(2, 6)}")
        s.command(index, OP_COMMIT, True)
        s.ctl_resets += 1
        s.edge += 40
    s.edge = max(s.edge, cycle_to_edge(stop + 200))
    s.lines.append(f"I {s.cycle} {s.frames}")
    s.edge = max(s.edge, cycle_to_edge(stop + 400))


def drain(s):
    """Pops of every flow, then the block's counters read with nothing in flight."""
    cycle = s.cycle
    for _ in range(40):
        for flow in range(16):
            s.lines.append(f"P {cycle} {flow}")
            cycle += 2
    s.edge = cycle_to_edge(cycle + 200)
    for flow in range(16):
        for base in (REG_ACCEPTED, REG_DISCARDED, REG_QCOUNT, REG_BACKLOG):
            s.access(False, base + flow)
    s.access(False, REG_FREE_COUNT)
    for w in range(6):
        s.access(False, REG_RULE_VALID + w)


def random_schedule(seed, segments, frames):
    s = Schedule(seed)
    rng = s.rng
    networks = [rng.getrandbits(20) << 12 for _ in range(6)]
    reset_before = True
    kinds = ["survive", "mixed", "sparse"]
    # every seed has a table on which all rules survive step A among its first two, and then one
    # that leaves most frames to the primary flow
    order = [kinds[seed % 3]]
    order.append("survive" if order[0] != "survive" else kinds[1 + seed // 3 % 2])
    order.append("unmatched")
    order.append(next(kind for kind in kinds if kind not in order))
    for number in range(segments):
        kind = order[number] if number < 4 else rng.choice(kinds + ["unmatched"])
        survive = kind == "survive"
        keys = [make_key(rng, networks, ip_only=survive) for _ in range(rng.randrange(6, 24))]
        strays = []
        if kind == "unmatched":
            # twice as many keys from networks that no rule names
            stray_networks = [rng.getrandbits(20) << 12 for _ in range(4)]
            strays = [make_key(rng, stray_networks) for _ in range(2 * len(keys))]
        if reset_before or survive or strays:
            count = RULES
            if kind == "sparse":
                count = rng.randrange(20, 120)
            elif strays:
                count = rng.randrange(24, 72)
            indices = sorted(rng.sample(range(RULES), count))
            if not reset_before:
                for index in sorted(set(range(RULES)) - set(indices)):
                    s.command(index, OP_INVALIDATE, False)
        else:
            indices = sorted(rng.sample(range(RULES), rng.randrange(8, 40)))
        for index in indices:
            s.commit(index, rule_word(random_rule(rng, rng.choice(keys), survive, index, bool(strays))), False)
        if kind == "sparse":
            for index in rng.sample(indices, len(indices) // 4):
                s.command(index, OP_INVALIDATE, False)
        s.configure(False)
        for flow in rng.sample(range(16), 3):
            s.access(True, REG_QLIMIT + flow, rng.choice([0, 1, 2, 8, 1024]))
        s.read_back(rng.choice(EDGE_RULES), False)
        reset = {0: "core", 1: "ctl"}.get(number, rng.choice(["core", "ctl", None]))
        if number == segments - 1 and reset == "core":
            reset = "ctl"
        # a table of strays runs twice as long, with REG_CONFIG written in about half the register port's time
        if strays:
            traffic_segment(s, keys, survive, True, 2 * frames, reset, strays, 24)
        else:
            traffic_segment(s, keys, survive, survive or rng.random() < 0.5, frames, reset)
        reset_before = reset == "core"
        if not reset_before:
            drain(s)
    s.wait_cycles(400)
    s.end(s.cycle)
    return s


# logs

class Log:
    """Events of one simulation, as the probe writes them."""

    def __init__(self, path):
        self.results = []
        self.done = []
        self.requests = []
        self.acks = []
        self.outputs = collections.defaultdict(list)
        self.resets = []
        self.passes = []
        self.primary_flow = []
        self.macros = {}
        self.refills = []
        self.window = None
        self.end = None
        with open(path) as text:
            for line in text:
                f = line.split()
                kind = f[0]
                if kind == "C":
                    self.results.append((int(f[1]), int(f[2]), f[3], int(f[4])))
                elif kind == "O":
                    self.outputs[f[2]].append((int(f[1]), f[3]))
                elif kind == "D":
                    self.done.append((int(f[1]), int(f[2], 16), int(f[3]), int(f[4], 16), f[5]))
                elif kind == "Q":
                    self.requests.append((int(f[1]), int(f[2]), int(f[3]), int(f[4], 16), int(f[5], 16)))
                elif kind == "A":
                    self.acks.append((int(f[1]), int(f[2]), f[3]))
                elif kind == "X":
                    self.resets.append((int(f[1]), int(f[2]), int(f[3]), int(f[4])))
                elif kind == "V":
                    self.passes.append((int(f[1]), int(f[2]), normal(f[3])))
                elif kind == "F":
                    self.primary_flow.append((int(f[1]), None if f[2].lower() in ("x", "z") else int(f[2], 16)))
                elif kind == "P":
                    self.refills.append(int(f[1]))
                elif kind == "M":
                    self.macros[(int(f[1]), int(f[2]))] = (int(f[3]), int(f[4]), int(f[5]))
                elif kind == "W":
                    self.window = (int(f[1]), int(f[2]), int(f[3]))
                elif kind == "END":
                    self.end = int(f[1])
        if self.end is None:
            raise ValueError(f"{path}: no end line, the simulation did not finish")

    def core_resets(self):
        """(first cycle in reset, first cycle out of it) of each core reset."""
        spans = []
        level = 1
        for cycle, _, core, _ in self.resets:
            if core == 0 and level == 1:
                spans.append([cycle, None])
            elif core == 1 and level == 0 and spans:
                spans[-1][1] = cycle
            level = core
        return [(a, b if b is not None else self.end) for a, b in spans]

    def refill_flow(self, cycle):
        """Flow that the policer refills in this cycle, or None before its first mark."""
        position = bisect.bisect_right(self.refills, cycle) - 1
        if position < 0:
            return None
        return (cycle - self.refills[position]) % 16

    def accesses(self):
        """Register accesses at the port: rise, fall, we, addr, wdata, acknowledge edge and data."""
        found = []
        for edge, req, we, addr, wdata in self.requests:
            if req == 1:
                found.append(dict(rise=edge, fall=None, we=we, addr=addr, wdata=wdata, ack=None, rdata=None))
            elif found and found[-1]["fall"] is None:
                found[-1]["fall"] = edge
        previous = 0
        position = 0
        for edge, ack, rdata in self.acks:
            if ack == 1 and previous == 0:
                while position + 1 < len(found) and found[position + 1]["rise"] < edge:
                    position += 1
                if found and found[position]["rise"] < edge and found[position]["ack"] is None:
                    found[position]["ack"] = edge
                    found[position]["rdata"] = rdata
            previous = ack
        return found


def command_kind(we, addr, wdata):
    if we and addr == REG_RULE_CMD:
        op = (wdata >> 8) & 3
        if (wdata & 0xFF) < RULES and op:
            return {OP_COMMIT: "commit", OP_INVALIDATE: "invalidate", OP_READ: "read-back"}[op]
        return "failed command" if op else "command none"
    return "write" if we else "read"


class Comparison:
    """Release 1.1 (reference) against cqm_lp (candidate), K core cycles apart."""

    # cls_ready held low at least this long can make a later pass start later in cqm_lp
    STALL_CYCLES = 40
    # the first result that comes 2K late must follow the stall's end within this many cycles
    STALL_REACH = 300
    # outputs follow a change of the results' lateness within this many cycles
    SETTLE = 48

    def __init__(self, name, reference, candidate, offset, readback_offset, scheduled):
        self.name = name
        self.ref = reference
        self.lp = candidate
        self.k = offset
        self.readback_offset = readback_offset
        self.scheduled = scheduled
        self.errors = []
        self.notes = []
        self.listed = []
        self.figures = {}
        self.torn = []
        self.reaches = []
        self.races = []

    def error(self, cycle, message):
        self.errors.append((cycle, message))

    def run(self):
        self.stalls()
        self.results()
        self.unmatched()
        self.register_port()
        self.register_bus()
        self.config_near_resets()
        self.policer_races()
        self.outputs()
        self.transfers()
        self.errors.sort(key=lambda e: e[0])
        return not self.errors

    def results(self):
        """Results in order, each K cycles after release 1.1. A stall of cls_ready opens a reach
        in which results may come 2K late instead, from one pass on and for as long as the frames
        behind it keep the passes back to back. The first result that is K late again closes it."""
        k = self.k
        asserts = [a for a, _ in self.ref.core_resets()]
        ref = self.ref.results
        lp = self.lp.results
        lost = 0
        offsets = collections.Counter()
        reach_offsets = collections.Counter()
        stalls = list(self.long_stalls)
        reach = None
        j = 0

        def lateness(cycle, late, handle):
            nonlocal reach
            while stalls and stalls[0][0] <= cycle:
                a, b = stalls.pop(0)
                reach = dict(stall=(a, b), first=None, last=None, closed=None)
                self.reaches.append(reach)
            if reach is not None and reach["first"] is None and cycle > reach["stall"][1] + self.STALL_REACH:
                reach["closed"] = cycle
                reach = None
            if reach is not None:
                reach_offsets[late] += 1
            else:
                offsets[late] += 1
            if late == k:
                if reach is not None and reach["first"] is not None:
                    reach["closed"] = cycle
                    reach = None
                return
            if late == 2 * k and reach is not None:
                if reach["first"] is None:
                    reach["first"] = cycle
                reach["last"] = cycle
                return
            where = (f"within the reach of the stall at cycle {reach['stall'][0]}, where only {k} and {2 * k} hold"
                     if reach is not None else f"outside the reach of a stall, expected {k}")
            self.error(cycle, f"result {handle} at cycle {cycle + late} in cqm_lp, {late} cycles after release 1.1 "
                              f"(cycle {cycle}), {where}")

        for cycle, flow, handle, length in ref:
            may_be_lost = any(a - k <= cycle < a for a in asserts)
            if j < len(lp) and lp[j][1:] == (flow, handle, length) and (lp[j][0] == cycle + k or not may_be_lost):
                lateness(cycle, lp[j][0] - cycle, handle)
                j += 1
            elif may_be_lost:
                lost += 1
            elif cycle + k >= self.lp.end:
                pass
            elif j < len(lp) and lp[j][0] in (cycle + k, cycle + 2 * k) and lp[j][2:] == (handle, length):
                message = (f"result {handle} (length {length}) at cycle {cycle} goes to flow {flow} in release 1.1, "
                           f"to flow {lp[j][1]} in cqm_lp")
                change = self.primary_change(cycle, {flow, lp[j][1]})
                if change:
                    message += (f", and REG_CONFIG changed the primary flow from {change[1]} to {change[2]} "
                                f"at cycle {change[0]}")
                    self.figures["config_differences"] = self.figures.get("config_differences", 0) + 1
                self.error(cycle, message)
                j += 1
            else:
                got = lp[j] if j < len(lp) else "nothing"
                self.error(cycle, f"result {handle} (flow {flow}, length {length}) at cycle {cycle} in release 1.1, "
                                  f"cqm_lp gives {got} next")
                # resynchronize on the handle, so that one slip is reported once
                for n in range(j, min(j + 64, len(lp))):
                    if lp[n][2] == handle:
                        j = n + 1
                        break
        for extra in lp[j:]:
            if extra[0] - k < self.ref.end:
                self.error(extra[0] - k, f"result {extra} in cqm_lp has no counterpart in release 1.1")
        self.figures["results"] = sum(offsets.values()) + sum(reach_offsets.values())
        self.figures["offsets"] = dict(offsets)
        self.figures["reach_offsets"] = dict(reach_offsets)
        self.figures["lost"] = lost
        self.flows = {handle: (cycle, flow) for cycle, flow, handle, _ in ref}

    def primary_change(self, cycle, flows):
        """The last change of the primary flow between the two flows, up to two passes (144 cycles) before cycle."""
        found = None
        previous = None
        for when, value in self.ref.primary_flow:
            if when > cycle:
                break
            if when > cycle - 2 * 72 and {previous, value} == flows:
                found = (when, previous, value)
            previous = value
        return found

    def unmatched(self):
        """Frames of release 1.1 that no rule matched, and the passes among them whose primary flow
        changed in the K cycles after their result, where cqm_lp must still use the older value."""
        changes = [cycle for cycle, _ in self.ref.primary_flow]
        unmatched = 0
        races = 0
        for cycle, count, hits in self.ref.passes:
            missed = sum(1 for slot in range(count) if not hits >> slot & 1)
            unmatched += missed
            position = bisect.bisect_right(changes, cycle)
            if missed and position < len(changes) and changes[position] <= cycle + self.k:
                races += 1
        self.figures["unmatched"] = unmatched
        self.figures["races"] = races

    def register_port(self):
        ref = self.ref.accesses()
        lp = self.lp.accesses()
        if len(ref) != len(lp):
            self.error(0, f"{len(ref)} register accesses in release 1.1, {len(lp)} in cqm_lp")
        reset_edges = [edge for cycle, edge, core, _ in self.ref.resets if core == 0]
        shifts = collections.Counter()
        late = [0, 0]
        tolerated = 0
        # A core reset during a commit can leave the row's macros part old and part new, in an
        # order that differs between the revisions. The row is invalid after the reset, but a
        # read-back of it may differ word by word until the row is committed again.
        loaded = [False] * 8
        torn_rows = set()
        torn_since = None
        for n, (a, b) in enumerate(zip(ref, lp)):
            kind = command_kind(a["we"], a["addr"], a["wdata"])
            cycle = edge_to_cycle(a["rise"])
            where = f"{kind} of 0x{a['addr']:03x} (data 0x{a['wdata']:08x}) raised at control edge {a['rise']}"
            if (a["rise"], a["addr"], a["we"], a["wdata"]) != (b["rise"], b["addr"], b["we"], b["wdata"]):
                self.error(cycle, f"{where}: the two runs did not get the same register stimulus")
                continue
            finish = a["ack"] if a["ack"] is not None else (ref[n + 1]["rise"] if n + 1 < len(ref) else 1 << 62)
            cut = any(a["rise"] <= edge <= finish for edge in reset_edges)
            if cut:
                loaded = [False] * 8
            index = a["wdata"] & 0xFF
            if a["we"] and a["addr"] == REG_RULE_CMD:
                if torn_since is not None:
                    self.torn.append((torn_since, a["rise"]))
                    torn_since = None
                if kind == "commit":
                    if cut:
                        torn_rows.add(index)
                    elif all(loaded):
                        torn_rows.discard(index)
                elif kind == "read-back" and not cut:
                    loaded = [True] * 8
                    if index in torn_rows:
                        torn_since = a["rise"]
            elif a["we"] and REG_STAGE <= a["addr"] < REG_STAGE + 8 and not cut:
                loaded[a["addr"] - REG_STAGE] = True
            if (a["ack"] is None) != (b["ack"] is None):
                self.error(cycle, f"{where}: acknowledged in {'cqm_lp' if a['ack'] is None else 'release 1.1'} only")
                continue
            if a["ack"] is None:
                continue
            if a["rdata"] != b["rdata"]:
                if torn_since is not None and not a["we"] and REG_STAGE <= a["addr"] < REG_STAGE + 8:
                    tolerated += 1
                else:
                    self.error(cycle, f"{where}: read data 0x{a['rdata']} in release 1.1, 0x{b['rdata']} in cqm_lp")
            shift = b["ack"] - a["ack"]
            shifts[(kind, shift)] += 1
            allowed = {0, 1} if kind == "read-back" and self.readback_offset > 0 else {0}
            if shift not in allowed:
                self.error(cycle, f"{where}: acknowledged at control edge {b['ack']} in cqm_lp, {a['ack']} in release 1.1")
            if a["fall"] is not None and a["ack"] >= a["fall"]:
                late[0] += 1
            if b["fall"] is not None and b["ack"] >= b["fall"]:
                late[1] += 1
        if torn_since is not None:
            self.torn.append((torn_since, 1 << 62))
        if tolerated:
            self.notes.append(f"{tolerated} staging words read back from rows whose commit a core reset cut short "
                              f"differ, as the two revisions write the macros in another order")
        rises = [sum(1 for n, (_, ack, _) in enumerate(log.acks) if ack == 1 and (n == 0 or log.acks[n - 1][1] == 0))
                 for log in (self.ref, self.lp)]
        if rises[0] != rises[1]:
            self.error(0, f"reg_ack rose {rises[0]} times in release 1.1, {rises[1]} times in cqm_lp")
        self.figures["accesses"] = len(ref)
        self.figures["ack_shifts"] = dict(shifts)
        self.figures["late_acks"] = late
        if self.scheduled and sum(late):
            self.error(0, f"{sum(late)} acknowledges came after the request fell: the schedule's windows are too short")

    def register_bus(self):
        ref = self.ref.done
        lp = self.lp.done
        if len(ref) != len(lp):
            self.error(0, f"{len(ref)} register bus completions in release 1.1, {len(lp)} in cqm_lp")
        torn = [(edge_to_cycle(a), edge_to_cycle(b) if b < 1 << 62 else b) for a, b in self.torn]
        offsets = collections.Counter()
        for a, b in zip(ref, lp):
            kind = command_kind(a[2], a[1], a[3])
            if a[1:4] != b[1:4]:
                self.error(a[0], f"register bus out of step at cycle {a[0]}: {kind} of 0x{a[1]:03x} in release 1.1, "
                                 f"{command_kind(b[2], b[1], b[3])} of 0x{b[1]:03x} in cqm_lp")
                break
            if a[4] != b[4] and not (kind == "read" and REG_STAGE <= a[1] < REG_STAGE + 8
                                     and any(low <= a[0] <= high for low, high in torn)):
                self.error(a[0], f"{kind} of 0x{a[1]:03x} done at cycle {a[0]}: read 0x{a[4]} in release 1.1, "
                                 f"0x{b[4]} in cqm_lp")
            expected = self.readback_offset if kind == "read-back" else 0
            offsets[(kind, b[0] - a[0])] += 1
            if b[0] - a[0] != expected:
                self.error(a[0], f"{kind} of 0x{a[1]:03x} (data 0x{a[3]:08x}) done at cycle {b[0]} in cqm_lp, "
                                 f"{a[0]} in release 1.1, expected {expected} cycles apart")
        self.figures["done_offsets"] = dict(offsets)
        # commits whose slot came right after a pass: release 1.1 offers that pass's first result one cycle after done
        offered = {cycle for cycle, _, _, _ in self.ref.results}
        self.figures["commits_after_pass"] = sum(1 for a in ref if command_kind(a[2], a[1], a[3]) == "commit"
                                                 and a[0] + 1 in offered)

    def config_near_resets(self):
        """REG_CONFIG writes whose request or completion lies within 64 cycles of a core reset. The
        register checks above judge each of them like any other access."""
        edges = [cycle for span in self.ref.core_resets() for cycle in span]
        near = []
        for access in self.ref.accesses():
            if not (access["we"] and access["addr"] == REG_CONFIG):
                continue
            rise = edge_to_cycle(access["rise"])
            finish = edge_to_cycle(access["ack"]) if access["ack"] is not None else rise + 64
            if any(rise - 64 <= edge <= finish + 64 for edge in edges):
                near.append(access)
        self.figures["config_near_reset"] = len(near)
        self.figures["config_near_reset_unacknowledged"] = sum(1 for a in near if a["ack"] is None)

    def policer_races(self):
        """Frames whose policing differs because the policer refilled their flow between their
        arrivals in the two revisions. The refill counter runs free from core reset, so a frame
        that arrives K cycles later can see one refill more, or one fewer, than in release 1.1."""
        k = self.k
        fates = [dict(), dict()]
        for n, log in enumerate((self.ref, self.lp)):
            for _, value in log.outputs.get("l", []):
                word = normal(value)
                if word >> 34 & 1:
                    fates[n][word & 0xFFFFFFFF] = word >> 32 & 3
        for handle, (cycle, flow) in sorted(self.flows.items(), key=lambda item: item[1][0]):
            number = int(handle, 16)
            if (fates[0].get(number) == 0) == (fates[1].get(number) == 0):
                continue
            active = next((race for race in self.races if race[0] == flow and race[1] <= cycle < race[2]), None)
            if active:
                # the bucket of a flow whose policing differed once can differ from then on
                active[2] = max(active[2], self.lane_settles(flow, cycle))
                active[3] += 1
                continue
            refilled = [x for x in range(cycle + 1, cycle + k + 1) if self.ref.refill_flow(x) == flow]
            if not refilled:
                self.error(cycle, f"frame {handle} of flow {flow} is released by the policer in "
                                  f"{'release 1.1' if fates[0].get(number) == 0 else 'cqm_lp'} only, and no refill "
                                  f"of its flow lies between its arrivals")
                continue
            self.races.append([flow, cycle, self.lane_settles(flow, cycle), 1, handle, refilled[0]])
        for flow, start, end, frames, handle, refilled in self.races:
            self.listed.append((start, end, f"flow {flow}: frame {handle} meets the refill of its flow at cycle "
                                            f"{refilled} in cqm_lp only, so its policing differs ({frames} frames "
                                            f"of the flow in all), and the flow's pops, releases and backlog may "
                                            f"differ until its queue is empty in both"))

    def lane_settles(self, flow, cycle):
        """First cycle after cycle at which flow's backlog is zero in both revisions, K apart."""
        ref = [(c, normal(v) >> 20 * flow & 0xFFFFF) for c, v in self.ref.outputs.get("b", [])]
        lp = [(c - self.k, normal(v) >> 20 * flow & 0xFFFFF) for c, v in self.lp.outputs.get("b", [])]
        points = sorted({c for c, _ in ref + lp if c > cycle + self.k})
        for p in points:
            a = next((v for c, v in reversed(ref) if c <= p), 0)
            b = next((v for c, v in reversed(lp) if c <= p), 0)
            if a == 0 and b == 0:
                return p + 8
        return self.ref.end

    def race_flow(self, cycle):
        return {race[0] for race in self.races if race[1] <= cycle < race[2]}

    def zones(self):
        """Per reach: the span whose outputs are compared at 2K, and the span in which they may
        also follow at K while the lateness changes."""
        zones = []
        for reach in self.reaches:
            a, b = reach["stall"]
            if reach["first"] is None:
                zones.append((a, b + self.STALL_REACH, None))
                continue
            last = reach["last"] + self.SETTLE if reach["closed"] is not None else self.ref.end
            zones.append((a, last, (reach["first"] + self.SETTLE, reach["last"])))
        return zones

    def outputs(self):
        """Every output, every run. Outside a stall's reach the outputs of cqm_lp follow release 1.1
        exactly K cycles later (hdr_tready and scan_out in the same cycle). Within a reach, where the
        results came 2K late, they follow at 2K, and either K or 2K where the lateness changes. What
        differs in a reach or in a flow whose policing a refill changed is listed as a span."""
        k = self.k
        spans = self.ref.core_resets()
        # before the first reset the outputs are those of unreset flops
        excluded = [(-1, spans[0][1] + k + 8)] if spans else []
        excluded += [(a - k - 1, b + k + 8) for a, b in spans]
        names = {"u": "hdr_tready", "s": "scan_out", "k": "cls_ready", "p": "pop_req_ready", "r": "pop response",
                 "l": "release offer", "b": "bklg_bytes"}
        zones = self.zones()
        end = min(self.ref.end, self.lp.end - 2 * k)
        differing = {}
        for group, name in names.items():
            base = 0 if group in "us" else k

            def allowed(cycle):
                for low, high, strict in zones:
                    if low <= cycle < high:
                        if base == 0:
                            return (0, k), (low, high)
                        if strict and strict[0] <= cycle < strict[1]:
                            return (2 * k,), (low, high)
                        return (k, 2 * k), (low, high)
                return (base,), None

            ref = self.ref.outputs.get(group, [])
            lp = self.lp.outputs.get(group, [])
            boundaries = [edge for zone in zones for edge in (zone[0], zone[1]) + (zone[2] or ())]
            runs = difference_runs(ref, lp, allowed, end, excluded if base else excluded[:1], boundaries)
            count = 0
            listed = {}
            for first, stop, zone, ref_value, lp_value in runs:
                reason = None
                if zone is not None:
                    reason = f"the reach of the stall at cycle {zone[0]}"
                elif group in "rlb" and self.race_only(group, first, stop, ref_value, lp_value):
                    reason = "policing changed by a refill"
                if reason:
                    span = listed.setdefault(reason, [first, stop, 0, 0])
                    span[1] = stop
                    span[2] += stop - first
                    span[3] += 1
                    continue
                count += stop - first
                self.error(first, f"{name} differs in cycles {first} to {stop - 1} (release 1.1 {ref_value}, "
                                  f"cqm_lp {lp_value} {base} cycles later)")
            for reason, (first, stop, cycles, pieces) in listed.items():
                self.listed.append((first, stop, f"{name} differs in {cycles} cycles ({pieces} pieces) within {reason}"))
            if count:
                differing[name] = count
        self.figures["outputs_differ"] = differing

    def late_replay_from(self):
        """Release-1.1 cycle from which a second replay moves cqm_lp's pops and release ready by 2K:
        the first result that came 2K late, or None when no reach has one."""
        firsts = [reach["first"] for reach in self.reaches if reach["first"] is not None]
        return min(firsts) if firsts else None

    def reach_outputs(self, second):
        """Outputs within each reach, judged on a replay whose pops and release ready come 2K late
        from the first 2K-late result on. Its results must be those of the first replay, and its pop
        port, release channel, backlog and cls_ready follow release 1.1 exactly 2K later there. The
        spans that the first replay listed within a reach are then judged, not listed."""
        k = self.k
        if second.results != self.lp.results:
            self.error(self.late_replay_from(), "the replay with the pops moved by 2K from the reach on gives other "
                                                "classification results than the first replay")
        zones = [zone[2] for zone in self.zones() if zone[2] is not None]
        spans = self.ref.core_resets()
        excluded = [(a - 2 * k - 1, b + 2 * k + 8) for a, b in spans]
        end = min(self.ref.end, second.end - 2 * k)
        outside = []
        start = 0
        for low, high in zones:
            outside.append((start, low))
            start = high
        outside.append((start, 1 << 62))
        names = {"k": "cls_ready", "p": "pop_req_ready", "r": "pop response", "l": "release offer", "b": "bklg_bytes"}
        judged = 0
        for group, name in names.items():
            runs = difference_runs(self.ref.outputs.get(group, []), second.outputs.get(group, []),
                                   lambda cycle: ((2 * k,), None), end, excluded + outside,
                                   [edge for zone in zones for edge in zone])
            for first, stop, _, ref_value, lp_value in runs:
                self.error(first, f"{name} differs in cycles {first} to {stop - 1} within a stall's reach (release 1.1 "
                                  f"{ref_value}, cqm_lp {lp_value} {2 * k} cycles later, pops moved by {2 * k})")
        for low, high in zones:
            judged += max(0, min(high, end) - low)
        self.listed = [item for item in self.listed if "within the reach of the stall" not in item[2]]
        self.figures["reach_cycles_judged"] = judged
        return judged

    def race_only(self, group, first, stop, ref_value, lp_value):
        flows = set()
        for c in (first, stop - 1):
            flows |= self.race_flow(c)
        if not flows:
            return False
        a, b = normal(ref_value), normal(lp_value)
        if group == "b":
            return all(a >> 20 * f & 0xFFFFF == b >> 20 * f & 0xFFFFF for f in range(16) if f not in flows)
        if group == "r":
            return all(not value >> 48 & 1 or value >> 43 & 15 in flows for value in (a, b))
        handles = [v & 0xFFFFFFFF for v in (a, b) if v >> 34 & 1]
        return all(self.flows.get(f"{h:08x}", (0, None))[1] in flows for h in handles)

    def transfers(self):
        """Order of what leaves the block, independent of its timing: the handles that each flow's
        pops return and the releases with their causes must be the same in both revisions."""
        races = {race[0] for race in self.races}
        # A pop response or release in the K cycles before a core reset comes after the reset's
        # assertion in cqm_lp, and is lost there, as a result is.
        asserts = [a for a, _ in self.ref.core_resets()]
        k = self.k
        lost = 0
        for group, name in (("r", "pop responses"), ("l", "releases")):
            sequences = []
            for log, shift in ((self.ref, 0), (self.lp, k)):
                found = collections.defaultdict(list)
                for cycle, value in log.outputs.get(group, []):
                    if any(a - k <= cycle - shift < a for a in asserts):
                        if shift == 0 and normal(value) >> (48 if group == "r" else 34) & 1:
                            lost += 1
                        continue
                    word = normal(value)
                    if group == "r" and word >> 48 & 1 and not word >> 47 & 1:
                        found[word >> 43 & 15].append(word & ((1 << 43) - 1))
                    elif group == "l" and word >> 34 & 1:
                        flow = self.flows.get(f"{word & 0xFFFFFFFF:08x}", (0, None))[1]
                        found[flow].append(word & ((1 << 34) - 1))
                sequences.append(found)
            for flow in sorted(set(sequences[0]) | set(sequences[1]), key=str):
                if flow in races:
                    continue
                if sequences[0][flow] != sequences[1][flow]:
                    self.error(0, f"{name} of flow {flow}: {len(sequences[0][flow])} in release 1.1 and "
                                  f"{len(sequences[1][flow])} in cqm_lp, not in the same order")
        self.figures["lost_transfers"] = lost

    def stalls(self):
        """Runs of cls_ready low outside resets, longest first in the figures."""
        spans = self.ref.core_resets()
        runs = []
        low_from = None
        for cycle, value in self.ref.outputs.get("k", []):
            if normal(value) == 0:
                low_from = cycle
            elif low_from is not None:
                runs.append((low_from, cycle))
                low_from = None
        runs = [(a, b) for a, b in runs if not any(low - 16 <= a <= high + 16 for low, high in spans)]
        self.long_stalls = [(a, b) for a, b in runs if b - a >= self.STALL_CYCLES]
        self.figures["longest_stall"] = max((b - a for a, b in runs), default=0)


def difference_runs(ref, lp, allowed, end, excluded, boundaries):
    """Spans of cycles in [0, end) where the reference's value matches the candidate's at none of
    the offsets that allowed(cycle) gives: (first, stop, zone, reference value, candidate value).
    allowed() must be constant between boundaries."""
    points = {0}
    points.update(c for c, _ in ref)
    for shift in (0, 3, 6):
        points.update(c - shift for c, _ in lp)
    for low, high in excluded:
        points.update((low, high))
    points.update(boundaries)
    points = sorted(p for p in points if 0 <= p < end)
    lp_cycles = [c for c, _ in lp]
    ref_cycles = [c for c, _ in ref]

    def lp_at(cycle):
        position = bisect.bisect_right(lp_cycles, cycle) - 1
        return lp[position][1] if position >= 0 else None

    runs = []
    for n, p in enumerate(points):
        stop = points[n + 1] if n + 1 < len(points) else end
        if any(low <= p < high for low, high in excluded):
            continue
        position = bisect.bisect_right(ref_cycles, p) - 1
        ref_value = ref[position][1] if position >= 0 else None
        shifts, zone = allowed(p)
        if any(normal(ref_value) == normal(lp_at(p + s)) for s in shifts):
            continue
        if runs and runs[-1][1] == p and runs[-1][2] == zone:
            runs[-1][1] = stop
        else:
            runs.append([p, stop, zone, ref_value, lp_at(p + shifts[0])])
    return runs


def fidelity_lines(path):
    """A log without the read window and the end time, which a replay may set differently."""
    lines = []
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if fields[0] == "W":
            continue
        lines.append(" ".join(fields[:5] if fields[0] == "M" else fields[:3] if fields[0] == "END" else fields))
    return lines


def normal(value):
    return 0 if value is None else int(value, 16)


# builds and runs

class Runner:
    """Simulator builds and runs of one comparison, whose failure messages begin with label."""

    def __init__(self, args, label="LP COMPARE", memories=("64x64", "512x64")):
        if args.threads > 4:
            raise SystemExit(f"{label} FAIL: at most 4 threads")
        self.label = label
        self.root = pathlib.Path(args.root).resolve()
        self.work = pathlib.Path(args.work).resolve()
        self.threads = args.threads
        for folder in ("traces", "logs", "schedules"):
            (self.work / folder).mkdir(parents=True, exist_ok=True)
        models = pathlib.Path(args.pdk_root) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
        self.models = [str(models / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
        self.models += [str(models / f"RM_IHPSG13_1P_{size}_c2_bm_bist.v") for size in memories]
        self.models.append(str(self.root / "tb/sg13g2_slgcp_1.v"))
        for path in self.models:
            if not os.path.exists(path):
                raise SystemExit(f"{label} FAIL: {path} missing")

    def rtl(self, folder):
        folder = pathlib.Path(folder).resolve()
        files = sorted(folder.glob("*.sv"))
        package = folder / "cqm_pkg.sv"
        if package not in files:
            raise SystemExit(f"{self.label} FAIL: no RTL in {folder}")
        return [str(package)] + [str(f) for f in files if f != package]

    def build(self, name, top, sources, includes=(), defines=()):
        """One simulator, rebuilt only when a source or the command changed."""
        folder = self.work / "sim" / name
        command = ["verilator", "--binary", "--timing", "-j", str(self.threads), "--timescale", "1ns/1ps",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY", "+define+FUNCTIONAL"]
        command += [f"+define+{define}" for define in defines]
        command += ["--top-module", top, "--Mdir", str(folder), "-o", "sim"]
        command += [f"-I{include}" for include in includes]
        command += self.models + sources
        digest = hashlib.sha256(" ".join(command).encode())
        headers = [str(path) for include in includes for path in sorted(pathlib.Path(include).glob("*.svh"))]
        for path in self.models + sources + headers:
            digest.update(pathlib.Path(path).read_bytes())
        stamp = folder / "sources.sha256"
        if (folder / "sim").exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
            return folder / "sim"
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        start = time.time()
        with open(folder.with_suffix(".log"), "w") as log:
            done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=self.root)
        if done.returncode != 0:
            raise SystemExit(f"{self.label} FAIL: build of {name} failed, see {folder.with_suffix('.log')}")
        stamp.write_text(digest.hexdigest())
        print(f"built {name} in {time.time() - start:.0f} s")
        return folder / "sim"

    def simulate(self, sim, arguments, log, timeout):
        with open(log, "w") as out:
            try:
                done = subprocess.run([str(sim)] + arguments, stdout=out, stderr=subprocess.STDOUT,
                                      cwd=self.work, timeout=timeout)
            except subprocess.TimeoutExpired:
                return f"timed out after {timeout} s"
        if done.returncode != 0:
            return f"exit code {done.returncode}"
        text = pathlib.Path(log).read_text()
        if f"{self.label}:" in text:
            return next(line for line in text.splitlines() if f"{self.label}:" in line)
        return None

    def record_bench(self, sim, run, arguments):
        """One of the bench's runs on release 1.1 with the probe's arguments: the problem or None, and
        the bench's log."""
        log = self.work / "logs" / f"{run}.bench"
        problem = self.simulate(sim, [f"+test={run}", f"+cases={self.root / 'tests/cases'}"] + arguments, log, 600)
        text = log.read_text()
        verdicts = [line for line in text.splitlines() if not line.startswith("- ")]
        if problem is None and (not verdicts or verdicts[-1] != "BENCH PASS"):
            problem = "the bench did not pass on release 1.1"
        return problem, text


def comparison_arguments(parser):
    """Options that every comparison takes."""
    parser.add_argument("--root", default=".")
    parser.add_argument("--work", required=True)
    parser.add_argument("--pdk-root", required=True)
    parser.add_argument("--form", choices=["short", "full"], default="short")
    parser.add_argument("--seeds", type=int, default=None)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--expect-fail", action="store_true",
                        help="a broken copy: pass only when the comparison finds a difference")


def report_verdict(label, failures, mismatches, expect_fail, elapsed, passed, copy="the broken copy"):
    """The problems and the verdict line; the exit code."""
    for failure in failures:
        print(f"problem: {failure}")
    if expect_fail:
        if failures:
            print(f"{label} FAULT FAIL: the run itself failed ({len(failures)} problems), no verdict on {copy}")
            return 1
        if mismatches:
            print(f"{label} FAULT PASS: the broken copy differs from release 1.1 in {mismatches} runs ({elapsed:.0f} s)")
            return 0
        print(f"{label} FAULT FAIL: the broken copy matched release 1.1 in every run ({elapsed:.0f} s)")
        return 1
    if failures or mismatches:
        print(f"{label} FAIL: {mismatches} runs differ, {len(failures)} problems ({elapsed:.0f} s)")
        return 1
    print(f"{label} PASS: {passed} ({elapsed:.0f} s)")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    comparison_arguments(parser)
    parser.add_argument("--lp-rtl", required=True, help="RTL folder of the cqm_lp copy")
    parser.add_argument("--offset", type=int, default=3, help="cycles by which cqm_lp classifies later")
    parser.add_argument("--readback-offset", type=int, default=None,
                        help="cycles by which a read-back finishes later (default offset - 1)")
    args = parser.parse_args()
    k = args.offset
    readback_offset = args.readback_offset if args.readback_offset is not None else max(k - 1, 0)
    runner = Runner(args)
    work = runner.work
    started = time.time()

    probe = str(runner.root / "scripts/lp_compare_probe.sv")
    harness = str(runner.root / "scripts/lp_compare_tb.sv")
    reference_rtl = runner.rtl(runner.root / "rtl")
    # the bench as the base revision's design file builds it
    base_design = json.loads((runner.root / "designs/cqm.json").read_text())
    scripts = str(runner.root / "scripts")
    record_sim = runner.build("record", "cqm_tb", reference_rtl + [probe, str(runner.root / "tb/cqm_tb.sv")],
                              includes=[str(runner.root / "tb"), scripts], defines=base_design["bench"]["defines"])
    reference_sim = runner.build("reference", "lp_compare_tb", reference_rtl + [probe, harness], includes=[scripts])
    candidate_sim = runner.build("candidate", "lp_compare_tb", runner.rtl(args.lp_rtl) + [probe, harness],
                                 includes=[scripts])

    if args.form == "short":
        seeds = args.seeds if args.seeds is not None else 2
        segments, frames = 3, 800
    else:
        seeds = args.seeds if args.seeds is not None else 32
        segments, frames = 4, 2500
    failures = []
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=args.threads)

    # recordings: the bench's runs on release 1.1, and the random runs driven on release 1.1
    def record_bench(run):
        problem, text = runner.record_bench(record_sim, run, [f"+compare_trace={work / 'traces' / run}",
                                                              f"+compare_log={work / 'logs' / (run + '.rec')}"])
        window = None
        found = re.findall(r"FIGURE stream_(start|end)_ns ([0-9.]+)", text)
        if found:
            values = dict(found)
            window = (int(round(float(values["start"]) * 1000)), int(round(float(values["end"]) * 1000)))
        return run, problem, window

    def record_random(seed):
        name = f"random{seed}"
        schedule = random_schedule(seed, segments, frames)
        schedule.write(work / "schedules" / f"{name}.txt")
        problem = runner.simulate(reference_sim, [f"+schedule={work / 'schedules' / (name + '.txt')}",
                                                  f"+compare_trace={work / 'traces' / name}",
                                                  f"+compare_log={work / 'logs' / (name + '.rec')}"],
                                  work / "logs" / f"{name}.drive", 1800)
        return name, problem, schedule

    names = []
    windows = {}
    schedules = {}
    jobs = [pool.submit(record_bench, run) for run in BENCH_RUNS]
    jobs += [pool.submit(record_random, n) for n in range(seeds)]
    for job in jobs:
        name, problem, extra = job.result()
        if problem:
            failures.append(f"{name}: recording {problem}")
            continue
        names.append(name)
        if name.startswith("random"):
            schedules[name] = extra
        elif extra:
            windows[name] = extra
    print(f"recorded {len(names)} runs in {time.time() - started:.0f} s")

    # replays: release 1.1 as recorded, cqm_lp with its pop port and release ready K cycles later
    def replay(name, sim, delay, label, extra=0, extra_from=None):
        arguments = [f"+replay={work / 'traces' / name}", f"+compare_log={work / 'logs' / (name + '.' + label)}",
                     f"+delay_ps={delay * CORE_PS}"]
        if extra_from is not None:
            arguments += [f"+extra_ps={extra * CORE_PS}", f"+extra_from_ps={CORE_FIRST_EDGE_PS + extra_from * CORE_PS}"]
        if name in windows:
            arguments += [f"+count_from_ps={windows[name][0]}", f"+count_to_ps={windows[name][1]}"]
        return name, label, runner.simulate(sim, arguments, work / "logs" / f"{name}.{label}.out", 1800)

    jobs = []
    for name in names:
        jobs.append(pool.submit(replay, name, reference_sim, 0, "ref"))
        jobs.append(pool.submit(replay, name, candidate_sim, k, "lp"))
    replayed = collections.defaultdict(dict)
    for job in jobs:
        name, label, problem = job.result()
        replayed[name][label] = problem
    pool.shutdown()

    # comparisons
    print()
    print(f"{'run':<12} {'cycles':>8} {'results':>7} {'lost':>4}  {'offset':<7} {'unmatched':>9} {'races':>5}  "
          f"{'accesses':>8}  {'late':>5}  {'commits':>7}  {'stall':>5}  verdict")
    totals = collections.Counter()
    mismatches = 0
    readback_shifts = collections.Counter()
    readback_edges = collections.Counter()
    lateness = collections.Counter()
    reach_lateness = collections.Counter()
    comparisons = {}
    for name in names:
        problems = [f"{label} {p}" for label, p in replayed[name].items() if p]
        if problems:
            failures.append(f"{name}: replay " + ", ".join(problems))
            print(f"{name:<12} replay failed: {', '.join(problems)}")
            continue
        try:
            reference = Log(work / "logs" / f"{name}.ref")
            candidate = Log(work / "logs" / f"{name}.lp")
            faithful = fidelity_lines(work / "logs" / f"{name}.rec") == fidelity_lines(work / "logs" / f"{name}.ref")
        except (OSError, ValueError) as problem:
            failures.append(f"{name}: {problem}")
            print(f"{name:<12} log missing: {problem}")
            continue
        if not faithful:
            failures.append(f"{name}: the replay of release 1.1 does not reproduce its recording")
        comparison = Comparison(name, reference, candidate, k, readback_offset, name.startswith("random"))
        good = comparison.run()
        late_from = comparison.late_replay_from()
        if late_from is not None:
            _, _, problem = replay(name, candidate_sim, k, "lp2", k, late_from)
            try:
                second = Log(work / "logs" / f"{name}.lp2") if problem is None else None
            except (OSError, ValueError) as error:
                problem = str(error)
            if problem:
                failures.append(f"{name}: replay with the pops moved by {2 * k}: {problem}")
            else:
                judged = comparison.reach_outputs(second)
                comparison.errors.sort(key=lambda e: e[0])
                good = not comparison.errors
                comparison.notes.append(f"outputs within the stall's reach judged at {2 * k} cycles on a replay with "
                                        f"the pops and release ready moved by {2 * k} from cycle {late_from}: "
                                        f"{judged} cycles")
        comparisons[name] = comparison
        f = comparison.figures
        offsets = ",".join(str(o) for o in sorted(set(f["offsets"]) | set(f["reach_offsets"]))) or "-"
        verdict = "MISMATCH" if not good else "equal"
        late = f"{f['late_acks'][0]}/{f['late_acks'][1]}"
        print(f"{name:<12} {reference.end:>8} {f['results']:>7} {f['lost']:>4}  {offsets:<7} {f['unmatched']:>9} "
              f"{f['races']:>5}  {f['accesses']:>8}  {late:>5}  {f['commits_after_pass']:>7}  {f['longest_stall']:>5}  "
              f"{verdict}")
        for _, message in comparison.errors[:8]:
            print(f"    {message}")
        if len(comparison.errors) > 8:
            print(f"    ... {len(comparison.errors) - 8} more")
        for message in comparison.notes:
            print(f"    note: {message}")
        for reach in comparison.reaches:
            a, b = reach["stall"]
            if reach["first"] is None:
                text = "every result behind it came exactly K cycles late"
            else:
                closed = f"up to cycle {reach['closed']}" if reach["closed"] is not None else "to the end of the run"
                text = f"results {2 * k} cycles late from release-1.1 cycle {reach['first']} to {reach['last']}, {closed}"
            print(f"    stall: cls_ready low for {b - a} cycles from cycle {a}: {text}")
        for first, stop, reason in comparison.listed:
            print(f"    listed: {first} to {stop - 1}: {reason}")
        if f["config_near_reset"]:
            print(f"    REG_CONFIG writes within 64 cycles of a core reset: {f['config_near_reset']} judged "
                  f"({f['config_near_reset_unacknowledged']} cut by the reset, unacknowledged in both)")
        if not good:
            mismatches += 1
        totals["cycles"] += reference.end
        totals["results"] += f["results"]
        totals["lost"] += f["lost"]
        totals["lost transfers"] += f["lost_transfers"]
        totals["unmatched"] += f["unmatched"]
        totals["races"] += f["races"]
        totals["config differences"] += f.get("config_differences", 0)
        totals["accesses"] += f["accesses"]
        for (kind, shift), count in f["done_offsets"].items():
            if kind == "read-back":
                readback_shifts[shift] += count
        for (kind, shift), count in f["ack_shifts"].items():
            if kind == "read-back":
                readback_edges[shift] += count
        for late, count in f["offsets"].items():
            lateness[late] += count
        for late, count in f["reach_offsets"].items():
            reach_lateness[late] += count
        totals["stalls"] += len(comparison.reaches)
        totals["listed"] += len(comparison.listed)
        totals["config near reset"] += f["config_near_reset"]
        if name.startswith("random"):
            totals["random cycles"] += reference.end
            totals["random frames"] += schedules[name].frames
            totals["random core resets"] += schedules[name].core_resets
            totals["random control resets"] += schedules[name].ctl_resets
            totals["random commits after a pass"] += f["commits_after_pass"]
            totals["random races"] += f["races"]
            for kind, count in schedules[name].commands.items():
                totals[f"random {kind}"] += count
            if good:
                for end in (".up", ".down"):
                    (work / "traces" / (name + end)).unlink(missing_ok=True)

    print()
    print(f"compared {totals['cycles']} core cycles in {len(comparisons)} runs: {totals['results']} classification "
          f"results ({totals['unmatched']} to the primary flow), {totals['lost']} lost to a core reset within {k} cycles "
          f"of it, {totals['accesses']} register accesses")
    print(f"pop responses and releases in the {k} cycles before a core reset, which cqm_lp loses to it: "
          f"{totals['lost transfers']}")
    print(f"random traffic: {totals['random cycles']} cycles, {totals['random frames']} frames, "
          f"{totals['random core resets']} core and {totals['random control resets']} control resets; under traffic "
          f"{totals['random commit']} commits ({totals['random commit row 0 or 63']} to rows 0 and 63, "
          f"{totals['random commits after a pass']} right after a pass), {totals['random invalidate']} invalidates "
          f"({totals['random invalidate row 0 or 63']}), {totals['random read-back']} read-backs "
          f"({totals['random read-back row 0 or 63']}), {totals['random config']} REG_CONFIG writes "
          f"({totals['random config upper']} with bits 31:4 set)")
    print(f"passes with a frame on the primary flow, whose primary flow changed within {k} cycles after the result: "
          f"{totals['races']}, {totals['random races']} of them in random traffic")
    print("lateness of cqm_lp results, cycles: " + ", ".join(f"{late} x{count}" for late, count in sorted(lateness.items()))
          + f" outside a stall's reach; " + (", ".join(f"{late} x{count}" for late, count in sorted(reach_lateness.items()))
                                             or "none") + f" within the reach of {totals['stalls']} stalls")
    odd = sorted(set(lateness) - {k}) + sorted(set(reach_lateness) - {k, 2 * k})
    if odd:
        print(f"lateness other than {k}, or {2 * k} after a stall: {odd}")
    print(f"spans listed and not judged cycle by cycle: {totals['listed']}; REG_CONFIG writes within 64 cycles of "
          f"a core reset: {totals['config near reset']}, all judged")
    if totals["config differences"]:
        print(f"{totals['config differences']} results went to another flow in cqm_lp next to a REG_CONFIG write")
    if seeds and names and not totals["random races"]:
        failures.append(f"random traffic: no primary flow change met a pass with an unmatched frame in the {k} cycles "
                        f"after its result")
    if readback_shifts:
        print("read-backs done in cqm_lp " + ", ".join(f"{s} cycles later x{n}" for s, n in sorted(readback_shifts.items()))
              + "; acknowledged " + ", ".join(f"{s} control edges later x{n}" for s, n in sorted(readback_edges.items())))

    # macro reads on the workload
    if "workload" in comparisons:
        reads_report(comparisons["workload"])

    return report_verdict(runner.label, failures, mismatches, args.expect_fail, time.time() - started,
                   f"{len(comparisons)} runs, every result in order, {k} cycles later or {2 * k} within a stall's reach")


def reads_report(comparison):
    ref = comparison.ref.macros
    lp = comparison.lp.macros
    print()
    print("macro reads of cqm_lp on the workload, per bank row of a pass (release 1.1 reads every macro on every row)")
    print(f"{'bank':<6} {'rows':>6} {'macro 0':>8} {'macro 1':>8} {'macro 2':>8} {'macro 3':>8}")
    total_rows = 0
    total = collections.Counter()
    for bank in range(3):
        rows = ref[(bank, 2)][0]
        total_rows += rows
        rates = []
        for macro in range(4):
            total[macro] += lp[(bank, macro)][0]
            rates.append(lp[(bank, macro)][0] / rows if rows else 0.0)
        print(f"{bank:<6} {rows:>6} " + " ".join(f"{r:>8.3f}" for r in rates))
    if total_rows:
        rates = [total[m] / total_rows for m in range(4)]
        print(f"{'all':<6} {total_rows:>6} " + " ".join(f"{r:>8.3f}" for r in rates))
        print(f"FIGURE lp_macro0_read_fraction {rates[0]:.3f}")
        print(f"FIGURE lp_macro1_read_fraction {rates[1]:.3f}")
        print(f"FIGURE lp_macro23_reads_per_row {(rates[2] + rates[3]) / 2:.3f}")
        print(f"FIGURE lp_macros_read_per_pass_cycle {3 * sum(rates):.2f}")
    window = comparison.ref.window
    if window and window[0] >= 0:
        rows = sum(ref[(b, 2)][2] for b in range(3))
        if rows:
            parts = [sum(lp[(b, m)][2] for b in range(3)) / rows for m in range(4)]
            print(f"in the bench's measured window ({window[0] / 1000:.1f} to {window[1] / 1000:.1f} ns, {rows // 3} rows "
                  f"a bank): macro 0 {parts[0]:.3f}, macro 1 {parts[1]:.3f}, macros 2 and 3 {parts[2]:.3f} and "
                  f"{parts[3]:.3f} of bank rows, {3 * sum(parts):.2f} macros a pass cycle")


if __name__ == "__main__":
    sys.exit(main())
