#!/usr/bin/env python3
import argparse
import pathlib
import struct

BGNLIB = 0x01
BGNSTR = 0x05


def main():
    parser = argparse.ArgumentParser(description="Zero the dates of a GDSII stream in place, so that equal layouts give equal files.")
    parser.add_argument("gds")
    args = parser.parse_args()

    path = pathlib.Path(args.gds)
    data = bytearray(path.read_bytes())
    offset = 0
    cleared = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, offset)
        # The stream may end in zero padding after ENDLIB.
        if length < 4:
            break
        if kind in (BGNLIB, BGNSTR):
            data[offset + 4:offset + length] = bytes(length - 4)
            cleared += 1
        offset += length
    path.write_bytes(data)
    print(f"{path}: dates of {cleared} records cleared")


if __name__ == "__main__":
    main()
