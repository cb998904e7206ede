#!/usr/bin/env python3
"""Compare rebuilt release layouts with their released sha256.

    python3 scripts/check_released.py [--build DIR] [--records DIR] TABLE

TABLE lists, a line each, a release, a file below the build folder, its
released sha256 and the run record that gives the first eight hex digits of
that value (as "813a0248..."). Each line is checked twice: the rebuilt file's
sha256 must equal the value, and the run record must hold the value's prefix,
so that a value typed wrong in the table fails too. It prints one line a file
and fails on any mismatch, a missing file or record, an unparsed line or an
empty table.
"""

import argparse
import hashlib
import os
import re
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table")
    parser.add_argument("--build", default="build")
    parser.add_argument("--records", default=".", help="folder that the record paths count from")
    args = parser.parse_args()
    failed = 0
    checked = 0
    try:
        lines = open(args.table).read().splitlines()
    except OSError as error:
        print(f"released: cannot read {args.table}: {error}: FAIL")
        return 1
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not re.fullmatch(r"[0-9a-f]{64}", fields[2]):
            print(f"released: {args.table}:{number}: unparsed line {line!r}: FAIL")
            failed += 1
            continue
        release, name, value, record = fields
        checked += 1
        path = os.path.join(args.build, name)
        prefix = value[:8]
        try:
            recorded = f"{prefix}..." in open(os.path.join(args.records, record)).read()
        except OSError as error:
            print(f"released {release} {name}: cannot read the record {record}: {error}: FAIL")
            failed += 1
            continue
        if not recorded:
            print(f"released {release} {name}: {record} gives no prefix {prefix}...: FAIL")
            failed += 1
            continue
        if not os.path.isfile(path):
            print(f"released {release} {name}: no file {path}: FAIL")
            failed += 1
            continue
        found = digest(path)
        verdict = "PASS" if found == value else "FAIL"
        failed += verdict == "FAIL"
        print(f"released {release} {name}: {found} against {value[:16]}... ({record}): {verdict}")
    if checked == 0:
        print(f"released: {args.table} lists no file: FAIL")
        return 1
    print(f"released layouts: {checked - failed} of {checked} files equal their released sha256: "
          f"{'PASS' if failed == 0 else 'FAIL'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
