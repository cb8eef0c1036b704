#!/usr/bin/env python3
"""The case's GDS: a cell and the block that places it, written at a given time."""
import argparse
import datetime
import struct

HEADER, BGNLIB, LIBNAME, UNITS, ENDLIB = 0x0002, 0x0102, 0x0206, 0x0305, 0x0400
BGNSTR, STRNAME, ENDSTR = 0x0502, 0x0606, 0x0700
BOUNDARY, SREF, LAYER, DATATYPE, XY, ENDEL, SNAME = 0x0800, 0x0A00, 0x0D02, 0x0E02, 0x1003, 0x1100, 0x1206


def record(kind, data=b""):
    return struct.pack(">HH", 4 + len(data), kind) + data


def text(value):
    data = value.encode()
    return data + b"\0" * (len(data) % 2)


# eight-byte excess-64 base-16 real of the stream format
def real8(value):
    exponent = 64
    while value >= 1:
        value /= 16
        exponent += 1
    while value < 1 / 16:
        value *= 16
        exponent -= 1
    return struct.pack(">Q", (exponent << 56) | round(value * 2 ** 56))


def dates(time):
    fields = (time.year, time.month, time.day, time.hour, time.minute, time.second)
    return struct.pack(">12h", *fields, *fields)


def box(layer, x0, y0, x1, y1):
    points = (x0, y0, x1, y0, x1, y1, x0, y1, x0, y0)
    return (record(BOUNDARY) + record(LAYER, struct.pack(">h", layer)) + record(DATATYPE, struct.pack(">h", 0))
            + record(XY, struct.pack(">10i", *points)) + record(ENDEL))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--time", default="2026-12-23T20:19:55", help="write time held in the dates")
    parser.add_argument("--width", type=int, default=432, help="cell width in database units")
    parser.add_argument("--cut", type=int, default=0, help="bytes left off the end of the file")
    args = parser.parse_args()

    stamp = dates(datetime.datetime.fromisoformat(args.time))
    stream = record(HEADER, struct.pack(">h", 600)) + record(BGNLIB, stamp) + record(LIBNAME, text("block"))
    stream += record(UNITS, real8(0.00025) + real8(0.25e-9))

    stream += record(BGNSTR, stamp) + record(STRNAME, text("cell"))
    stream += box(1, 0, 0, args.width, 1080) + record(ENDSTR)

    stream += record(BGNSTR, stamp) + record(STRNAME, text("block"))
    stream += box(235, 0, 0, 43200, 43200)
    stream += record(SREF) + record(SNAME, text("cell")) + record(XY, struct.pack(">2i", 8640, 4320)) + record(ENDEL)
    stream += record(ENDSTR) + record(ENDLIB)

    with open(args.out, "wb") as out:
        out.write(stream[:len(stream) - args.cut])


if __name__ == "__main__":
    main()
