#!/usr/bin/env python3
"""Write the design.json of the release 1.4.1 copy of the sources.

    python3 scripts/metal_design.py FROM COPY

FROM is the folder of the release 1.3 copy (build/speed/src), which release 1.4 keeps, and COPY the
1.4.1 copy made from it. Every path under FROM becomes the same path under COPY, as
scripts/gating_design.py does for 1.2; clocks, constraints and bench runs stay release 1.3's, since
the 1.4.1 change is one of function only (the specification of the copy, Release 1.4.1). It fails,
and writes nothing, where a path of the result does not exist in the copy or FROM is still named.
"""

import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gating_design import Unexpected, moved  # noqa: E402

BENCH_RUNS = 12


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    source, copy = (argument.rstrip("/") for argument in sys.argv[1:])
    try:
        for folder in (source, copy):
            if os.path.isabs(folder) or ".." in folder.split("/") or not os.path.isdir(folder):
                raise Unexpected(f"{folder}: give an existing folder below the project root")
        with open(os.path.join(source, "design.json")) as handle:
            design = json.load(handle)
        out = moved(design, source, copy, "design.json")
        runs = out["bench"]["plusargs"]
        if len(runs) != BENCH_RUNS:
            raise Unexpected(f"the copy has {len(runs)} bench runs, where {BENCH_RUNS} were expected")
        text = json.dumps(out, indent=2)
        if source + "/" in text:
            raise Unexpected(f"{source}/ is still named in the result")
    except (Unexpected, OSError, ValueError, KeyError) as error:
        print(f"metal_design.py: {error}", file=sys.stderr)
        return 1

    target = os.path.join(copy, "design.json")
    with open(target + ".new", "w") as handle:
        handle.write(text + "\n")
    os.replace(target + ".new", target)
    print(f"metal_design.py: wrote {target}: {len(out['files'])} RTL files, {len(runs)} bench runs under {copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
