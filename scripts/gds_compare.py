#!/usr/bin/env python3
import argparse
import os
import hashlib
import struct
import sys
from array import array

NAMES = (
    "HEADER BGNLIB LIBNAME UNITS ENDLIB BGNSTR STRNAME ENDSTR BOUNDARY PATH SREF AREF TEXT LAYER "
    "DATATYPE WIDTH XY ENDEL SNAME COLROW TEXTNODE NODE TEXTTYPE PRESENTATION SPACING STRING STRANS "
    "MAG ANGLE UINTEGER USTRING REFLIBS FONTS PATHTYPE GENERATIONS ATTRTABLE STYPTABLE STRTYPE "
    "ELFLAGS ELKEY LINKTYPE LINKKEYS NODETYPE PROPATTR PROPVALUE BOX BOXTYPE PLEX BGNEXTN ENDEXTN "
    "TAPENUM TAPECODE STRCLASS RESERVED FORMAT MASK ENDMASKS LIBDIRSIZE SRFNAME LIBSECUR"
).split()
HEADER, BGNLIB, ENDLIB, BGNSTR, STRNAME, ENDSTR = 0x00, 0x01, 0x04, 0x05, 0x06, 0x07
DATES = (BGNLIB, BGNSTR)
WORD = {1: 2, 2: 2, 3: 4, 4: 4, 5: 8, 6: 1}
RECORD = struct.Struct(">HBB")


class GdsError(Exception):
    pass


def payload_fits(dtype, size):
    if dtype == 0:
        return size == 0
    if dtype == 1:
        return size == 2
    return dtype in WORD and size % WORD[dtype] == 0


def scan(path):
    try:
        with open(path, "rb") as stream:
            data = stream.read()
    except OSError as error:
        raise GdsError(f"{path}: {error.strerror}")

    offsets = array("Q")
    offset = 0
    while True:
        index = len(offsets) + 1
        if offset + 4 > len(data):
            raise GdsError(f"{path}: file ends at byte {len(data)} before ENDLIB ({index - 1} records read)")
        length, kind, dtype = RECORD.unpack_from(data, offset)
        where = f"{path}: record {index} at byte {offset}"
        if length < 4 or length % 2:
            raise GdsError(f"{where}: bad record length {length}")
        if offset + length > len(data):
            raise GdsError(f"{where}: record of {length} bytes runs past the end of the file")
        if kind >= len(NAMES):
            raise GdsError(f"{where}: unknown record type 0x{kind:02x}")
        size = length - 4
        if not payload_fits(dtype, size):
            raise GdsError(f"{where}: {NAMES[kind]} has data type {dtype} with {size} payload bytes")
        if kind in DATES and (dtype != 2 or size != 24):
            raise GdsError(f"{where}: {NAMES[kind]} is not twelve 2-byte integers")
        if index <= 2 and kind != (HEADER, BGNLIB)[index - 1]:
            raise GdsError(f"{where}: stream starts with {NAMES[kind]}, expected HEADER then BGNLIB")

        offsets.append(offset)
        offset += length
        if kind == ENDLIB:
            return data, offsets


def values(data, offset):
    length, kind, dtype = RECORD.unpack_from(data, offset)
    payload = data[offset + 4:offset + length]
    if dtype == 6:
        return [payload.rstrip(b"\0").decode("ascii", "replace")]
    if dtype in (2, 3):
        code = "h" if dtype == 2 else "i"
        return list(struct.unpack(f">{len(payload) // WORD[dtype]}{code}", payload))
    if dtype == 5:
        return [real8(payload[start:start + 8]) for start in range(0, len(payload), 8)]
    return [payload.hex()]


def real8(raw):
    mantissa = int.from_bytes(raw[1:], "big") / 2 ** 56
    value = mantissa * 16.0 ** ((raw[0] & 0x7F) - 64)
    return -value if raw[0] & 0x80 else value


def dates(data, offset):
    numbers = values(data, offset)
    stamps = []
    for stamp in (numbers[:6], numbers[6:]):
        stamps.append("{:04d}-{:02d}-{:02d} {:02d}:{:02d}:{:02d}".format(*stamp))
    return f"modified {stamps[0]}, accessed {stamps[1]}"


def explain(first, second, offset_a, offset_b):
    data_a, _ = first
    data_b, _ = second
    length_a, kind_a, dtype_a = RECORD.unpack_from(data_a, offset_a)
    length_b, kind_b, dtype_b = RECORD.unpack_from(data_b, offset_b)
    if kind_a != kind_b:
        return f"{NAMES[kind_a]} in A, {NAMES[kind_b]} in B"
    if dtype_a != dtype_b:
        return f"data type {dtype_a} in A, {dtype_b} in B"
    list_a = values(data_a, offset_a)
    list_b = values(data_b, offset_b)
    for position, (value_a, value_b) in enumerate(zip(list_a, list_b)):
        if value_a != value_b:
            return f"value {position + 1} is {value_a!r} in A, {value_b!r} in B"
    return f"{len(list_a)} values in A, {len(list_b)} in B ({length_a} and {length_b} bytes)"


def compare(first, second):
    data_a, offsets_a = first
    data_b, offsets_b = second
    structures = 0
    changed_dates = 0
    structure = "-"
    for index in range(min(len(offsets_a), len(offsets_b))):
        offset_a = offsets_a[index]
        offset_b = offsets_b[index]
        length, kind, _ = RECORD.unpack_from(data_a, offset_a)
        same_header = data_a[offset_a:offset_a + 4] == data_b[offset_b:offset_b + 4]
        same_payload = same_header and \
            data_a[offset_a + 4:offset_a + length] == data_b[offset_b + 4:offset_b + length]

        if kind == STRNAME:
            structure = values(data_a, offset_a)[0]
        if not same_payload:
            if same_header and kind in DATES:
                changed_dates += 1
            else:
                detail = explain(first, second, offset_a, offset_b)
                return (f"GDS DIFFER: first difference at record {index + 1} "
                        f"(type {NAMES[kind]}, structure {structure}): {detail}")

        if kind == BGNSTR:
            structures += 1
            structure = "-"
        elif kind == ENDSTR:
            structure = "-"
    return f"GDS SAME: {len(offsets_a)} records, {structures} structures, {changed_dates} date fields differ"


# the stream's SHA-256 with every date field zeroed, for a comparison with a layout that is
# no longer at hand
def digest(scanned):
    data, offsets = scanned
    hasher = hashlib.sha256()
    start = 0
    for offset in offsets:
        length, kind, _ = RECORD.unpack_from(data, offset)
        if kind in DATES:
            hasher.update(data[start:offset + 4])
            hasher.update(bytes(length - 4))
            start = offset + length
    last = offsets[-1]
    hasher.update(data[start:last + RECORD.unpack_from(data, last)[0]])
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", metavar="A.gds")
    parser.add_argument("second", metavar="B.gds", nargs="?")
    parser.add_argument("--expect", metavar="SHA256", help="compare A's digest without dates with this one")
    parser.add_argument("--digest", action="store_true",
                        help="print A's digest without dates as a line of sha256sum, for a hash file")
    args = parser.parse_args()
    if args.digest:
        if args.second is not None or args.expect is not None:
            parser.error("--digest takes A.gds alone")
    elif (args.second is None) == (args.expect is None):
        parser.error("give B.gds or --expect, not both")

    try:
        first = scan(args.first)
        second = scan(args.second) if args.second else None
    except GdsError as error:
        print(f"GDS ERROR: {error}")
        sys.exit(2)

    if args.digest:
        print(f"{digest(first)}  {os.path.basename(args.first)}")
        sys.exit(0)

    if second is None:
        found = digest(first)
        print(f"A {args.first}: {len(first[1])} records, BGNLIB {dates(first[0], first[1][1])}")
        same = found == args.expect.strip().lower()
        print(f"GDS {'SAME' if same else 'DIFFER'}: content without dates hashes to {found}"
              + ("" if same else f", expected {args.expect.strip()}"))
        sys.exit(0 if same else 1)

    for label, path, (data, offsets) in (("A", args.first, first), ("B", args.second, second)):
        print(f"{label} {path}: {len(offsets)} records, BGNLIB {dates(data, offsets[1])}")
    verdict = compare(first, second)
    print(verdict)
    sys.exit(0 if verdict.startswith("GDS SAME") else 1)


if __name__ == "__main__":
    main()
