# ============================================================================
# gds_clear_dates.py   GDS library and structure dates set to zero
# ============================================================================

# The stream writer stamps BGNLIB and BGNSTR with the time of writing, so
# two builds of one layout never match byte for byte. Every other record is
# left as written. Zero is the date that KLayout itself writes when its
# time stamps are turned off.

import os
import struct
import sys

# Record types
HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05

DATED_RECORD_LENGTH = 28


def clear_dates(data, path):
    offset = 0
    cleared = 0
    record_type = None
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"gds_clear_dates: {path} ends inside a record header at byte {offset}")
        length, record_type = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            sys.exit(f"gds_clear_dates: {path} has a record of length {length} at byte {offset}")
        if offset == 0 and record_type != HEADER:
            sys.exit(f"gds_clear_dates: {path} does not begin with a HEADER record")
        if record_type in (BGNLIB, BGNSTR):
            if length != DATED_RECORD_LENGTH:
                sys.exit(f"gds_clear_dates: {path} has a date record of length {length} at byte {offset}")
            data[offset + 4:offset + length] = bytes(length - 4)
            cleared += 1
        offset += length
        if record_type == ENDLIB:
            break
    if record_type != ENDLIB:
        sys.exit(f"gds_clear_dates: {path} has no ENDLIB record")
    return cleared


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gds_clear_dates.py FILE.gds")
    path = sys.argv[1]
    with open(path, "rb") as stream:
        data = bytearray(stream.read())
    cleared = clear_dates(data, path)

    # Rewritten beside the file and moved over it, so that a failed run
    # never leaves half a GDS
    temporary = f"{path}.dates"
    with open(temporary, "wb") as stream:
        stream.write(data)
    os.replace(temporary, path)
    print(f"gds_clear_dates: {cleared} dates cleared in {path}")


if __name__ == "__main__":
    main()
