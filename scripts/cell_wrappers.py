"""Simulation wrappers that give the low and super-low threshold cells of a netlist the kit's regular-threshold models."""

import argparse
import glob
import os
import re
import sys

HEADER = re.compile(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;", re.M)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)
MASTER = re.compile(r"^\s*(\w+_ASAP7_75t_)(L|SL)\s+\\?\S+\s*\(", re.M)


def read_models(folder):
    models = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.v"))):
        text = open(path).read()
        for match in HEADER.finditer(text):
            name = match.group(1)
            body = text[match.end():text.index("endmodule", match.end())]
            directions = {}
            for direction, names in DIRECTION.findall(body):
                names = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", "", names)
                for port in names.split(","):
                    directions[port.strip()] = direction
            ports = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
            if all(port in directions for port in ports):
                models.setdefault(name, [(port, directions[port]) for port in ports])
    return models


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    models = read_models(args.models)
    masters = set()
    for netlist in args.netlists:
        masters.update(MASTER.findall(open(netlist).read()))

    lines = ["`timescale 1ns/10ps", ""]
    for prefix, threshold in sorted(masters):
        model = prefix + "R"
        if model not in models:
            sys.exit(f"no model {model} for {prefix}{threshold}")
        ports = models[model]
        names = ", ".join(port for port, _ in ports)
        lines.append(f"module {prefix}{threshold}" + (f" ({names});" if ports else ";"))
        for port, direction in ports:
            lines.append(f"    {direction} {port};")
        connections = ", ".join(f".{port}({port})" for port, _ in ports)
        lines.append(f"    {model} model ({connections});" if ports else f"    {model} model ();")
        lines.append("endmodule")
        lines.append("")
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"{len(masters)} wrapped cells in {args.out}")


if __name__ == "__main__":
    main()
