#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

REGISTER_SECTION = "AXI4-Lite register map"
FIELD_SECTIONS = {"STATUS": "STATUS fields"}
REGISTER_COLUMNS = ("Address", "Name", "Access", "Reset", "Description")
FIELD_COLUMNS = ("Bit", "Name", "Meaning")
ACCESS = ("RO", "WO", "RW")
FIELD_ACCESS = ACCESS + ("RC",)
COLUMNS = ("offset", "name", "bits", "access", "domain", "reset", "description")
UNDERLINE = re.compile(r"^([=\-~^\"'`#*+])\1{2,}$")
NAME = re.compile(r"^[A-Z][A-Z0-9_]*$")
FIELD_NAME = re.compile(r"^[a-z][a-z0-9_]*$")
BITS = re.compile(r"^(\d+)(?::(\d+))?$")

faults = []


def fault(message):
    faults.append(message)
    print(f"FAULT {message}")


def digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def plain(text):
    """A table cell without its inline markup."""
    text = re.sub(r"``([^`]*)``", r"\1", text)
    text = re.sub(r"`([^`<]*?)\s*(?:<[^>]*>)?`_{1,2}", r"\1", text)
    text = re.sub(r"\*\*?([^*]+)\*\*?", r"\1", text)
    return " ".join(text.replace("\t", " ").split())


def sections(lines):
    """Body lines of each section, by title; a section ends at the next title of any level."""
    found = {}
    current = None
    for number, line in enumerate(lines):
        following = lines[number + 1] if number + 1 < len(lines) else ""
        if line.strip() and not line.startswith(" ") and UNDERLINE.match(following.strip()) \
                and len(following.strip()) >= len(line.strip()):
            current = line.strip()
            found.setdefault(current, [])
            continue
        if current is not None and not UNDERLINE.match(line.strip() or " "):
            found[current].append(line)
    return found


def list_table(title, body):
    """Header and rows of the first list-table of a section."""
    start = next((number for number, line in enumerate(body) if line.strip().startswith(".. list-table::")), None)
    if start is None:
        fault(f"section {title}: no list-table")
        return None, []
    indent = len(body[start]) - len(body[start].lstrip())
    header_rows = 0
    rows = []
    for line in body[start + 1:]:
        if not line.strip():
            continue
        depth = len(line) - len(line.lstrip())
        if depth <= indent:
            break
        text = line.strip()
        option = re.match(r"^:header-rows:\s*(\d+)$", text)
        if option:
            header_rows = int(option.group(1))
        elif text.startswith(":"):
            continue
        elif text.startswith("* - "):
            rows.append([text[4:]])
        elif text == "* -":
            rows.append([""])
        elif text.startswith("- ") and rows:
            rows[-1].append(text[2:])
        elif text == "-" and rows:
            rows[-1].append("")
        elif rows:
            rows[-1][-1] += " " + text
        else:
            fault(f"section {title}: unparsed table line: {text}")
            return None, []
    if header_rows != 1 or not rows:
        fault(f"section {title}: the table has {header_rows} header rows and {len(rows)} rows, not one header and its rows")
        return None, []
    header = [plain(cell) for cell in rows[0]]
    table = []
    for number, row in enumerate(rows[1:], 1):
        if len(row) != len(header):
            fault(f"section {title}: row {number} has {len(row)} cells and the header {len(header)}")
            continue
        table.append(dict(zip(header, (plain(cell) for cell in row))))
    return header, table


def columns(title, header, required):
    lacking = [name for name in required if name not in header]
    if lacking:
        fault(f"section {title}: no column {', '.join(lacking)} in the table")
        return False
    return True


def number(text):
    try:
        return int(text.replace("_", ""), 0)
    except ValueError:
        return None


def expand(row):
    """Offsets and names of a row, one register each, as in 0x0040 to 0x0060 RULE_DATA0 to RULE_DATA8."""
    addresses = [number(part) for part in row["Address"].split(" to ")]
    names = row["Name"].split(" to ")
    if None in addresses or len(addresses) not in (1, 2) or len(names) != len(addresses):
        return None
    if len(addresses) == 1:
        return [(addresses[0], names[0])]
    first = re.match(r"^(\D+)(\d+)$", names[0])
    last = re.match(r"^(\D+)(\d+)$", names[1])
    if not first or not last or first.group(1) != last.group(1):
        return None
    count = int(last.group(2)) - int(first.group(2)) + 1
    if count < 2 or addresses[1] - addresses[0] != 4 * (count - 1):
        return None
    return [(addresses[0] + 4 * index, f"{first.group(1)}{int(first.group(2)) + index}") for index in range(count)]


def bit_range(text):
    match = BITS.match(text)
    if not match:
        return None
    high = int(match.group(1))
    low = int(match.group(2)) if match.group(2) is not None else high
    if high > 31 or low > high:
        return None
    return high, low


def read_registers(sections_found):
    body = sections_found.get(REGISTER_SECTION)
    if body is None:
        fault(f"no section {REGISTER_SECTION}")
        return []
    header, table = list_table(REGISTER_SECTION, body)
    if header is None or not columns(REGISTER_SECTION, header, REGISTER_COLUMNS):
        return []
    registers = []
    for row in table:
        expanded = expand(row)
        problem = None
        if expanded is None:
            problem = f"address {row['Address']} and name {row['Name']}"
        elif row["Access"] not in ACCESS:
            problem = f"access {row['Access']}"
        elif not row["Reset"] and row["Access"] != "WO":
            problem = "no reset value"
        elif row["Reset"] and number(row["Reset"]) is None:
            problem = f"reset {row['Reset']}"
        elif not all(address % 4 == 0 and address < 1 << 16 and NAME.match(name) for address, name in expanded):
            problem = f"address {row['Address']} and name {row['Name']}"
        if problem:
            fault(f"section {REGISTER_SECTION}: unparsed row {row['Name'] or row['Address']} ({problem})")
            continue
        reset = number(row["Reset"]) if row["Reset"] else None
        for address, name in expanded:
            registers.append({"offset": address, "name": name, "access": row["Access"],
                              "domain": row.get("Domain", "-") or "-", "reset": reset,
                              "description": row["Description"]})

    # one register to an offset and a name
    offsets, names = {}, set()
    for register in registers:
        if register["offset"] in offsets:
            fault(f"section {REGISTER_SECTION}: {offsets[register['offset']]} and {register['name']} "
                  f"share offset 0x{register['offset']:04X}")
        if register["name"] in names:
            fault(f"section {REGISTER_SECTION}: two registers named {register['name']}")
        offsets[register["offset"]] = register["name"]
        names.add(register["name"])
    return registers


def read_fields(sections_found, register):
    title = FIELD_SECTIONS[register["name"]]
    body = sections_found.get(title)
    if body is None:
        fault(f"no section {title}")
        return []
    header, table = list_table(title, body)
    if header is None or not columns(title, header, FIELD_COLUMNS):
        return []
    fields = []
    used = {}
    for row in table:
        bits = bit_range(row["Bit"])
        access = row.get("Access") or register["access"]
        problem = None
        if bits is None:
            problem = f"bit {row['Bit']}"
        elif not FIELD_NAME.match(row["Name"]):
            problem = f"name {row['Name']}"
        elif access not in FIELD_ACCESS:
            problem = f"access {access}"
        if problem:
            fault(f"section {title}: unparsed row {row['Name'] or row['Bit']} ({problem})")
            continue
        for bit in range(bits[1], bits[0] + 1):
            if bit in used:
                fault(f"section {title}: bit {bit} is in {used[bit]} and {row['Name']}")
            used[bit] = row["Name"]
        fields.append({"bits": bits, "name": row["Name"], "access": access,
                       "reset": number(row["Reset"]) if row.get("Reset") else None, "description": row["Meaning"]})
    return fields


# the release's RTL: identity, decoded offsets with their access, and STATUS bits

def read_rtl(folder):
    axi = os.path.join(folder, "acl_control_axi.sv")
    core = os.path.join(folder, "acl_control_core.sv")
    design = {"files": [axi, core]}
    for path in (axi, core):
        if not os.path.isfile(path):
            fault(f"no RTL {path}")
            return None
    text = open(axi).read()
    identity = re.search(r"\bIDENTITY\s*=\s*32'h([0-9a-fA-F_]+)\s*;", text)
    decode = re.search(r"^\s*case\s*\(\s*address\s*\)(.*?)^\s*endcase\b", text, re.S | re.M)
    if not identity or not decode:
        fault(f"{axi}: no {'IDENTITY' if not identity else 'address decode'}")
        return None
    design["identity"] = int(identity.group(1).replace("_", ""), 16)
    design["access"] = {}
    for labels, body in re.findall(r"^\s*((?:16'h[0-9a-fA-F]+\s*,\s*)*16'h[0-9a-fA-F]+)\s*:\s*begin(.*?)^\s*end\b",
                                   decode.group(1), re.S | re.M):
        if re.search(r"\bdecode_error\s*=\s*request_write\s*;", body):
            access = "RO"
        elif re.search(r"\bdecode_\w+\s*=\s*request_write\s*;", body):
            access = "WO"
        elif re.search(r"\bdecode_\w+\s*=\s*1'b1\s*;", body):
            access = "RW"
        else:
            fault(f"{axi}: no access of {labels.strip()} in the address decode")
            continue
        for label in re.findall(r"16'h([0-9a-fA-F]+)", labels):
            design["access"][int(label, 16)] = access
    if not design["access"]:
        fault(f"{axi}: no offset in the address decode")
        return None

    text = open(core).read()
    status = re.search(r"\bif\s*\(\s*request_status\s*\)\s*begin(.*?)^\s*end\b", text, re.S | re.M)
    if not status:
        fault(f"{core}: no STATUS read data")
        return None
    design["status"] = set()
    for high, low in re.findall(r"\bread_data\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]\s*=", status.group(1)):
        low = low or high
        design["status"].update(range(int(low), int(high) + 1))
    if not design["status"]:
        fault(f"{core}: no STATUS bit in the read data")
        return None
    return design


def compare(registers, fields, design):
    documented = {register["offset"]: register for register in registers}
    for offset, access in sorted(design["access"].items()):
        register = documented.get(offset)
        if register is None:
            fault(f"offset 0x{offset:04X} is decoded in the RTL and not in the table")
        elif register["access"] != access:
            fault(f"{register['name']}: {register['access']} in the table, {access} in the RTL")
    for offset, register in sorted(documented.items()):
        if offset not in design["access"]:
            fault(f"{register['name']}: offset 0x{offset:04X} is in the table and not decoded in the RTL")
    identity = next((register for register in registers if register["name"] == "ID"), None)
    if identity is not None and identity["reset"] != design["identity"]:
        fault(f"ID: {value_text(identity['reset'])} in the table, {value_text(design['identity'])} in the RTL")
    documented_bits = set()
    for field in fields.get("STATUS", []):
        documented_bits.update(range(field["bits"][1], field["bits"][0] + 1))
    for bit in sorted(design["status"] - documented_bits):
        fault(f"STATUS: bit {bit} is read in the RTL and is in no field of the table")
    for bit in sorted(documented_bits - design["status"]):
        fault(f"STATUS: bit {bit} is a field of the table and is not read in the RTL")


def bits_text(bits):
    return str(bits[0]) if bits[0] == bits[1] else f"{bits[0]}:{bits[1]}"


def value_text(value):
    return "-" if value is None else f"0x{value:08X}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", required=True, help="the interface specification, in reStructuredText")
    parser.add_argument("--rtl", help="the release's RTL folder, whose decode, identity and STATUS bits must agree")
    parser.add_argument("--out", required=True, help="the register map to write, tab-separated")
    args = parser.parse_args()

    if not os.path.isfile(args.doc):
        fault(f"no document {args.doc}")
        print(f"REGISTER MAP FAIL: {args.doc} cannot be read")
        return 1
    print(f"source {args.doc} sha256 {digest(args.doc)}")
    found = sections(open(args.doc).read().splitlines())
    registers = read_registers(found)
    fields = {}
    for register in registers:
        if register["name"] in FIELD_SECTIONS:
            fields[register["name"]] = read_fields(found, register)
    identity = next((register for register in registers if register["name"] == "ID"), None)
    if registers and identity is None:
        fault(f"section {REGISTER_SECTION}: no register ID")
    for name in FIELD_SECTIONS:
        if registers and name not in fields:
            fault(f"section {REGISTER_SECTION}: no register {name}")

    if args.rtl:
        design = read_rtl(args.rtl)
        if design:
            for path in design["files"]:
                print(f"rtl {path} sha256 {digest(path)}")
            if registers:
                compare(registers, fields, design)

    if os.path.exists(args.out):
        os.remove(args.out)
    if faults or not registers:
        print(f"REGISTER MAP FAIL: {len(faults)} faults in {args.doc}; no map is written")
        return 1

    lines = ["\t".join(COLUMNS)]
    for register in sorted(registers, key=lambda register: register["offset"]):
        offset = f"0x{register['offset']:04X}"
        lines.append("\t".join((offset, register["name"], "31:0", register["access"], register["domain"],
                                value_text(register["reset"]), register["description"])))
        for field in sorted(fields.get(register["name"], []), key=lambda field: field["bits"][1]):
            lines.append("\t".join((offset, f"{register['name']}.{field['name']}", bits_text(field["bits"]),
                                    field["access"], register["domain"], value_text(field["reset"]),
                                    field["description"])))
    with open(args.out + ".new", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(args.out + ".new", args.out)
    counted = sum(len(entries) for entries in fields.values())
    checked = ", decode, identity and STATUS bits as in the RTL" if args.rtl else ""
    print(f"REGISTER MAP PASS: {len(registers)} registers and {counted} fields from {args.doc}, "
          f"ID {value_text(identity['reset'])}{checked}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
