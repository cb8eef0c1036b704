from dataclasses import dataclass, field

# the cache is built with 11 ways
WAYS = 11
PENDING_ENTRIES = 16
SETS = 256
RULES = 256
CATCH_ALL = 255
NO_BOUNDARY = 0xFFFFFFFF

ADDR_ID = 0x0000
ADDR_STATUS = 0x0004
ADDR_COMMIT = 0x0008
ADDR_OVERRUN = 0x000C
ADDR_FIELD_DATA = 0x0020
ADDR_FIELD_CMD = 0x0024
ADDR_PROTO_CMD = 0x0030
ADDR_RULE_DATA = 0x0040
ADDR_RULE_CMD = 0x0064
ADDR_SENSOR_CODE = 0x0070
ADDR_DROOP_THRESHOLD = 0x0080
ADDR_TEMP_THRESHOLD = 0x0084

OP_STAGING = 0
OP_ROOT = 1
OP_LEVEL1 = 2
OP_LEVEL2 = 3
OP_CLASS_WORD = 4

FIELD_NAMES = ("src_addr", "dst_addr", "src_port", "dst_port")

# Releases 1.2 and 1.3 changed only the layouts, so they behave as 1.1.
RELEASES = ("1.0", "1.1", "1.2", "1.3", "1.4", "1.4.1", "1.5")
ALARM_BAND = 8

STATUS_DROOP_ALARM = 5
STATUS_TEMP_ALARM = 6
STATUS_ALARM_SEEN = 7


def check_release(release):
    if release not in RELEASES:
        raise ValueError(f"unknown release {release}")
    return release


def from_release(release, first):
    return RELEASES.index(check_release(release)) >= RELEASES.index(first)


def identity(release):
    """The ID register, whose revision in the low bits rose in release 1.4."""
    return 0xAC1C0002 if from_release(release, "1.4") else 0xAC1C0001


class UnknownEntry(Exception):
    pass


@dataclass(frozen=True)
class Header:
    src_addr: int
    dst_addr: int
    src_port: int
    dst_port: int
    protocol: int
    handle: int = 0

    def pack(self):
        return (self.src_addr << 88) | (self.dst_addr << 56) | (self.src_port << 40) \
            | (self.dst_port << 24) | (self.protocol << 16) | self.handle

    @classmethod
    def unpack(cls, value):
        return cls(src_addr=(value >> 88) & 0xFFFFFFFF,
                   dst_addr=(value >> 56) & 0xFFFFFFFF,
                   src_port=(value >> 40) & 0xFFFF,
                   dst_port=(value >> 24) & 0xFFFF,
                   protocol=(value >> 16) & 0xFF,
                   handle=value & 0xFFFF)

    def field_keys(self):
        # ports are zero-extended to 32 bits
        return (self.src_addr, self.dst_addr, self.src_port, self.dst_port)


@dataclass(frozen=True)
class Result:
    handle: int
    hit: bool
    rule: int
    action: int
    miss_id: int

    @classmethod
    def of_outcome(cls, handle, outcome):
        if outcome[0] == "hit":
            return cls(handle, True, outcome[1], outcome[2], 0)
        if outcome[1] is None:
            return cls(handle, False, 0, 0, 0)
        return cls(handle, False, 0, 1, outcome[1])

    def pack(self):
        return (self.handle << 21) | (int(self.hit) << 20) | (self.rule << 12) \
            | (self.action << 4) | self.miss_id


def pack_resolution(miss_id, rule, action):
    return (miss_id << 16) | (rule << 8) | action


@dataclass(frozen=True)
class Rule:
    src_lo: int = 0
    src_hi: int = 0xFFFFFFFF
    dst_lo: int = 0
    dst_hi: int = 0xFFFFFFFF
    sport_lo: int = 0
    sport_hi: int = 0xFFFFFFFF
    dport_lo: int = 0
    dport_hi: int = 0xFFFFFFFF
    valid: bool = True
    action: int = 0
    mask: int = 0
    value: int = 0

    def words(self):
        control = (int(self.valid) << 24) | (self.action << 16) | (self.mask << 8) | self.value
        return [self.src_lo, self.src_hi, self.dst_lo, self.dst_hi,
                self.sport_lo, self.sport_hi, self.dport_lo, self.dport_hi, control]

    @classmethod
    def from_words(cls, words):
        control = words[8]
        return cls(*words[:8], valid=bool((control >> 24) & 1), action=(control >> 16) & 0xFF,
                   mask=(control >> 8) & 0xFF, value=control & 0xFF)

    def field_bounds(self):
        return ((self.src_lo, self.src_hi), (self.dst_lo, self.dst_hi),
                (self.sport_lo, self.sport_hi), (self.dport_lo, self.dport_hi))

    def field_matches(self, index, key):
        low, high = self.field_bounds()[index]
        return low <= key <= high

    def protocol_matches(self, protocol):
        return (protocol & self.mask) == (self.value & self.mask)

    def matches(self, header):
        if not self.valid:
            return False
        keys = header.field_keys()
        if not all(self.field_matches(i, keys[i]) for i in range(4)):
            return False
        return self.protocol_matches(header.protocol)


def first_match(rules, header):
    """Return (rule index, action) of the first match; rule 255 matches every header."""
    for index in range(CATCH_ALL):
        rule = rules[index]
        if rule is None:
            raise UnknownEntry(f"rule {index} was never written")
        if rule.matches(header):
            return index, rule.action
    if rules[CATCH_ALL] is None:
        raise UnknownEntry("rule 255 was never written")
    return CATCH_ALL, rules[CATCH_ALL].action


def branch(boundaries, key):
    return sum(1 for boundary in boundaries if boundary <= key)


def node_word(boundaries):
    word = 0
    for index, boundary in enumerate(boundaries):
        word |= boundary << (32 * index)
    return word


def word_boundaries(word):
    return [(word >> (32 * index)) & 0xFFFFFFFF for index in range(7)]


@dataclass
class FieldTree:
    root: list = field(default_factory=lambda: [None] * 7)
    level1: dict = field(default_factory=dict)
    level2: dict = field(default_factory=dict)
    class_words: dict = field(default_factory=dict)

    def path(self, key):
        if None in self.root:
            raise UnknownEntry("root boundary never written")
        index0 = branch(self.root, key)
        if index0 not in self.level1:
            raise UnknownEntry(f"level-1 node {index0} never written")
        index1 = branch(self.level1[index0], key)
        node = (index0 << 3) | index1
        if node not in self.level2:
            raise UnknownEntry(f"level-2 node {node} never written")
        index2 = branch(self.level2[node], key)
        return index0, index1, index2

    def classify(self, key):
        index0, index1, index2 = self.path(key)
        node = (index0 << 3) | index1
        if node not in self.class_words:
            raise UnknownEntry(f"class word {node} never written")
        return (self.class_words[node] >> (8 * index2)) & 0xFF


@dataclass
class TableSet:
    fields: list = field(default_factory=lambda: [FieldTree() for _ in range(4)])
    protocol_classes: dict = field(default_factory=dict)

    def classes(self, header):
        return tuple(self.fields[i].classify(key) for i, key in enumerate(header.field_keys()))

    def protocol_class(self, protocol):
        if protocol not in self.protocol_classes:
            raise UnknownEntry(f"protocol {protocol} has no class")
        return self.protocol_classes[protocol]

    def cache_key(self, header):
        return make_key(self.classes(header), self.protocol_class(header.protocol))


def make_key(classes, protocol_class):
    c0, c1, c2, c3 = classes
    return (c0 << 27) | (c1 << 19) | (c2 << 11) | (c3 << 3) | protocol_class


def rotl8(value, amount):
    return ((value << amount) | (value >> (8 - amount))) & 0xFF


def cache_set(key):
    c0 = (key >> 27) & 0xFF
    c1 = (key >> 19) & 0xFF
    c2 = (key >> 11) & 0xFF
    c3 = (key >> 3) & 0xFF
    p = key & 0x7
    spread = (p << 5) | (p << 2) | (p >> 1)
    return c0 ^ rotl8(c1, 3) ^ rotl8(c2, 5) ^ rotl8(c3, 7) ^ spread


def field_cmd(instance, op, index, bank=0):
    return (instance << 12) | (op << 7) | (bank << 6) | index


class RegisterModel:
    """Decodes table writes the way the register map describes them.

    From release 1.4.1 a core reset makes a rule write that is still waiting,
    since RULE_CMD was answered OKAY; before it the write was lost.
    """

    def __init__(self, release="1.4.1"):
        self.release = check_release(release)
        self.banks = [TableSet(), TableSet()]
        self.rules = [None] * RULES
        self.active_bank = 0
        self.live = False
        self.rules_dirty = False
        self.waiting_rule = None
        self.field_data = 0
        self.rule_data = [0] * 9
        self.staging = [[None] * 8 for _ in range(4)]

    def write(self, address, data):
        shadow = self.banks[self.active_bank ^ 1]
        if address == ADDR_FIELD_DATA:
            self.field_data = data
        elif ADDR_RULE_DATA <= address < ADDR_RULE_DATA + 36 and address % 4 == 0:
            self.rule_data[(address - ADDR_RULE_DATA) // 4] = data
        elif address == ADDR_FIELD_CMD:
            self._field_command(shadow, data)
        elif address == ADDR_PROTO_CMD:
            shadow.protocol_classes[data & 0xFF] = (data >> 8) & 0x7
        elif address == ADDR_RULE_CMD:
            if self.waiting_rule is not None:
                raise ValueError("RULE_CMD while a rule write waits is refused")
            # the staging words are copied now, and later changes to them do not reach the rule
            self.waiting_rule = (data & 0xFF, Rule.from_words(self.rule_data))
            self.rules_dirty = True
        elif address == ADDR_COMMIT:
            self.active_bank ^= 1
            self.live = True
            if self.waiting_rule is None:
                self.rules_dirty = False
        else:
            raise ValueError(f"no table effect at 0x{address:04x}")

    def perform_rule_write(self):
        """The waiting rule write reaches the rule table, once the engine is idle."""
        index, rule = self.waiting_rule
        self.rules[index] = rule
        self.waiting_rule = None

    def core_reset(self):
        """Tables are kept, the active bank returns to 0 and the block is no longer live."""
        if self.waiting_rule is not None and from_release(self.release, "1.4.1"):
            self.perform_rule_write()
        self.waiting_rule = None
        self.active_bank = 0
        self.live = False
        self.rules_dirty = False

    def _field_command(self, shadow, command):
        instance = (command >> 12) & 0x3
        op = (command >> 7) & 0x7
        index = command & 0x3F
        staging = self.staging[instance]
        tree = shadow.fields[instance]
        if op == OP_STAGING:
            staging[index & 0x7] = self.field_data
            return
        if op == OP_ROOT:
            if (index & 0x7) < 7:
                tree.root[index & 0x7] = self.field_data
            return
        if op in (OP_LEVEL1, OP_LEVEL2) and None in staging[:7]:
            raise UnknownEntry("node written from an incomplete staging register")
        if op == OP_LEVEL1:
            tree.level1[index & 0x7] = list(staging[:7])
        elif op == OP_LEVEL2:
            tree.level2[index] = list(staging[:7])
        elif op == OP_CLASS_WORD:
            if None in staging[:2]:
                raise UnknownEntry("class word written from an incomplete staging register")
            tree.class_words[index] = staging[0] | (staging[1] << 32)


class AlarmModel:
    """The two alarm bits, updated once a cycle from the core copies of the codes.

    In release 1.0 each bit follows its compare. From release 1.1 a set bit
    holds until its code is ALARM_BAND codes back past the threshold, counted
    without wrapping. From release 1.4 STATUS also shows the bits and
    alarm_seen, which a STATUS read clears unless an alarm bit is high in the
    cycle that serves it.
    """

    def __init__(self, release="1.4"):
        self.release = check_release(release)
        self.reset()

    def reset(self):
        self.droop_threshold = 0
        self.temp_threshold = 0x3FF
        self.alarm = [False, False]
        self.alarm_seen = False

    def write(self, address, data):
        if address == ADDR_DROOP_THRESHOLD:
            self.droop_threshold = data & 0x3FF
        elif address == ADDR_TEMP_THRESHOLD:
            self.temp_threshold = data & 0x3FF
        else:
            raise ValueError(f"no alarm effect at 0x{address:04x}")

    def status_bits(self):
        """Bits 7:5 of STATUS, for a read that the core serves in this cycle."""
        if not from_release(self.release, "1.4"):
            return 0
        return (self.value() << STATUS_DROOP_ALARM) | (int(self.alarm_seen) << STATUS_ALARM_SEEN)

    def clock(self, droop_code, temp_code, seen=(True, True), status_read=False):
        # alarm_seen takes the alarm of this cycle, before the alarm moves on
        if self.value():
            self.alarm_seen = True
        elif status_read:
            self.alarm_seen = False
        band = ALARM_BAND if from_release(self.release, "1.1") else 0
        droop_limit = self.droop_threshold + (band if self.alarm[0] else 0)
        temp_limit = self.temp_threshold - (band if self.alarm[1] else 0)
        self.alarm = [bool(seen[0]) and droop_code < droop_limit,
                      bool(seen[1]) and temp_code > temp_limit]
        return self.value()

    def read_status(self, droop_code, temp_code, seen=(True, True)):
        """A STATUS read served in this cycle: its bits 7:5, then the cycle's update."""
        bits = self.status_bits()
        self.clock(droop_code, temp_code, seen, status_read=True)
        return bits

    def value(self):
        return int(self.alarm[0]) | (int(self.alarm[1]) << 1)


class TableWriter:
    """Turns table contents into the register writes that load them into the shadow bank."""

    def __init__(self):
        self.writes = []
        self.field_data = None
        self.staging = [[None] * 8 for _ in range(4)]

    def _data(self, value):
        if self.field_data != value:
            self.writes.append((ADDR_FIELD_DATA, value))
            self.field_data = value

    def _stage(self, instance, words):
        for index, value in enumerate(words):
            if self.staging[instance][index] != value:
                self._data(value)
                self.writes.append((ADDR_FIELD_CMD, field_cmd(instance, OP_STAGING, index)))
                self.staging[instance][index] = value

    def field_tree(self, instance, tree, bank_bit=0):
        for index, boundary in enumerate(tree.root):
            self._data(boundary)
            self.writes.append((ADDR_FIELD_CMD, field_cmd(instance, OP_ROOT, index, bank_bit)))
        for node, boundaries in sorted(tree.level1.items()):
            self._stage(instance, boundaries)
            self.writes.append((ADDR_FIELD_CMD, field_cmd(instance, OP_LEVEL1, node, bank_bit)))
        for node, boundaries in sorted(tree.level2.items()):
            self._stage(instance, boundaries)
            self.writes.append((ADDR_FIELD_CMD, field_cmd(instance, OP_LEVEL2, node, bank_bit)))
        for node, word in sorted(tree.class_words.items()):
            self._stage(instance, [word & 0xFFFFFFFF, word >> 32])
            self.writes.append((ADDR_FIELD_CMD, field_cmd(instance, OP_CLASS_WORD, node, bank_bit)))

    def protocols(self, classes):
        for protocol, protocol_class in sorted(classes.items()):
            self.writes.append((ADDR_PROTO_CMD, (protocol_class << 8) | protocol))

    def rule(self, index, rule, previous=None):
        for word_index, value in enumerate(rule.words()):
            if previous is None or previous[word_index] != value:
                self.writes.append((ADDR_RULE_DATA + 4 * word_index, value))
        self.writes.append((ADDR_RULE_CMD, index))
        return rule.words()

    def table_set(self, tables, bank_bit=0):
        for instance, tree in enumerate(tables.fields):
            self.field_tree(instance, tree, bank_bit)
        self.protocols(tables.protocol_classes)


def build_tree(values, classes, leaves):
    """Build a field tree that maps each sorted value to its class.

    values are strictly increasing, and leaves gives each value's leaf number
    (64 * i0 + 8 * i1 + i2), strictly increasing as well.
    """
    tree = FieldTree()
    tree.root = [NO_BOUNDARY] * 7
    for slot in range(7):
        for value, leaf in zip(values, leaves):
            if (leaf >> 6) >= slot + 1:
                tree.root[slot] = value
                break
    for index0 in sorted({leaf >> 6 for leaf in leaves}):
        members = [(v, leaf) for v, leaf in zip(values, leaves) if (leaf >> 6) == index0]
        node = [NO_BOUNDARY] * 7
        for slot in range(7):
            for value, leaf in members:
                if ((leaf >> 3) & 7) >= slot + 1:
                    node[slot] = value
                    break
        tree.level1[index0] = node
    for node_index in sorted({leaf >> 3 for leaf in leaves}):
        members = [(v, leaf) for v, leaf in zip(values, leaves) if (leaf >> 3) == node_index]
        node = [NO_BOUNDARY] * 7
        for slot in range(7):
            for value, leaf in members:
                if (leaf & 7) >= slot + 1:
                    node[slot] = value
                    break
        tree.level2[node_index] = node
        word = 0
        for value, leaf in members:
            word |= classes[value] << (8 * (leaf & 7))
        tree.class_words[node_index] = word
    return tree


def match_vector(rules, index, value):
    return tuple(i for i, rule in enumerate(rules[:CATCH_ALL])
                 if rule is not None and rule.valid and rule.field_matches(index, value))


def protocol_vector(rules, protocol):
    return tuple(i for i, rule in enumerate(rules[:CATCH_ALL])
                 if rule is not None and rule.valid and rule.protocol_matches(protocol))


def consistent_classes(rules, values, width, vector):
    """Give values the same class only when every rule treats them alike."""
    groups = {}
    for value in values:
        groups.setdefault(vector(value), []).append(value)
    if len(groups) > (1 << width):
        raise ValueError("more groups than classes")
    classes = {}
    for number, key in enumerate(sorted(groups)):
        for value in groups[key]:
            classes[value] = number
    return classes


class CacheModel:
    """Transaction-level lookup outcome: cache ways, pending-miss table and generations.

    Timing is left out. A resolution, its fill and the freeing of its entry are
    separate calls, in the order in which the cache performs them.
    """

    def __init__(self, ways=WAYS):
        self.ways = ways
        self.valid = [[False] * ways for _ in range(SETS)]
        self.content = [[None] * ways for _ in range(SETS)]
        self.pointer = [0] * SETS
        self.entries = [None] * PENDING_ENTRIES
        self.generation = 0
        self.engine_queue = []

    def reset(self):
        self.__init__(self.ways)

    def commit(self):
        # valid bits and replacement pointers clear together
        self.valid = [[False] * self.ways for _ in range(SETS)]
        self.pointer = [0] * SETS
        self.generation ^= 1

    def lookup(self, key, live=True, alloc=True):
        if not live:
            return ("miss", None)
        index = cache_set(key)
        for way in range(self.ways):
            if self.valid[index][way] and self.content[index][way][0] == key:
                _, rule, action = self.content[index][way]
                return ("hit", rule, action)
        for entry_id, entry in enumerate(self.entries):
            if entry is not None and entry["key"] == key and entry["generation"] == self.generation:
                if entry["resolved"] is not None:
                    return ("hit",) + entry["resolved"]
                return ("miss", entry_id)
        if alloc:
            for entry_id, entry in enumerate(self.entries):
                if entry is None:
                    self.entries[entry_id] = {"key": key, "generation": self.generation,
                                              "resolved": None}
                    self.engine_queue.append(entry_id)
                    return ("miss", entry_id)
        return ("miss", None)

    def resolve(self, rule, action):
        """Resolve the oldest queued miss, as the fallback engine does, and return its ID."""
        entry_id = self.engine_queue.pop(0)
        self.entries[entry_id]["resolved"] = (rule, action)
        return entry_id

    def write_fill(self, entry_id):
        """Write the resolved entry into its set; returns the way, or None when dropped."""
        entry = self.entries[entry_id]
        if entry["generation"] != self.generation:
            return None
        key = entry["key"]
        rule, action = entry["resolved"]
        index = cache_set(key)
        invalid = [way for way in range(self.ways) if not self.valid[index][way]]
        if invalid:
            way = invalid[0]
        else:
            way = self.pointer[index]
            self.pointer[index] = (way + 1) % self.ways
        self.valid[index][way] = True
        self.content[index][way] = (key, rule, action)
        return way

    def free(self, entry_id):
        self.entries[entry_id] = None

    def complete(self, rule, action):
        entry_id = self.resolve(rule, action)
        way = self.write_fill(entry_id)
        self.free(entry_id)
        return entry_id, way

    def pending(self):
        return sum(1 for entry in self.entries if entry is not None)
