import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import acl_model as model  # noqa: E402
import gen_directed  # noqa: E402
from acl_model import (ADDR_DROOP_THRESHOLD, ADDR_TEMP_THRESHOLD, NO_BOUNDARY,  # noqa: E402
                       AlarmModel, CacheModel, FieldTree, Header, RegisterModel, Rule,
                       TableWriter, branch, build_tree, cache_set, field_cmd, first_match,
                       identity, make_key)


def catch_all_table(action=0x5A):
    rules = [Rule(valid=False) for _ in range(256)]
    rules[255] = Rule(valid=False, src_lo=1, src_hi=0, action=action)
    return rules


# header layout

def test_header_fields_in_port_order():
    header = Header(0x0A000001, 0xC0A80101, 0x1234, 0x0050, 6, 0xBEEF)
    value = header.pack()
    assert value == 0x0A000001_C0A80101_1234_0050_06_BEEF
    assert value.bit_length() <= 120
    assert Header.unpack(value) == header


def test_result_formats():
    assert model.Result(0xBEEF, True, 3, 0x22, 0).pack() == 0x17DDF03220
    assert model.Result.of_outcome(0xBEEF, ("miss", 9)).pack() == 0x17DDE00019
    assert model.Result.of_outcome(0xBEEF, ("miss", None)).pack() == 0x17DDE00000
    assert model.Result.of_outcome(0x0001, ("hit", 255, 0x5A)).pack() == 0x3FF5A0
    assert model.pack_resolution(0xC, 0xFE, 0x11) == 0xCFE11


# field trees

def test_branch_counts_unsorted_boundaries():
    boundaries = [50, 10, 30, NO_BOUNDARY, NO_BOUNDARY, NO_BOUNDARY, NO_BOUNDARY]
    assert branch(boundaries, 9) == 0
    assert branch(boundaries, 10) == 1
    assert branch(boundaries, 30) == 2
    assert branch(boundaries, 49) == 2
    assert branch(boundaries, 50) == 3
    assert branch(boundaries, NO_BOUNDARY) == 7


def test_branch_equal_boundaries_count_twice():
    assert branch([5, 5, 0, 7, 7, 7, 7], 5) == 3
    assert branch([0] * 7, 0) == 7


def test_classify_walks_three_levels():
    tree = FieldTree()
    tree.root = [100, 200, 300, 400, 500, 600, 700]
    tree.level1[2] = [210, 220, 230, 240, 250, 260, 270]
    tree.level2[(2 << 3) | 3] = [231, 232, 233, 234, 235, 236, 237]
    tree.class_words[(2 << 3) | 3] = 0x8877665544332211
    # 234: root branch 2, level-1 branch 3, level-2 branch 4, so byte 4 of word 19
    assert tree.path(234) == (2, 3, 4)
    assert tree.classify(234) == 0x55
    assert tree.classify(230) == 0x11
    assert tree.classify(239) == 0x88


def test_classify_refuses_unwritten_nodes():
    tree = FieldTree()
    tree.root = [NO_BOUNDARY] * 7
    with pytest.raises(model.UnknownEntry):
        tree.classify(5)


def test_build_tree_maps_every_value():
    generator = random.Random(3)
    values = sorted(generator.sample(range(1, 1 << 32), 40))
    classes = {value: generator.randrange(256) for value in values}
    leaves = sorted(generator.sample(range(512), len(values)))
    tree = build_tree(values, classes, leaves)
    for value, leaf in zip(values, leaves):
        index0, index1, index2 = tree.path(value)
        assert (index0 << 6) | (index1 << 3) | index2 == leaf
        assert tree.classify(value) == classes[value]


# cache key and set

def test_cache_key_order():
    assert make_key((0x12, 0x34, 0x56, 0x78), 5) == (0x12 << 27) | (0x34 << 19) | (0x56 << 11) \
        | (0x78 << 3) | 5


def test_cache_set_worked_example():
    # 0x12 ^ rotl(0x34, 3) ^ rotl(0x56, 5) ^ rotl(0x78, 7) ^ {101, 101, 10}
    # = 0x12 ^ 0xA1 ^ 0xCA ^ 0x3C ^ 0xB6 = 0xF3
    assert model.rotl8(0x34, 3) == 0xA1
    assert model.rotl8(0x56, 5) == 0xCA
    assert model.rotl8(0x78, 7) == 0x3C
    assert cache_set(make_key((0x12, 0x34, 0x56, 0x78), 5)) == 0xF3


def test_cache_set_protocol_spread():
    assert cache_set(make_key((0, 0, 0, 0), 7)) == 0xFF
    assert cache_set(make_key((0, 0, 0, 0), 1)) == 0x24
    assert cache_set(make_key((0, 0, 0, 0), 2)) == 0x49


# rules and first match

def test_rule_data8_layout():
    rule = Rule(valid=True, action=0xC8, mask=0xF0, value=0x11)
    assert rule.words()[8] == 0x01C8F011
    assert Rule.from_words(rule.words()) == rule


def test_first_match_takes_lowest_index():
    rules = catch_all_table()
    rules[9] = Rule(action=0x09)
    rules[4] = Rule(dst_lo=0xC0A80000, dst_hi=0xC0A8FFFF, action=0x04)
    assert first_match(rules, Header(1, 0xC0A80001, 1, 1, 6)) == (4, 0x04)
    assert first_match(rules, Header(1, 0xC0A90001, 1, 1, 6)) == (9, 0x09)


def test_invalid_rule_never_matches():
    rules = catch_all_table()
    rules[0] = Rule(valid=False, action=0x01)
    assert first_match(rules, Header(1, 2, 3, 4, 6)) == (255, 0x5A)


def test_catch_all_reports_default_action():
    # rule 255 holds ranges that match nothing, and still matches (R3)
    rules = catch_all_table(action=0x3C)
    assert first_match(rules, Header(0xFFFFFFFF, 0, 0xFFFF, 0, 255)) == (255, 0x3C)


def test_bounds_are_inclusive():
    rules = catch_all_table()
    rules[1] = Rule(sport_lo=1024, sport_hi=2047, action=0x11)
    assert first_match(rules, Header(0, 0, 1023, 0, 6))[0] == 255
    assert first_match(rules, Header(0, 0, 1024, 0, 6))[0] == 1
    assert first_match(rules, Header(0, 0, 2047, 0, 6))[0] == 1
    assert first_match(rules, Header(0, 0, 2048, 0, 6))[0] == 255


def test_ports_are_zero_extended():
    rules = catch_all_table()
    rules[1] = Rule(dport_lo=0x10000, dport_hi=0xFFFFFFFF, action=0x11)
    rules[2] = Rule(dport_lo=0xFFFF, dport_hi=0x1FFFF, action=0x22)
    assert first_match(rules, Header(0, 0, 0, 0xFFFF, 6)) == (2, 0x22)


def test_protocol_mask():
    rules = catch_all_table()
    rules[1] = Rule(mask=0xF0, value=0x1F, action=0x11)
    assert first_match(rules, Header(0, 0, 0, 0, 0x10))[0] == 1
    assert first_match(rules, Header(0, 0, 0, 0, 0x1E))[0] == 1
    assert first_match(rules, Header(0, 0, 0, 0, 0x20))[0] == 255
    rules[1] = Rule(mask=0x00, value=0xAB, action=0x11)
    assert first_match(rules, Header(0, 0, 0, 0, 0x20))[0] == 1


def test_first_match_refuses_unwritten_rule():
    rules = [None] * 256
    rules[0] = Rule(valid=False)
    with pytest.raises(model.UnknownEntry):
        first_match(rules, Header(0, 0, 0, 0, 0))


# register encoding

def test_field_cmd_encoding():
    # destination port instance, level-2 node 45
    assert field_cmd(3, model.OP_LEVEL2, 45) == 0x31AD
    assert field_cmd(0, model.OP_STAGING, 7, bank=1) == 0x0047


def test_writes_load_shadow_bank_whatever_the_bank_bit():
    generator = random.Random(11)
    values = sorted(generator.sample(range(1 << 16), 20))
    classes = {value: generator.randrange(256) for value in values}
    tree = build_tree(values, classes, sorted(generator.sample(range(512), 20)))
    writer = TableWriter()
    writer.field_tree(2, tree, bank_bit=0)
    registers = RegisterModel()
    for address, data in writer.writes:
        registers.write(address, data)
    shadow = registers.banks[1].fields[2]
    assert all(shadow.classify(value) == classes[value] for value in values)
    assert registers.banks[0].fields[2].level2 == {}


def test_writer_reuses_staging_words():
    writer = TableWriter()
    tree = FieldTree(root=[NO_BOUNDARY] * 7)
    tree.level1[0] = [10, 20] + [NO_BOUNDARY] * 5
    tree.level1[1] = [10, 30] + [NO_BOUNDARY] * 5
    writer.field_tree(0, tree)
    staging_writes = [data for address, data in writer.writes
                      if address == model.ADDR_FIELD_CMD and (data >> 7) & 7 == model.OP_STAGING]
    # seven words for the first node, one for the second
    assert len(staging_writes) == 8


def test_commit_flips_the_bank_and_clears_dirty():
    registers = RegisterModel()
    registers.write(model.ADDR_RULE_CMD, 3)
    assert registers.rules_dirty and not registers.live
    registers.perform_rule_write()
    registers.write(model.ADDR_COMMIT, 1)
    assert registers.active_bank == 1 and registers.live and not registers.rules_dirty


def test_commit_while_a_rule_write_waits_keeps_dirty():
    registers = RegisterModel()
    registers.write(model.ADDR_COMMIT, 1)
    registers.write(model.ADDR_RULE_CMD, 3)
    registers.write(model.ADDR_COMMIT, 1)
    assert registers.active_bank == 0 and registers.rules_dirty
    registers.perform_rule_write()
    assert registers.rules_dirty
    registers.write(model.ADDR_COMMIT, 1)
    assert not registers.rules_dirty


def test_rule_write_takes_the_staging_words_of_its_request():
    registers = RegisterModel()
    requested = Rule(src_lo=5, src_hi=9, action=0x42)
    for word, value in enumerate(requested.words()):
        registers.write(model.ADDR_RULE_DATA + 4 * word, value)
    registers.write(model.ADDR_RULE_CMD, 17)
    for word in range(9):
        registers.write(model.ADDR_RULE_DATA + 4 * word, 0xFFFFFFFF)
    registers.perform_rule_write()
    assert registers.rules[17] == requested


def test_core_reset_makes_a_waiting_rule_write():
    requested = Rule(mask=0xFF, value=3, action=0x05)
    for release, expected in (("1.4", None), ("1.4.1", requested), ("1.5", requested)):
        registers = RegisterModel(release)
        for word, value in enumerate(requested.words()):
            registers.write(model.ADDR_RULE_DATA + 4 * word, value)
        registers.write(model.ADDR_COMMIT, 1)
        registers.write(model.ADDR_RULE_CMD, 3)
        registers.core_reset()
        assert registers.rules[3] == expected, release
        assert registers.waiting_rule is None and not registers.rules_dirty
        assert registers.active_bank == 0 and not registers.live


def test_core_reset_without_a_waiting_rule_write_keeps_the_rules():
    registers = RegisterModel()
    registers.write(model.ADDR_RULE_CMD, 7)
    registers.perform_rule_write()
    before = list(registers.rules)
    registers.core_reset()
    assert registers.rules == before


# lookup outcome

def key(number):
    return make_key((number, 0, 0, 0), 0)


def test_second_lookup_of_a_new_key_merges():
    cache = CacheModel()
    assert cache.lookup(key(1)) == ("miss", 0)
    assert cache.lookup(key(1)) == ("miss", 0)
    assert cache.lookup(key(2)) == ("miss", 1)
    assert cache.pending() == 2


def test_full_table_reports_miss_without_id():
    cache = CacheModel()
    assert [cache.lookup(key(n))[1] for n in range(16)] == list(range(16))
    assert cache.lookup(key(16)) == ("miss", None)
    assert cache.lookup(key(3)) == ("miss", 3)


def test_not_live_and_no_alloc():
    cache = CacheModel()
    assert cache.lookup(key(1), live=False) == ("miss", None)
    assert cache.lookup(key(1), alloc=False) == ("miss", None)
    assert cache.lookup(key(1)) == ("miss", 0)
    assert cache.lookup(key(1), alloc=False) == ("miss", 0)


def test_resolution_order_and_hit_before_fill():
    cache = CacheModel()
    cache.lookup(key(1))
    cache.lookup(key(2))
    assert cache.resolve(7, 0x70) == 0
    assert cache.lookup(key(1)) == ("hit", 7, 0x70)
    assert cache.write_fill(0) == 0
    cache.free(0)
    assert cache.lookup(key(1)) == ("hit", 7, 0x70)
    assert cache.lookup(key(3)) == ("miss", 0)


def test_lowest_free_entry_is_reused():
    cache = CacheModel()
    for n in range(4):
        cache.lookup(key(n))
    cache.complete(1, 1)
    cache.complete(2, 2)
    assert cache.lookup(key(10)) == ("miss", 0)
    assert cache.lookup(key(11)) == ("miss", 1)
    assert cache.lookup(key(12)) == ("miss", 4)


def same_set_keys(count, target=0x40):
    keys = []
    for c1 in range(256):
        c0 = target ^ model.rotl8(c1, 3)
        keys.append(make_key((c0, c1, 0, 0), 0))
        if len(keys) == count:
            return keys
    raise AssertionError


def test_fill_takes_lowest_invalid_way_then_round_robin():
    cache = CacheModel()
    keys = same_set_keys(model.WAYS + 3)
    assert len({cache_set(k) for k in keys}) == 1
    ways = []
    for index, k in enumerate(keys):
        cache.lookup(k)
        ways.append(cache.complete(index, index)[1])
    assert ways == list(range(model.WAYS)) + [0, 1, 2]
    assert cache.lookup(keys[0])[0] == "miss"
    assert cache.lookup(keys[3]) == ("hit", 3, 3)
    assert cache.lookup(keys[model.WAYS]) == ("hit", model.WAYS, model.WAYS)


def test_eight_way_cache():
    cache = CacheModel(ways=8)
    keys = same_set_keys(9)
    for index, k in enumerate(keys):
        cache.lookup(k)
        assert cache.complete(index, index)[1] == index % 8
    assert cache.lookup(keys[0])[0] == "miss"


def test_commit_drops_old_fill_and_stops_merging():
    cache = CacheModel()
    assert cache.lookup(key(1)) == ("miss", 0)
    cache.commit()
    assert cache.lookup(key(1)) == ("miss", 1)
    assert cache.resolve(5, 5) == 0
    assert cache.write_fill(0) is None
    cache.free(0)
    assert cache.lookup(key(1)) == ("miss", 1)


def test_commit_clears_the_cache():
    cache = CacheModel()
    cache.lookup(key(1))
    cache.complete(4, 4)
    assert cache.lookup(key(1)) == ("hit", 4, 4)
    cache.commit()
    assert cache.lookup(key(1)) == ("miss", 0)


# alarms

def alarm_with(release, droop_threshold, temp_threshold):
    alarm = AlarmModel(release)
    alarm.write(ADDR_DROOP_THRESHOLD, droop_threshold)
    alarm.write(ADDR_TEMP_THRESHOLD, temp_threshold)
    return alarm


def droop_walk(alarm, codes):
    return [alarm.clock(code, 0) & 1 for code in codes]


def temp_walk(alarm, codes):
    return [alarm.clock(0x200, code) >> 1 for code in codes]


def test_alarm_reset_values():
    alarm = AlarmModel()
    assert alarm.release == "1.4"
    assert (alarm.droop_threshold, alarm.temp_threshold) == (0, 0x3FF)
    assert alarm.clock(0, 0x3FF) == 0


def test_alarm_1_0_follows_the_compares():
    alarm = alarm_with("1.0", 0x200, 0x100)
    assert droop_walk(alarm, [0x200, 0x1FF, 0x200, 0x1FF, 0x207]) == [0, 1, 0, 1, 0]
    assert temp_walk(alarm, [0x100, 0x101, 0x100, 0x101, 0x0F9]) == [0, 1, 0, 1, 0]


def test_droop_band_one_code_at_a_time():
    alarm = alarm_with("1.1", 0x180, 0x3FF)
    down = list(range(0x189, 0x17D, -1))
    up = list(range(0x17F, 0x18A))
    assert droop_walk(alarm, down) == [0] * 10 + [1, 1]
    assert droop_walk(alarm, up) == [1] * 9 + [0, 0]


def test_temp_band_one_code_at_a_time():
    alarm = alarm_with("1.1", 0, 0x280)
    up = list(range(0x277, 0x283))
    down = list(range(0x281, 0x276, -1))
    assert temp_walk(alarm, up) == [0] * 10 + [1, 1]
    assert temp_walk(alarm, down) == [1] * 9 + [0, 0]


@pytest.mark.parametrize("threshold", [0, 7, 8, 1015, 1016, 1023])
def test_droop_band_at_the_ends_of_the_range(threshold):
    alarm = alarm_with("1.1", threshold, 0x3FF)
    if threshold == 0:
        assert droop_walk(alarm, [0, 0, 7, 8]) == [0, 0, 0, 0]
        return
    assert droop_walk(alarm, [threshold, threshold - 1]) == [0, 1]
    if threshold + 8 <= 1023:
        assert droop_walk(alarm, [threshold + 7, threshold + 8, threshold + 7]) == [1, 0, 0]
    else:
        # no code reaches the band edge; a lower threshold or a reset clears it
        assert droop_walk(alarm, [1023] * 3) == [1, 1, 1]
        alarm.write(ADDR_DROOP_THRESHOLD, 1015)
        assert droop_walk(alarm, [1023]) == [0]


@pytest.mark.parametrize("threshold", [0, 7, 8, 1015, 1016, 1023])
def test_temp_band_at_the_ends_of_the_range(threshold):
    alarm = alarm_with("1.1", 0, threshold)
    if threshold == 1023:
        assert temp_walk(alarm, [1023, 1023, 1016, 1015]) == [0, 0, 0, 0]
        return
    assert temp_walk(alarm, [threshold, threshold + 1]) == [0, 1]
    if threshold >= 8:
        assert temp_walk(alarm, [threshold - 7, threshold - 8, threshold - 7]) == [1, 0, 0]
    else:
        assert temp_walk(alarm, [0] * 3) == [1, 1, 1]
        alarm.write(ADDR_TEMP_THRESHOLD, 8)
        assert temp_walk(alarm, [0]) == [0]


def test_threshold_write_while_set_uses_the_new_band():
    alarm = alarm_with("1.1", 0x200, 0x100)
    assert alarm.clock(0x1FF, 0x101) == 0b11
    assert alarm.clock(0x205, 0x0FB) == 0b11
    alarm.write(ADDR_DROOP_THRESHOLD, 0x1FE)
    alarm.write(ADDR_TEMP_THRESHOLD, 0x102)
    assert alarm.clock(0x205, 0x0FB) == 0b11
    alarm.write(ADDR_DROOP_THRESHOLD, 0x1FD)
    alarm.write(ADDR_TEMP_THRESHOLD, 0x103)
    assert alarm.clock(0x205, 0x0FB) == 0b00
    # the same codes and thresholds in release 1.0
    old = alarm_with("1.0", 0x1FE, 0x102)
    assert old.clock(0x205, 0x0FB) == 0b00


def test_threshold_write_only_keeps_ten_bits():
    alarm = alarm_with("1.1", 0xFFFF_FC10, 0x2AA)
    assert (alarm.droop_threshold, alarm.temp_threshold) == (0x010, 0x2AA)
    with pytest.raises(ValueError):
        alarm.write(0x0070, 0)


def test_reset_clears_the_held_alarms():
    alarm = alarm_with("1.1", 0x200, 0x100)
    assert alarm.clock(0x1FF, 0x101) == 0b11
    assert alarm.clock(0x204, 0x0FC) == 0b11
    alarm.reset()
    alarm.write(ADDR_DROOP_THRESHOLD, 0x200)
    alarm.write(ADDR_TEMP_THRESHOLD, 0x100)
    assert alarm.clock(0x204, 0x0FC) == 0b00


def test_alarm_waits_for_a_code_of_its_channel():
    alarm = alarm_with("1.1", 0x3FF, 0)
    assert alarm.clock(0, 0, seen=(False, False)) == 0b00
    assert alarm.clock(0, 0x3FF, seen=(True, False)) == 0b01
    assert alarm.clock(0, 0x3FF, seen=(True, True)) == 0b11


def test_unknown_release_is_refused():
    with pytest.raises(ValueError):
        AlarmModel("1.6")
    with pytest.raises(ValueError):
        identity("2.0")


@pytest.mark.parametrize("release", ["1.2", "1.3", "1.4"])
def test_later_releases_keep_the_band(release):
    alarm = alarm_with(release, 0x180, 0x3FF)
    assert droop_walk(alarm, [0x17F, 0x187, 0x188]) == [1, 1, 0]


# STATUS alarm bits and ID of release 1.4

DROOP_LOW = 0x100
DROOP_HIGH = 0x300


def status_walk(alarm, steps):
    """Each step is (droop code, read); returns bits 7:5 of every read, as 0bSTD."""
    reads = []
    for code, read in steps:
        if read:
            reads.append(alarm.read_status(code, 0) >> 5)
        else:
            alarm.clock(code, 0)
    return reads


def test_identity_of_each_release():
    assert [identity(r) for r in ("1.0", "1.1", "1.2", "1.3")] == [0xAC1C0001] * 4
    assert identity("1.4") == 0xAC1C0002


@pytest.mark.parametrize("release", ["1.0", "1.1", "1.2", "1.3"])
def test_status_alarm_bits_read_0_before_1_4(release):
    alarm = alarm_with(release, 0x200, 0x100)
    alarm.clock(DROOP_LOW, 0x101)
    assert alarm.value() == 0b11
    assert status_walk(alarm, [(DROOP_LOW, True), (DROOP_HIGH, True)]) == [0, 0]


def test_status_shows_both_alarms_in_their_bits():
    alarm = alarm_with("1.4", 0x200, 0x100)
    alarm.clock(DROOP_HIGH, 0x101)
    assert alarm.read_status(DROOP_HIGH, 0x101) == 0b010 << 5
    assert alarm.read_status(DROOP_LOW, 0x101) == 0b110 << 5
    assert alarm.read_status(DROOP_LOW, 0x0F0) == 0b111 << 5
    assert alarm.read_status(DROOP_HIGH, 0x0F0) == 0b101 << 5
    assert alarm.read_status(DROOP_HIGH, 0x0F0) == 0b100 << 5
    assert alarm.read_status(DROOP_HIGH, 0x0F0) == 0b000


def test_read_in_the_cycle_an_alarm_rises():
    alarm = alarm_with("1.4", 0x200, 0x3FF)
    # the alarm register rises one cycle after the code drops
    assert status_walk(alarm, [(DROOP_LOW, False), (DROOP_HIGH, True), (DROOP_HIGH, True),
                               (DROOP_HIGH, True)]) == [0b001, 0b100, 0b000]


def test_read_clears_the_seen_bit():
    alarm = alarm_with("1.4", 0x200, 0x3FF)
    steps = [(DROOP_LOW, False), (DROOP_HIGH, False), (DROOP_HIGH, False)]
    steps += [(DROOP_HIGH, False)] * 10 + [(DROOP_HIGH, True)] + [(DROOP_HIGH, False)] * 3
    steps += [(DROOP_HIGH, True)]
    assert status_walk(alarm, steps) == [0b100, 0b000]


def test_alarm_held_across_a_read_keeps_the_seen_bit():
    alarm = alarm_with("1.4", 0x200, 0x3FF)
    steps = [(DROOP_LOW, False)] * 3 + [(DROOP_LOW, True)] + [(DROOP_LOW, False)] * 2
    steps += [(DROOP_LOW, True), (DROOP_HIGH, False), (DROOP_HIGH, True), (DROOP_HIGH, True)]
    assert status_walk(alarm, steps) == [0b101, 0b101, 0b100, 0b000]


def test_two_reads_back_to_back():
    alarm = alarm_with("1.4", 0x200, 0x3FF)
    steps = [(DROOP_LOW, False), (DROOP_HIGH, False), (DROOP_HIGH, False)]
    steps += [(DROOP_HIGH, True), (DROOP_HIGH, True)]
    assert status_walk(alarm, steps) == [0b100, 0b000]


def test_read_in_the_last_cycle_of_an_alarm():
    alarm = alarm_with("1.4", 0x200, 0x3FF)
    # the code rises while the register is still set, so the read sees the alarm and set wins
    steps = [(DROOP_LOW, False), (DROOP_HIGH, True), (DROOP_HIGH, True), (DROOP_HIGH, True)]
    assert status_walk(alarm, steps) == [0b001, 0b100, 0b000]


def test_core_reset_clears_the_seen_bit():
    alarm = alarm_with("1.4", 0x200, 0x3FF)
    status_walk(alarm, [(DROOP_LOW, False), (DROOP_HIGH, False), (DROOP_HIGH, False)])
    assert alarm.alarm_seen
    alarm.reset()
    alarm.write(ADDR_DROOP_THRESHOLD, 0x200)
    assert status_walk(alarm, [(DROOP_HIGH, False), (DROOP_HIGH, True)]) == [0b000]


def test_seen_bit_without_a_read_stays_set():
    alarm = alarm_with("1.4", 0x200, 0x3FF)
    status_walk(alarm, [(DROOP_LOW, False), (DROOP_HIGH, False)] + [(DROOP_HIGH, False)] * 500)
    assert alarm.status_bits() == 0b100 << 5


# directed vectors

def test_directed_classes_agree_with_rules():
    out, rules, tables = gen_directed.records(7)
    first = {}
    for record in out:
        if record[0] != gen_directed.OP_HEADER:
            continue
        header = record[1]
        assert (record[2], record[3]) == first_match(rules, header)
        k = tables.cache_key(header)
        first.setdefault(k, (record[2], record[3]))
        assert first[k] == (record[2], record[3])
    assert len(first) > 10


def test_directed_file_is_current(tmp_path):
    path = Path(__file__).resolve().parent.parent / "tests" / "cases" / "acl_directed.hex"
    out, _, _ = gen_directed.records(7)
    lines = [line for line in path.read_text().splitlines() if not line.startswith("//")]
    assert lines == [gen_directed.format_record(record) for record in out]
    assert path.read_text().startswith("// generated by model/gen_directed.py")


def test_directed_file_reaches_the_catch_all():
    out, rules, _ = gen_directed.records(7)
    matched = {record[2] for record in out if record[0] == gen_directed.OP_HEADER}
    assert {1, 2, 3, 4, 7, 200, 254, 255} <= matched
    assert rules[255].action == 0x5A
