#!/usr/bin/env python3
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def clear_dates(path):
    with open(path, "rb") as file:
        data = bytearray(file.read())
    position = 0
    cleared = 0
    ended = False
    while position + 4 <= len(data):
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record of length {length} at byte {position}")
        if record in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"{path}: date record of length {length} at byte {position}")
            data[position + 4:position + 28] = bytes(24)
            cleared += 1
        position += length
        if record == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    if cleared < 2:
        raise ValueError(f"{path}: {cleared} date records, expected a library and a structure")
    with open(path, "wb") as file:
        file.write(data)
    return cleared


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: gds_dates.py FILE.gds ...")
    for path in sys.argv[1:]:
        try:
            cleared = clear_dates(path)
        except (OSError, ValueError) as error:
            sys.exit(f"gds_dates: {error}")
        print(f"{path}: dates cleared in {cleared} records")


if __name__ == "__main__":
    main()
