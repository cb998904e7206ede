#!/usr/bin/env python3
"""Hold the SLVT share of the standard cells in a palmela_ofe DEF to its ceiling."""

import argparse
import re
import sys

from check_floorplan import load_settings, read_lef_masters, words

SLVT_CEILING_PCT = 28.0
VT_ORDER = ("L", "R", "SL")
NOT_COUNTED = ("CORE WELLTAP", "CORE SPACER")


def read_components(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        raise ValueError(f"{path} has no COMPONENTS section")
    declared = int(section.group(1))
    components = []
    for item in section.group(2).split(";"):
        item = item.strip()
        if not item:
            continue
        fields = item.split()
        if len(fields) < 3 or fields[0] != "-":
            raise ValueError(f"unparsed component: {item[:80]}")
        components.append((fields[1], fields[2]))
    if len(components) != declared:
        raise ValueError(f"{path} declares {declared} components and lists {len(components)}")
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--limit", type=float, default=SLVT_CEILING_PCT, help="SLVT ceiling in percent of standard cells")
    args = parser.parse_args()

    try:
        settings = load_settings(args.settings)
        masters = read_lef_masters(words(settings["cell_lefs"]) + words(settings["macro_lefs"]))
        components = read_components(args.def_file)
    except (OSError, ValueError, KeyError) as error:
        print(f"vt mix: cannot run: {error}")
        print("vt mix: FAIL")
        return 2

    counts = {vt: 0 for vt in VT_ORDER}
    skipped = {"taps, fill and decap": 0, "macros": 0}
    unknown = []
    for name, master_name in components:
        master = masters.get(master_name)
        if master is None:
            unknown.append(f"{name} ({master_name}) has no LEF master")
            continue
        if master["class"].startswith(("BLOCK", "PAD", "RING")):
            skipped["macros"] += 1
            continue
        if master["class"] in NOT_COUNTED or re.match(r"(TAPCELL|FILLER|DECAP)", master_name):
            skipped["taps, fill and decap"] += 1
            continue
        vt = re.search(r"_ASAP7_75t_(\w+)$", master_name)
        if not master["class"].startswith("CORE") or vt is None or vt.group(1) not in counts:
            unknown.append(f"{name} ({master_name}, class {master['class']}) has no threshold voltage")
            continue
        counts[vt.group(1)] += 1

    if unknown:
        for line in unknown[:10]:
            print(f"unparsed: {line}")
        print(f"vt mix: {len(unknown)} components could not be classed")
        print("vt mix: FAIL")
        return 2

    total = sum(counts.values())
    if total == 0:
        print("vt mix: no standard cells in the DEF")
        print("vt mix: FAIL")
        return 2

    print(f"standard cells: {total} ({skipped['taps, fill and decap']} taps, fill and decap and {skipped['macros']} macros not counted)")
    for vt in VT_ORDER:
        print(f"  {vt + 'VT':<5} {counts[vt]:>7}  {100 * counts[vt] / total:5.1f}%")
    share = 100 * counts["SL"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"SLVT share: {share:.1f}% of {total} cells, limit {args.limit:.1f}%: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
