"""Transaction-level reference model of CQM, base revision."""

from dataclasses import dataclass

RULES = 192
FLOWS = 16
DESCRIPTORS = 1024
BACKLOG_MAX = (1 << 20) - 1
BACKLOG_MASK = (1 << 21) - 1
QLIMIT_RESET = 1024

CQM_ID = 0x43514D11

# register map, word addresses
REG_ID = 0x000
REG_CONFIG = 0x001
REG_RULE_CMD = 0x002
REG_STAGE = 0x008
REG_RULE_VALID = 0x010
REG_ACCEPTED = 0x020
REG_DISCARDED = 0x030
REG_POLICE_EN = 0x100
REG_RATE = 0x110
REG_BURST = 0x120
REG_TOKENS = 0x130
REG_PEAK_RATE = 0x140
REG_PEAK_TOKENS = 0x150
REG_FREE_COUNT = 0x200
REG_QLIMIT = 0x210
REG_QCOUNT = 0x220
REG_BACKLOG = 0x230

# rule commands
OP_NONE = 0
OP_COMMIT = 1
OP_INVALIDATE = 2
OP_READ = 3

# release causes
CAUSE_NONCONFORMING = 0
CAUSE_NO_DESCRIPTOR = 1
CAUSE_QUEUE_LIMIT = 2

# etype and VLAN modes
ETYPE_ANY = 0
ETYPE_ETHERTYPE = 1
ETYPE_DSAP = 2
ETYPE_NONE = 3
VLAN_ANY = 0
VLAN_UNTAGGED = 1
VLAN_TAGGED = 2
VLAN_VID = 3


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


# match key

@dataclass
class Key:
    vlan_valid: int = 0
    vid: int = 0
    pcp: int = 0
    is_llc: int = 0
    etype: int = 0
    ip_valid: int = 0
    tos: int = 0
    proto: int = 0
    sa: int = 0
    da: int = 0
    l4_valid: int = 0
    sport: int = 0
    dport: int = 0


def parse_header(data):
    """Extract the match key from the received header bytes (at most 64)."""
    data = bytes(data[:64])
    count = len(data)
    key = Key()

    def have(offset, length=1):
        return offset + length <= count

    def word(offset):
        return (data[offset] << 8) | data[offset + 1]

    # 802.1Q tag: PCP and VID count only when both tag bytes arrived
    l3 = 14
    type_offset = 12
    if have(12, 2) and word(12) == 0x8100:
        if have(14, 2):
            key.vlan_valid = 1
            key.pcp = data[14] >> 5
            key.vid = word(14) & 0xFFF
        l3 = 18
        type_offset = 16

    # EtherType or LLC
    if not have(type_offset, 2):
        return key
    type_length = word(type_offset)
    if type_length < 0x0600:
        key.is_llc = 1
        if have(l3):
            key.etype = data[l3]
        return key
    key.etype = type_length

    # IPv4
    if type_length != 0x0800 or not have(l3, 20):
        return key
    version = data[l3] >> 4
    ihl = data[l3] & 0xF
    if version != 4 or ihl < 5:
        return key
    key.ip_valid = 1
    key.tos = data[l3 + 1]
    key.proto = data[l3 + 9]
    key.sa = int.from_bytes(data[l3 + 12:l3 + 16], "big")
    key.da = int.from_bytes(data[l3 + 16:l3 + 20], "big")

    # TCP and UDP ports, first fragments only
    fragment_offset = word(l3 + 6) & 0x1FFF
    l4 = l3 + 4 * ihl
    if key.proto in (6, 17) and fragment_offset == 0 and have(l4, 4):
        key.l4_valid = 1
        key.sport = word(l4)
        key.dport = word(l4 + 2)
    return key


# rules

RULE_LAYOUT = (
    ("sa_addr", 0, 32),
    ("da_addr", 32, 32),
    ("sport_lo", 64, 16),
    ("sport_hi", 80, 16),
    ("dport_lo", 96, 16),
    ("dport_hi", 112, 16),
    ("sa_plen", 128, 6),
    ("da_plen", 134, 6),
    ("proto", 140, 8),
    ("tos_lo", 148, 8),
    ("tos_hi", 156, 8),
    ("tos_mask", 164, 8),
    ("etype", 172, 16),
    ("etype_mode", 188, 2),
    ("proto_en", 190, 1),
    ("tos_en", 191, 1),
    ("vid", 192, 12),
    ("vlan_mode", 204, 2),
    ("pcp_lo", 206, 3),
    ("pcp_hi", 209, 3),
    ("pcp_en", 212, 1),
    ("sport_en", 213, 1),
    ("dport_en", 214, 1),
    ("rule_priority", 215, 8),
    ("flow", 223, 4),
    ("reserved", 227, 29),
)


@dataclass
class Rule:
    sa_addr: int = 0
    da_addr: int = 0
    sport_lo: int = 0
    sport_hi: int = 0
    dport_lo: int = 0
    dport_hi: int = 0
    sa_plen: int = 0
    da_plen: int = 0
    proto: int = 0
    tos_lo: int = 0
    tos_hi: int = 0
    tos_mask: int = 0
    etype: int = 0
    etype_mode: int = 0
    proto_en: int = 0
    tos_en: int = 0
    vid: int = 0
    vlan_mode: int = 0
    pcp_lo: int = 0
    pcp_hi: int = 0
    pcp_en: int = 0
    sport_en: int = 0
    dport_en: int = 0
    rule_priority: int = 0
    flow: int = 0
    reserved: int = 0

    def word(self):
        value = 0
        for name, low, width in RULE_LAYOUT:
            field_value = getattr(self, name)
            assert 0 <= field_value < (1 << width), name
            value |= field_value << low
        return value

    @classmethod
    def from_word(cls, value):
        rule = cls()
        for name, low, width in RULE_LAYOUT:
            setattr(rule, name, bits(value, low + width - 1, low))
        return rule

    def matches(self, key):
        if not prefix_match(self.sa_addr, self.sa_plen, key, key.sa):
            return False
        if not prefix_match(self.da_addr, self.da_plen, key, key.da):
            return False
        if self.sport_en and not (key.l4_valid and self.sport_lo <= key.sport <= self.sport_hi):
            return False
        if self.dport_en and not (key.l4_valid and self.dport_lo <= key.dport <= self.dport_hi):
            return False
        if self.proto_en and not (key.ip_valid and key.proto == self.proto):
            return False
        if self.tos_en:
            masked = key.tos & self.tos_mask
            if not (key.ip_valid and self.tos_lo <= masked <= self.tos_hi):
                return False
        if self.etype_mode == ETYPE_ETHERTYPE:
            if key.is_llc or key.etype != self.etype:
                return False
        elif self.etype_mode == ETYPE_DSAP:
            if not key.is_llc or key.etype != (self.etype & 0xFF):
                return False
        elif self.etype_mode == ETYPE_NONE:
            return False
        if self.vlan_mode == VLAN_UNTAGGED and key.vlan_valid:
            return False
        if self.vlan_mode == VLAN_TAGGED and not key.vlan_valid:
            return False
        if self.vlan_mode == VLAN_VID and not (key.vlan_valid and key.vid == self.vid):
            return False
        if self.pcp_en and not (key.vlan_valid and self.pcp_lo <= key.pcp <= self.pcp_hi):
            return False
        return True


def prefix_match(address, plen, key, frame_address):
    length = min(plen, 32)
    if length == 0:
        return True
    if not key.ip_valid:
        return False
    shift = 32 - length
    return (address >> shift) == (frame_address >> shift)


def classify(words, valid, primary_flow, key):
    """Return (flow, winning rule index or None)."""
    best = None
    for index in range(RULES):
        if not valid[index] or words[index] is None:
            continue
        rule = Rule.from_word(words[index])
        if not rule.matches(key):
            continue
        if best is None or rule.rule_priority > best[0]:
            best = (rule.rule_priority, index, rule.flow)
    if best is None:
        return primary_flow, None
    return best[2], best[1]


# header stream

def frame_beats(data, extra_beats=0):
    """Split received bytes into (data, keep, last) beats as the sender presents them."""
    assert 1 <= len(data) <= 64
    beats = []
    for start in range(0, len(data), 8):
        chunk = data[start:start + 8]
        value = int.from_bytes(bytes(chunk), "little")
        keep = (1 << len(chunk)) - 1
        beats.append([value, keep, 0])
    if extra_beats:
        assert len(data) == 64
        for _ in range(extra_beats):
            beats.append([0, 0xFF, 0])
    beats[-1][2] = 1
    return beats


# block state

@dataclass
class Outcome:
    flow: int
    enqueued: bool
    causes: tuple = ()
    rule: object = None


class Cqm:
    """CQM at transaction level: frames, pops and register accesses in order."""

    def __init__(self, revision_id=CQM_ID):
        self.revision_id = revision_id
        # SRAM contents survive resets, and are unknown until written
        self.rule_words = [None] * RULES
        self.core_reset()

    def core_reset(self):
        self.rule_valid = [0] * RULES
        self.stage = [0] * 8
        self.stage_loaded = [0] * 8
        self.last_command = 0
        self.command_error = 0
        self.primary_flow = 0
        self.police_en = 0
        self.rate = [0] * FLOWS
        self.burst = [0] * FLOWS
        self.tokens = [0] * FLOWS
        self.qlimit = [QLIMIT_RESET] * FLOWS
        self.accepted = [0] * FLOWS
        self.discarded = [0] * FLOWS
        self.queues = [[] for _ in range(FLOWS)]
        self.free_count = DESCRIPTORS

    # registers

    def backlog(self, flow):
        return sum(length for _, length in self.queues[flow]) & BACKLOG_MASK

    def backlog_port(self, flow):
        return min(sum(length for _, length in self.queues[flow]), BACKLOG_MAX)

    def read(self, address):
        """Register read value, or None where the model cannot know it."""
        if address == REG_ID:
            return self.revision_id
        if address == REG_CONFIG:
            return self.primary_flow
        if address == REG_RULE_CMD:
            return (self.command_error << 16) | self.last_command
        if REG_STAGE <= address < REG_STAGE + 8:
            return self.stage[address - REG_STAGE]
        if REG_RULE_VALID <= address < REG_RULE_VALID + 6:
            base = 32 * (address - REG_RULE_VALID)
            return sum(self.rule_valid[base + bit] << bit for bit in range(32))
        if REG_ACCEPTED <= address < REG_ACCEPTED + FLOWS:
            return self.accepted[address - REG_ACCEPTED]
        if REG_DISCARDED <= address < REG_DISCARDED + FLOWS:
            return self.discarded[address - REG_DISCARDED]
        if address == REG_POLICE_EN:
            return self.police_en
        if REG_RATE <= address < REG_RATE + FLOWS:
            return self.rate[address - REG_RATE]
        if REG_BURST <= address < REG_BURST + FLOWS:
            return self.burst[address - REG_BURST]
        if REG_TOKENS <= address < REG_TOKENS + FLOWS:
            flow = address - REG_TOKENS
            if self.rate[flow] and self.tokens[flow] < self.burst[flow] << 8:
                return None
            return self.tokens[flow]
        if REG_PEAK_RATE <= address < REG_PEAK_TOKENS + FLOWS:
            # peak-rate revision only
            return None
        if address == REG_FREE_COUNT:
            return self.free_count
        if REG_QLIMIT <= address < REG_QLIMIT + FLOWS:
            return self.qlimit[address - REG_QLIMIT]
        if REG_QCOUNT <= address < REG_QCOUNT + FLOWS:
            return len(self.queues[address - REG_QCOUNT])
        if REG_BACKLOG <= address < REG_BACKLOG + FLOWS:
            return self.backlog(address - REG_BACKLOG)
        return 0

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == REG_CONFIG:
            self.primary_flow = data & 0xF
        elif address == REG_RULE_CMD:
            self.rule_command(data & 0xFF, (data >> 8) & 0x3)
        elif REG_STAGE <= address < REG_STAGE + 8:
            self.stage[address - REG_STAGE] = data
            self.stage_loaded[address - REG_STAGE] = 1
        elif address == REG_POLICE_EN:
            self.police_en = data & 0xFFFF
        elif REG_RATE <= address < REG_RATE + FLOWS:
            self.rate[address - REG_RATE] = data & 0xFFFF
        elif REG_BURST <= address < REG_BURST + FLOWS:
            flow = address - REG_BURST
            self.burst[flow] = data & 0xFFFF
            self.tokens[flow] = self.burst[flow] << 8
        elif REG_QLIMIT <= address < REG_QLIMIT + FLOWS:
            self.qlimit[address - REG_QLIMIT] = data & 0x7FF

    def rule_command(self, index, op):
        self.last_command = (op << 8) | index
        if op == OP_NONE:
            self.command_error = 0
            return
        if index >= RULES:
            self.command_error = 1
            return
        if op == OP_COMMIT:
            if not all(self.stage_loaded):
                self.command_error = 1
                return
            self.rule_words[index] = self.staged_word()
            self.rule_valid[index] = 1
        elif op == OP_INVALIDATE:
            self.rule_valid[index] = 0
        elif op == OP_READ:
            word = self.rule_words[index]
            self.stage = None if word is None else [bits(word, 32 * w + 31, 32 * w) for w in range(8)]
            self.stage_loaded = [1] * 8
        self.command_error = 0

    def staged_word(self):
        return sum(self.stage[w] << (32 * w) for w in range(8))

    # frames

    def classify(self, data):
        key = parse_header(data)
        return classify(self.rule_words, self.rule_valid, self.primary_flow, key)

    def frame(self, handle, length, data):
        """Classify, police and queue one frame. Returns its Outcome."""
        flow, rule = self.classify(data)
        return self.police_and_queue(flow, handle, length, rule)

    def police_and_queue(self, flow, handle, length, rule=None):
        if self.police_en >> flow & 1:
            if (self.tokens[flow] >> 8) < length:
                self.discarded[flow] = (self.discarded[flow] + 1) & 0xFFFFFFFF
                return Outcome(flow, False, (CAUSE_NONCONFORMING,), rule)
            self.tokens[flow] -= length << 8
        # the queue limit is checked before the free descriptors
        if len(self.queues[flow]) >= self.qlimit[flow]:
            self.discarded[flow] = (self.discarded[flow] + 1) & 0xFFFFFFFF
            return Outcome(flow, False, (CAUSE_QUEUE_LIMIT,), rule)
        if self.free_count == 0:
            self.discarded[flow] = (self.discarded[flow] + 1) & 0xFFFFFFFF
            return Outcome(flow, False, (CAUSE_NO_DESCRIPTOR,), rule)
        self.queues[flow].append((handle, length))
        self.free_count -= 1
        self.accepted[flow] = (self.accepted[flow] + 1) & 0xFFFFFFFF
        return Outcome(flow, True, (), rule)

    def pop(self, flow):
        """Return (empty, handle, length)."""
        if not self.queues[flow]:
            return True, 0, 0
        handle, length = self.queues[flow].pop(0)
        self.free_count += 1
        return False, handle, length
