#!/usr/bin/env python3
import argparse
import random
from pathlib import Path

from acl_model import (ADDR_COMMIT, CATCH_ALL, RULES, Header, Rule, TableSet, TableWriter,
                       build_tree, consistent_classes, first_match, match_vector,
                       protocol_vector)

OP_END = 0
OP_WRITE = 1
OP_COMMIT = 2
OP_HEADER = 3
OP_IDLE = 4
OP_DRAIN = 5

TCP = 6
UDP = 17
ICMP = 1
GRE = 47
SCTP = 132

UNIVERSE = (
    (0x00000000, 0x09FFFFFF, 0x0A000000, 0x0A0000FF, 0x0A000100, 0xAC0FFFFF, 0xAC100000,
     0xAC1FFFFF, 0xAC200000, 0xC0A80000, 0xC0A80001, 0xC0A80002, 0xFFFFFFFE),
    (0x00000000, 0x08080808, 0xC0A800FF, 0xC0A80100, 0xC0A801FF, 0xC0A80200, 0xFFFFFFFE),
    (0, 80, 1023, 1024, 1025, 0xFFFE, 0xFFFF),
    (0, 52, 53, 54, 1023, 1024, 8079, 8080, 8081, 0xFFFF),
)
PROTOCOLS = (ICMP, TCP, 0x10, UDP, 0x1F, 0x20, GRE, SCTP)

# designed headers: (src, dst, sport, dport, protocol, expected rule)
DESIGNED = (
    (0x0A000000, 0x08080808, 80, 0, TCP, 1),
    (0x0A0000FF, 0x08080808, 1023, 1023, TCP, 1),
    (0x0A000100, 0x08080808, 1023, 52, TCP, 255),
    (0x09FFFFFF, 0x08080808, 80, 53, UDP, 2),
    (0x09FFFFFF, 0x08080808, 80, 54, UDP, 255),
    (0x09FFFFFF, 0x08080808, 1024, 54, UDP, 3),
    (0x09FFFFFF, 0x08080808, 0xFFFF, 54, 0x1F, 3),
    (0x09FFFFFF, 0x08080808, 0xFFFF, 54, 0x20, 255),
    (0x00000000, 0xC0A80100, 0, 0, GRE, 4),
    (0x00000000, 0xC0A801FF, 0, 0, GRE, 4),
    (0x00000000, 0xC0A80200, 0, 0xFFFF, GRE, 255),
    (0x00000000, 0xC0A800FF, 0, 0xFFFF, GRE, 255),
    (0xAC100000, 0x08080808, 1023, 1023, SCTP, 7),
    (0xAC1FFFFF, 0x00000000, 0, 0, ICMP, 7),
    (0xAC200000, 0x00000000, 0, 0, ICMP, 255),
    (0xAC1FFFFF, 0x00000000, 1024, 0, ICMP, 255),
    (0xC0A80001, 0x00000000, 1024, 0, ICMP, 200),
    (0xC0A80002, 0x00000000, 1024, 0, ICMP, 255),
    (0xC0A80001, 0x00000000, 1024, 0, TCP, 255),
    (0xFFFFFFFE, 0xFFFFFFFE, 1025, 8080, TCP, 254),
    (0xFFFFFFFE, 0xFFFFFFFE, 1025, 8081, TCP, 255),
    (0xFFFFFFFE, 0xFFFFFFFE, 1025, 8079, TCP, 255),
    (0x0A000000, 0xC0A80100, 0xFFFF, 53, UDP, 2),
    (0x0A000000, 0xC0A80100, 0xFFFF, 53, TCP, 1),
)


def directed_rules():
    rules = [Rule(valid=False, action=0x80 + (index & 0x3F)) for index in range(RULES)]
    rules[0] = Rule(valid=False, action=0x01)
    rules[1] = Rule(src_lo=0x0A000000, src_hi=0x0A0000FF, mask=0xFF, value=TCP, action=0x11)
    rules[2] = Rule(dport_lo=53, dport_hi=53, mask=0xFF, value=UDP, action=0x22)
    rules[3] = Rule(sport_lo=1024, sport_hi=0xFFFF, mask=0xF0, value=0x10, action=0x33)
    rules[4] = Rule(dst_lo=0xC0A80100, dst_hi=0xC0A801FF, action=0x44)
    # never matches: ports are zero-extended, so no port reaches the low bound
    rules[5] = Rule(dport_lo=0x10000, dport_hi=0xFFFFFFFF, action=0x55)
    rules[6] = Rule(src_lo=0x0B000000, src_hi=0x0A000000, action=0x66)
    rules[7] = Rule(src_lo=0xAC100000, src_hi=0xAC1FFFFF, sport_hi=1023, dport_hi=1023,
                    action=0x77)
    rules[200] = Rule(src_lo=0xC0A80001, src_hi=0xC0A80001, mask=0xFF, value=ICMP,
                      action=0xC8)
    rules[254] = Rule(dport_lo=8080, dport_hi=8080, mask=0xFF, value=TCP, action=0xFE)
    # rule 255 holds bounds that match nothing and no valid bit, and still matches every header
    rules[CATCH_ALL] = Rule(src_lo=1, src_hi=0, dst_lo=1, dst_hi=0, valid=False, action=0x5A)
    return rules


def directed_tables(rules, generator):
    tables = TableSet()
    for index, values in enumerate(UNIVERSE):
        values = sorted(values)
        groups = consistent_classes(rules, values, 8,
                                    lambda value, i=index: match_vector(rules, i, value))
        numbers = generator.sample(range(256), len(values))
        classes = {value: numbers[groups[value]] for value in values}
        leaves = sorted(generator.sample(range(512), len(values)))
        tables.fields[index] = build_tree(values, classes, leaves)
    protocol_groups = consistent_classes(rules, PROTOCOLS, 3,
                                         lambda protocol: protocol_vector(rules, protocol))
    tables.protocol_classes = {protocol: (7 - number) for protocol, number in protocol_groups.items()}
    return tables


def directed_headers(generator):
    headers = [Header(*fields[:5]) for fields in DESIGNED]
    while len(headers) < 48:
        headers.append(Header(*(generator.choice(values) for values in UNIVERSE),
                              generator.choice(PROTOCOLS)))
    return headers


def records(seed):
    generator = random.Random(seed)
    rules = directed_rules()
    tables = directed_tables(rules, generator)
    writer = TableWriter()
    writer.table_set(tables, bank_bit=0)
    previous = None
    for index in range(RULES):
        previous = writer.rule(index, rules[index], previous)
    out = [(OP_WRITE, address, data) for address, data in writer.writes]
    out.append((OP_COMMIT,))

    headers = directed_headers(generator)
    for index, fields in enumerate(DESIGNED):
        expected, _ = first_match(rules, headers[index])
        if expected != fields[5]:
            raise AssertionError(f"designed header {index} matches rule {expected}")

    handle = 0
    for start in range(0, len(headers), 12):
        group = headers[start:start + 12]
        # every group is sent three times: misses, merges or hits, then hits
        for repeat in range(3):
            for header in group:
                header = Header(header.src_addr, header.dst_addr, header.src_port,
                                header.dst_port, header.protocol, handle)
                handle = (handle + 1) & 0xFFFF
                rule, action = first_match(rules, header)
                out.append((OP_HEADER, header, rule, action))
            if repeat == 0:
                out.append((OP_IDLE, 40))
            else:
                out.append((OP_DRAIN,))
    out.append((OP_END,))
    return out, rules, tables


def format_record(record):
    op = record[0]
    words = [op, 0, 0, 0, 0, 0]
    if op == OP_WRITE:
        words[1], words[2] = record[1], record[2]
    elif op == OP_HEADER:
        value = record[1].pack()
        words[1] = (value >> 96) & 0xFFFFFF
        words[2] = (value >> 64) & 0xFFFFFFFF
        words[3] = (value >> 32) & 0xFFFFFFFF
        words[4] = value & 0xFFFFFFFF
        words[5] = (record[2] << 8) | record[3]
    elif op == OP_IDLE:
        words[1] = record[1]
    return " ".join(f"{word:08x}" for word in words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent
                                             / "tests" / "cases" / "acl_directed.hex"))
    arguments = parser.parse_args()
    out, _, _ = records(arguments.seed)
    lines = [f"// generated by model/gen_directed.py --seed {arguments.seed}; do not edit",
             "// records of six words: op, then its operands (1 write, 2 commit, 3 header,"
             " 4 idle, 5 drain, 0 end)"]
    lines += [format_record(record) for record in out]
    Path(arguments.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
