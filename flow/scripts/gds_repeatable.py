"""Clears the library and structure dates of a GDS in place"""

import os
import sys

BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
DATE_RECORD_LENGTH = 28


def main():
    path = sys.argv[1]
    with open(path, "rb") as stream:
        data = bytearray(stream.read())

    # Walk the records, so that no date-like bytes inside a shape are touched
    position = 0
    cleared = 0
    ended = False
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        kind = data[position + 2]
        if length < 4 or position + length > len(data):
            sys.exit(f"{path}: broken record at byte {position}")
        if kind in (BGNLIB, BGNSTR):
            if length != DATE_RECORD_LENGTH:
                sys.exit(f"{path}: date record of {length} bytes at byte {position}")
            data[position + 4:position + length] = bytes(length - 4)
            cleared += 1
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        sys.exit(f"{path}: no end of library")

    temporary = path + ".dates"
    with open(temporary, "wb") as stream:
        stream.write(data)
    os.replace(temporary, path)
    print(f"{path}: dates cleared in {cleared} records")


if __name__ == "__main__":
    main()
