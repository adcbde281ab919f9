#!/usr/bin/env python3
# Content digests of build products. A GDS file carries the time it was written in its library
# header and in every structure, so its digest is taken with those dates set to zero; every other
# file is hashed as it stands. 'write FILES' prints one line a file, 'check LIST' compares them.
import hashlib
import struct
import sys

GDS_DATED_RECORDS = (0x01, 0x05)


def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {position}")
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        record = data[position:position + length]
        if kind in GDS_DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        position += length
        if kind == 0x04:
            break
    return digest.hexdigest()


def digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("write", "check"):
        sys.exit("usage: same_content.py write FILE... | check LIST")
    if sys.argv[1] == "write":
        for path in sys.argv[2:]:
            print(f"{digest(path)}  {path}")
        return
    failed = 0
    checked = 0
    with open(sys.argv[2]) as listing:
        for line in listing:
            if not line.strip():
                continue
            expected, path = line.split(None, 1)
            path = path.strip()
            try:
                found = digest(path)
            except (OSError, ValueError) as error:
                print(f"{path}: FAILED, {error}")
                failed += 1
                continue
            if found != expected:
                print(f"{path}: FAILED, content differs")
                failed += 1
                continue
            checked += 1
    if failed or not checked:
        sys.exit(f"{failed} of {checked + failed} files differ from {sys.argv[2]}")
    print(f"{checked} files with the content of {sys.argv[2]}")


if __name__ == "__main__":
    main()
