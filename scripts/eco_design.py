#!/usr/bin/env python3
"""Write the design.json of an ECO copy of the sources (release 1.1).

    python3 scripts/eco_design.py COPY [--design design.json] [--out COPY/design.json]

COPY is the copy's folder relative to the project root, for instance build/eco/src, which
eco/source.mk fills with the patched sources and the regenerated vectors. The script reads the
project's design.json and writes COPY/design.json with

- every path (RTL files and include folders, bench files, include folders and data, spec, model,
  flow config and SDC) prefixed with COPY,
- +cases=COPY/tests/cases at the front of every bench run, so that the bench reads the copy's
  vectors (sign-off runs the bench from the project root),
- the run +test=rounding +seed=12 added last.

It fails, and writes nothing, on anything it does not expect: an unknown key (which might hold a
path), a path that is absolute, climbs out with '..' or does not exist in the copy, a run that
already names its vector folder or has no single +test=, a rounding run already listed, more runs
than the bench may have, or a run whose vectors the copy lacks. JSON holds no comment, so the
generated file cannot say where it comes from; eco/source.mk's rule says it instead.
"""

import argparse
import json
import os
import sys

NEW_RUN = "+test=rounding +seed=12"
RUNS_MAX = 12
CASES = "tests/cases"

# Keys of design.json, by what they hold
TOP_PATH = {"spec", "model"}
TOP_PATHS = {"files", "inc", "verilog"}
TOP_OTHER = {"top", "clocks", "reset", "more_resets", "macros", "platform", "goal", "lineage", "language",
             "defines"}
BENCH_PATHS = {"files", "inc", "data"}
BENCH_OTHER = {"top", "seconds", "defines", "timescale"}
FLOW_PATH = {"config"}
FLOW_PATHS = {"sdc"}


class Unexpected(Exception):
    pass


def prefixed(copy, path, where):
    if not isinstance(path, str) or not path:
        raise Unexpected(f"{where}: {path!r} is not a path")
    if os.path.isabs(path):
        raise Unexpected(f"{where}: {path} is absolute; design.json paths are relative to the project root")
    parts = path.replace("\\", "/").split("/")
    if ".." in parts:
        raise Unexpected(f"{where}: {path} climbs out with '..'")
    if path != os.path.normpath(path):
        raise Unexpected(f"{where}: {path} is not a plain path")
    result = f"{copy}/{path}"
    if not os.path.exists(result):
        raise Unexpected(f"{where}: {result} does not exist in the copy")
    return result


def prefixed_list(copy, value, where):
    if value is None:
        return None
    if not isinstance(value, list):
        raise Unexpected(f"{where}: expected a list of paths, found {value!r}")
    return [prefixed(copy, path, f"{where}[{index}]") for index, path in enumerate(value)]


def check_keys(table, known, where):
    if not isinstance(table, dict):
        raise Unexpected(f"{where}: expected an object, found {table!r}")
    unknown = sorted(set(table) - known)
    if unknown:
        raise Unexpected(f"{where}: unexpected keys {unknown}; teach scripts/eco_design.py whether they hold paths")


def runs(copy, plusargs):
    if not isinstance(plusargs, list) or not all(isinstance(entry, str) for entry in plusargs):
        raise Unexpected(f"bench.plusargs: expected a list of strings, found {plusargs!r}")
    if len(plusargs) + 1 > RUNS_MAX:
        raise Unexpected(f"bench.plusargs: {len(plusargs)} runs and {NEW_RUN!r} make {len(plusargs) + 1}, "
                         f"the bench may have {RUNS_MAX}")
    cases = f"{copy}/{CASES}"
    result = []
    tests = []
    for entry in plusargs + [NEW_RUN]:
        words = entry.split()
        if any(word.startswith("+cases=") for word in words):
            raise Unexpected(f"bench.plusargs: {entry!r} already names its vector folder")
        names = [word[len("+test="):] for word in words if word.startswith("+test=")]
        if len(names) != 1 or not names[0]:
            raise Unexpected(f"bench.plusargs: {entry!r} has no single +test=")
        if names[0] in tests:
            raise Unexpected(f"bench.plusargs: test {names[0]} is listed twice")
        tests.append(names[0])
        for name in ("ops.hex", "words.hex"):
            path = os.path.join(cases, names[0], name)
            if not os.path.isfile(path):
                raise Unexpected(f"bench.plusargs: {entry!r}: the copy has no {path}")
        result.append(" ".join([f"+cases={cases}"] + words))
    return result


def eco_design(design, copy):
    check_keys(design, TOP_PATH | TOP_PATHS | TOP_OTHER | {"bench", "flow"}, "design.json")
    for key in ("top", "files", "bench", "spec", "model", "flow"):
        if key not in design:
            raise Unexpected(f"design.json: no {key}")
    out = {}
    for key, value in design.items():
        if key in TOP_PATH:
            out[key] = None if value is None else prefixed(copy, value, key)
        elif key in TOP_PATHS:
            out[key] = prefixed_list(copy, value, key)
        elif key == "bench":
            check_keys(value, BENCH_PATHS | BENCH_OTHER | {"plusargs"}, "bench")
            bench = {}
            for inner, item in value.items():
                if inner in BENCH_PATHS:
                    bench[inner] = prefixed_list(copy, item, f"bench.{inner}")
                elif inner == "plusargs":
                    bench[inner] = runs(copy, item)
                else:
                    bench[inner] = item
            if f"{copy}/{CASES}" not in (bench.get("data") or []):
                raise Unexpected(f"bench.data: {CASES} is not listed, so the copy's vectors would not be")
            out[key] = bench
        elif key == "flow":
            if value is None:
                out[key] = None
                continue
            check_keys(value, FLOW_PATH | FLOW_PATHS, "flow")
            flow = {}
            for inner, item in value.items():
                if inner in FLOW_PATH:
                    flow[inner] = None if item is None else prefixed(copy, item, f"flow.{inner}")
                else:
                    flow[inner] = prefixed_list(copy, item, f"flow.{inner}")
            out[key] = flow
        else:
            out[key] = value
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("copy", help="the copy's folder, relative to the project root (e.g. build/eco/src)")
    parser.add_argument("--design", default="design.json", help="the design.json to start from")
    parser.add_argument("--out", help="where to write (default: COPY/design.json)")
    args = parser.parse_args()

    copy = args.copy.rstrip("/")
    try:
        if not copy or os.path.isabs(copy) or ".." in copy.split("/") or copy != os.path.normpath(copy) \
                or copy == ".":
            raise Unexpected(f"copy folder {args.copy!r}: give a plain path below the project root")
        if any(character.isspace() for character in copy):
            raise Unexpected(f"copy folder {args.copy!r} holds white space, which would split the plusargs")
        if not os.path.isdir(copy):
            raise Unexpected(f"copy folder {copy} does not exist")
        with open(args.design) as handle:
            design = json.load(handle)
        out = eco_design(design, copy)
    except (Unexpected, OSError, ValueError) as error:
        print(f"eco_design.py: {error}", file=sys.stderr)
        return 1

    target = args.out or os.path.join(copy, "design.json")
    temporary = target + ".new"
    with open(temporary, "w") as handle:
        json.dump(out, handle, indent=2)
        handle.write("\n")
    os.replace(temporary, target)
    print(f"eco_design.py: wrote {target}: {len(out['files'])} RTL files and "
          f"{len(out['bench']['plusargs'])} bench runs under {copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
