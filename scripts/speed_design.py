#!/usr/bin/env python3
"""Write the design.json of the release 1.3 copy of the sources.

    python3 scripts/speed_design.py FROM COPY

FROM is the folder of the release 1.2 copy (build/gating/src) and COPY the 1.3 copy made from it.
Every path under FROM becomes the same path under COPY, as scripts/gating_design.py does for 1.2.
The flow's SDCs become release 1.3's (one a mode), the core clock's period and target 0.8333 ns (1,200 MHz),
and every bench run gets +period_ns=0.830 ahead of the one that sign-off appends: the locked
bench's gyro run needs fabric edges in every phase bin of the core clock, which a core period of
833.3 ps against the fabric's 5,000 ps does not give within its tries (the specification of the
copy, Release 1.3). The bench reads the first +period_ns, and 0.830 lies within 1% of 0.8333.
It fails, and writes nothing, where gating_design.py would, or where the copy's design file does
not have the clocks and runs that this change expects.
"""

import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gating_design import Unexpected, moved  # noqa: E402

FLOW = {"config": "flow/settings.tcl", "sdc": ["constraints/speed/palmela_ofe_func.sdc", "constraints/speed/palmela_ofe_shift.sdc"]}
CORE_PORT = "clk_core"
CORE_PERIOD_NS = 0.8333
BENCH_PERIOD = "+period_ns=0.830"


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
        if "flow" not in out:
            raise Unexpected("design.json has no flow table")
        for path in [FLOW["config"], *FLOW["sdc"]]:
            if not os.path.isfile(path):
                raise Unexpected(f"flow: {path} does not exist")
        out["flow"] = FLOW
        clocks = out.get("clocks") or []
        if not clocks or clocks[0].get("port") != CORE_PORT:
            raise Unexpected(f"the first clock is not {CORE_PORT}")
        clocks[0]["period_ns"] = CORE_PERIOD_NS
        clocks[0]["target_ns"] = CORE_PERIOD_NS
        runs = out["bench"]["plusargs"]
        if not runs or any("period_ns" in run for run in runs):
            raise Unexpected("the bench runs are missing or already name a period")
        out["bench"]["plusargs"] = [f"{run} {BENCH_PERIOD}" for run in runs]
        text = json.dumps(out, indent=2)
        if source + "/" in text:
            raise Unexpected(f"{source}/ is still named in the result")
    except (Unexpected, OSError, ValueError, KeyError) as error:
        print(f"speed_design.py: {error}", file=sys.stderr)
        return 1

    target = os.path.join(copy, "design.json")
    with open(target + ".new", "w") as handle:
        handle.write(text + "\n")
    os.replace(target + ".new", target)
    print(f"speed_design.py: wrote {target}: {len(out['files'])} RTL files, core clock {CORE_PERIOD_NS} ns, "
          f"{len(runs)} bench runs at {BENCH_PERIOD} under {copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
