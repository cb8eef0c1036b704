#!/usr/bin/env python3
"""Content hashes of a release's layouts, written from one build and checked against another."""
import argparse
import hashlib
import os
import struct
import sys

HEADER, BGNLIB, ENDLIB, BGNSTR = 0x00, 0x01, 0x04, 0x05
DATED = {BGNLIB: "BGNLIB", BGNSTR: "BGNSTR"}
DATE_BYTES = 24
INT16 = 0x02


class GdsError(Exception):
    pass


def undated_gds(data):
    stream = bytearray(data)
    offset = 0
    while True:
        if offset == len(stream):
            raise GdsError("no ENDLIB record")
        if offset + 4 > len(stream):
            raise GdsError(f"the file ends inside the record at byte {offset}")
        length, record, kind = struct.unpack_from(">HBB", stream, offset)
        if length < 4 or length % 2:
            raise GdsError(f"record of length {length} at byte {offset}")
        if offset + length > len(stream):
            raise GdsError(f"record at byte {offset} runs past the end of the file")
        if offset == 0 and record != HEADER:
            raise GdsError("the file does not begin with a HEADER record")
        if record in DATED:
            if length != 4 + DATE_BYTES or kind != INT16:
                raise GdsError(f"{DATED[record]} at byte {offset} is not twelve 2-byte integers")
            stream[offset + 4:offset + length] = bytes(DATE_BYTES)
        offset += length
        if record == ENDLIB:
            break
    if any(stream[offset:]):
        raise GdsError(f"bytes other than padding after ENDLIB at byte {offset}")
    return stream


# A GDS carries its write time in the dates of its BGNLIB record and of
# every BGNSTR record, and a rebuild of the same layout differs from its
# release in those bytes alone. They are zeroed before hashing, and every
# other byte is hashed. DEF files and netlists are hashed as they are.
def digest(path):
    data = open(path, "rb").read()
    if path.endswith(".gds"):
        return "undated", hashlib.sha256(undated_gds(data)).hexdigest()
    return "bytes", hashlib.sha256(data).hexdigest()


def location(path, build):
    parts = path.split("/", 1)
    if parts[0] == "build" and len(parts) == 2:
        return os.path.join(build, parts[1])
    return path


def write(args):
    lines = []
    for path in args.paths:
        try:
            method, value = digest(location(path, args.build))
        except FileNotFoundError:
            sys.exit(f"FAIL {path}: no such file")
        except (OSError, GdsError) as error:
            sys.exit(f"FAIL {path}: {error}")
        lines.append(f"{value}  {method}  {path}\n")
    with open(args.out, "w") as out:
        out.writelines(lines)
    print(f"{args.out}: {len(lines)} files")
    return 0


def read_hashes(path):
    hashes = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 3 or len(fields[0]) != 64 or fields[1] not in ("bytes", "undated"):
            raise ValueError(f"{path}:{number}: not a line of digest, method and path")
        if fields[2] in hashes:
            raise ValueError(f"{path}:{number}: {fields[2]} is listed twice")
        hashes[fields[2]] = (fields[1], fields[0])
    if not hashes:
        raise ValueError(f"{path}: no hashes")
    return hashes


def check(args):
    try:
        hashes = read_hashes(args.hashes)
    except FileNotFoundError:
        print(f"LAYOUT HASHES FAIL {args.hashes}: no such file")
        return 1
    except (OSError, ValueError) as error:
        print(f"LAYOUT HASHES FAIL {args.hashes}: {error}")
        return 1

    matched = 0
    for path in args.paths:
        if path not in hashes:
            print(f"DIFFERS  {path}: not in {args.hashes}")
            continue
        try:
            found = digest(location(path, args.build))
        except FileNotFoundError:
            print(f"DIFFERS  {path}: no such file")
            continue
        except (OSError, GdsError) as error:
            print(f"DIFFERS  {path}: unreadable, {error}")
            continue
        if found == hashes[path]:
            matched += 1
            print(f"match    {path}")
        else:
            print(f"DIFFERS  {path}")
    for path in sorted(set(hashes) - set(args.paths)):
        print(f"DIFFERS  {path}: in {args.hashes} but not a layout of this release")

    total = len(set(args.paths) | set(hashes))
    verdict = "PASS" if matched == total else "FAIL"
    print(f"LAYOUT HASHES {verdict} {args.hashes}: {matched} of {total} files match")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("write", "check"):
        command = commands.add_parser(name)
        command.add_argument("--build", default="build", help="directory read in place of build/")
        command.add_argument("paths", nargs="+", help="layout files, relative to the project root")
    commands.choices["write"].add_argument("--out", required=True)
    commands.choices["check"].add_argument("--hashes", required=True)
    args = parser.parse_args()
    return write(args) if args.command == "write" else check(args)


if __name__ == "__main__":
    sys.exit(main())
