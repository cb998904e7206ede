"""Copy of a flat netlist with some ports turned into inner wires."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        raise SystemExit(f"{args.netlist}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.ports if port not in names]
    if missing:
        raise SystemExit(f"{args.netlist}: no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in args.ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in args.ports:
        declaration = re.compile(r"^(\s*)(?:input|output|inout)(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            raise SystemExit(f"{args.netlist}: no declaration of port {port}")

    with open(args.output, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
