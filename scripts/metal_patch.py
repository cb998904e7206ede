#!/usr/bin/env python3
"""Metal-only patch of release 1.4's routed netlist for the 1.4.1 roll pivot.

The pivot row of the roll term moves from the constant of the old RTL to
floor(ROWS / 2). The old netlist sees the row register only through a small
cone of gates that depend on nothing else; we find the pins where that cone
enters the rest of the changed registers' logic, build the new offset from the
spare cells that metal/plan.json names, and rewire those pins. Each rewired
gate is checked against the old gate with the row replaced by
row + old pivot - floor(ROWS / 2), over every row, ROWS and other input. The
whole patched netlist is then compared with the resynthesized patched RTL at
every register, macro and port input (random words, and z3 on the changed
ones); sign-off's equivalence check is the proof.
"""

import argparse
import itertools
import json
import re
import sys
from collections import defaultdict

import eco_patch as base

ROW_BITS = 6
SPACE = 1 << (2 * ROW_BITS)
FULL = (1 << SPACE) - 1


def variable(bit):
    return sum(1 << k for k in range(SPACE) if (k >> bit) & 1)


def table_of(values):
    return sum(1 << k for k, value in enumerate(values) if value)


def arithmetic(old_pivot):
    """Truth tables, over row y and ROWS r, of the signals that plan.json may claim."""
    tables = {}
    rows_of = [(k & 63, k >> 6) for k in range(SPACE)]
    for bit in range(ROW_BITS):
        tables[f"y{bit}"] = table_of((y >> bit) & 1 for y, _ in rows_of)
    for bit in range(ROW_BITS - 1):
        tables[f"h{bit}"] = table_of((r >> (bit + 1)) & 1 for _, r in rows_of)
    for bit in range(ROW_BITS):
        tables[f"d{bit}"] = table_of((((y - (r >> 1)) % 64) >> bit) & 1 for y, r in rows_of)
        tables[f"t{bit}"] = table_of((((y >> bit) ^ (r >> (bit + 1))) & 1) if bit < 5 else (y >> bit) & 1
                                     for y, r in rows_of)
        # borrow into bit, generate and propagate of bit
        tables[f"b{bit}"] = table_of(((y % (1 << bit)) < ((r >> 1) % (1 << bit))) for y, r in rows_of)
    for bit in range(ROW_BITS - 1):
        y_bit, h_bit = tables[f"y{bit}"], tables[f"h{bit}"]
        tables[f"g{bit}"] = ~y_bit & h_bit & FULL
        tables[f"p{bit}"] = (~y_bit | h_bit) & FULL
    tables[f"b{ROW_BITS}"] = table_of(y < (r >> 1) for y, r in rows_of)
    shifted = [(y + old_pivot - (r >> 1)) % 64 for y, r in rows_of]
    return tables, shifted


def polarity(tables, name):
    if name.startswith("~"):
        return ~tables[name[1:]] & FULL
    return tables[name]


def register_bits(layout, model, prefix):
    """Output net and its sense (True for Q, False for QN) of each bit of a register."""
    found = {}
    pattern = re.compile(re.escape(prefix) + r"\[(\d+)\]")
    for name, inst in layout.instances.items():
        match = pattern.match(name)
        if not match or model.kind(name) != "sequential":
            continue
        pins = inst["pins"]
        if "Q" in pins:
            found[int(match.group(1))] = (pins["Q"], True)
        elif "QN" in pins:
            found[int(match.group(1))] = (pins["QN"], False)
        else:
            raise ValueError(f"{name} has no Q or QN")
    return found


def inverted(layout, model, net):
    """Output of an inverter that the net already drives."""
    for cell, pin in model.loads.get(net, []):
        master = layout.instances[cell]["master"]
        if master.startswith("INV") and pin == "A":
            return layout.instances[cell]["pins"]["Y"]
    return None


def pins_of(library, master, direction):
    return [p for p, info in library[master]["pins"].items() if info["direction"] == direction]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout", required=True, help="netlist of release 1.4's final layout")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of release 1.4's final layout")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--macro-lef", action="append", required=True)
    parser.add_argument("--ignore-sink", action="append", default=[])
    parser.add_argument("--layout-only", action="append", default=[],
                        help="layout sinks that the new netlist lacks by design, such as the clock gates split in the layout")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.plan) as handle:
        plan = json.load(handle)
    base.read_macro_pins(args.macro_lef)
    library = base.read_liberty(args.lib)
    layout = base.Netlist(args.layout)
    new = base.Netlist(args.new)
    masters = {i["master"] for i in layout.instances.values()} | {i["master"] for i in new.instances.values()}
    base.prepare_functions(library, masters)
    old_model = base.Model(layout, library)
    new_model = base.Model(new, library)

    def ignored(key):
        return any(re.fullmatch(p.replace("*", ".*"), f"{key[0]}/{key[1]}") for p in args.ignore_sink)

    # Registers whose input function the RTL change alters
    old_sinks = {k: v for k, v in base.sinks(old_model).items() if not ignored(k)}
    new_sinks = {k: v for k, v in base.sinks(new_model).items() if not ignored(k)}
    def layout_own(key):
        return key[0].startswith(args.spare_prefix) or any(
            re.fullmatch(p.replace("*", ".*"), f"{key[0]}/{key[1]}") for p in args.layout_only)

    layout_only = sorted(k for k in old_sinks if k not in new_sinks and not layout_own(k))
    new_only = sorted(k for k in new_sinks if k not in old_sinks)
    if layout_only or new_only:
        sys.exit(f"sinks of one netlist only: layout {layout_only[:5]}, new {new_only[:5]}")
    prover = base.Prover()
    changed = []
    for key, net in sorted(new_sinks.items()):
        if new_model.evaluate(net) != old_model.evaluate(old_sinks[key]):
            changed.append(key)
        elif key[0].startswith(tuple(plan["scope"])):
            if not prover.equal(prover.symbol(new_model, "new", net), prover.symbol(old_model, "layout", old_sinks[key])):
                changed.append(key)
    registers = sorted({re.sub(r"\[\d+\].*", "", key[0]) for key in changed})
    print(f"metal_patch: {len(changed)} register inputs change: {', '.join(registers)}")
    if not changed:
        sys.exit("metal_patch: the new netlist changes nothing")

    # Row and ROWS registers, each bit in both senses
    rows_of_row = register_bits(layout, old_model, plan["row_register"])
    rows_of_rows = register_bits(layout, old_model, plan["rows_register"])
    if sorted(rows_of_row) != list(range(ROW_BITS)) or sorted(rows_of_rows) != list(range(ROW_BITS)):
        sys.exit("metal_patch: the row or ROWS register does not have six bits in the layout")
    signals = {}
    row_outputs = {}
    for prefix, found, shift in (("y", rows_of_row, 0), ("h", rows_of_rows, 1)):
        for bit in range(shift, ROW_BITS):
            net, sense = found[bit]
            other = inverted(layout, old_model, net)
            if other is None:
                sys.exit(f"metal_patch: no inverter on {net}, bit {bit} of {prefix}")
            true_net, false_net = (net, other) if sense else (other, net)
            signals[f"{prefix}{bit - shift}"] = true_net
            signals[f"n{prefix}{bit - shift}"] = false_net
            if prefix == "y":
                row_outputs[net] = (bit, sense)

    # The row's own cone: nets that depend on the row register alone
    tables, shifted = arithmetic(plan["old_pivot"])
    own = {}

    def own_table(net):
        net = layout.resolve(net)
        if net in own:
            return own[net]
        if net in row_outputs:
            bit, sense = row_outputs[net]
            own[net] = tables[f"y{bit}"] if sense else ~tables[f"y{bit}"] & FULL
            return own[net]
        own[net] = None
        if net not in old_model.driver:
            return None
        cell, pin = old_model.driver[net]
        if old_model.kind(cell) != "logic":
            return None
        inst = layout.instances[cell]
        inputs = pins_of(library, inst["master"], "input")
        values = [own_table(inst["pins"][p]) for p in inputs]
        if any(value is None for value in values):
            return None
        own[net] = base.FUNCTIONS[(inst["master"], pin)](*values) & FULL
        return own[net]

    cone = set()
    stack = [old_sinks[key] for key in changed]
    while stack:
        net = layout.resolve(stack.pop())
        if net not in old_model.driver:
            continue
        cell, _ = old_model.driver[net]
        if cell in cone or old_model.kind(cell) != "logic":
            continue
        cone.add(cell)
        inst = layout.instances[cell]
        stack.extend(inst["pins"][p] for p in pins_of(library, inst["master"], "input"))
    boundary = defaultdict(list)
    for cell in sorted(cone):
        inst = layout.instances[cell]
        inputs = pins_of(library, inst["master"], "input")
        if all(own_table(inst["pins"][p]) is not None for p in inputs):
            continue
        for pin in inputs:
            if own_table(inst["pins"][pin]) is not None:
                boundary[cell].append(pin)
    print(f"metal_patch: {sum(len(p) for p in boundary.values())} pins of {len(boundary)} gates take the row's own cone")

    # New offset logic on the spares, each signal checked against its claim
    def_text = open(args.def_path).read()
    placed = {m.group(1): (m.group(2), int(m.group(3)) / 1000, int(m.group(4)) / 1000)
              for m in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(\d+)\s+(\d+)\s*\)", def_text, re.M)}
    edits = []
    nets_new = []
    used = []
    for entry in plan["cells"]:
        spare = entry["spare"]
        if not spare.startswith(args.spare_prefix) or spare not in layout.instances:
            sys.exit(f"metal_patch: {spare} is not a spare cell of the layout")
        inst = layout.instances[spare]
        master = inst["master"]
        inputs = pins_of(library, master, "input")
        outputs = pins_of(library, master, "output")
        output = entry.get("output", outputs[0] if len(outputs) == 1 else None)
        if output not in outputs or sorted(entry["pins"]) != sorted(inputs):
            sys.exit(f"metal_patch: {spare} ({master}) has inputs {inputs} and outputs {outputs}")
        for pin in inputs:
            if not re.fullmatch(re.escape(args.spare_prefix) + r".*_(hi|lo)", inst["pins"].get(pin, "")):
                sys.exit(f"metal_patch: {spare}/{pin} is not on its group's tie net, so the spare is in use")
        for pin in inputs:
            if entry["pins"][pin] not in signals:
                sys.exit(f"metal_patch: {spare}/{pin} takes {entry['pins'][pin]}, which no earlier cell or register gives")
        used.append((entry, master, inputs, output))
        signals[entry["signal"]] = f"metal_{entry['signal'].replace('~', 'n')}"
    # Tables of every signal: registers from the arithmetic, cells in order
    known = {}
    for name in list(signals):
        if re.fullmatch(r"n?[yh]\d", name):
            known[name] = polarity(tables, name.replace("n", "~", 1) if name.startswith("n") else name)
    for entry, master, inputs, output in used:
        value = base.FUNCTIONS[(master, output)](*(known[entry["pins"][p]] for p in inputs)) & FULL
        claim = polarity(tables, entry["signal"])
        if value != claim:
            sys.exit(f"metal_patch: {entry['spare']} gives not {entry['signal']} "
                     f"({bin(value ^ claim).count('1')} of {SPACE} cases differ)")
        known[entry["signal"]] = value
    print(f"metal_patch: {len(used)} spare cells give {', '.join(e['signal'] for e, *_ in used)} as claimed")

    # Each rewired gate, against the old one at the shifted row
    def at_shifted(table):
        return table_of((table >> (y + (k & ~63))) & 1 for k, y in enumerate(shifted))

    offered = [name for name in plan["outputs"]]
    rewired = {}
    for cell, row_pins in sorted(boundary.items()):
        inst = layout.instances[cell]
        master = inst["master"]
        inputs = pins_of(library, master, "input")
        function = base.FUNCTIONS[(master, pins_of(library, master, "output")[0])]
        others = sorted({layout.resolve(inst["pins"][p]) for p in inputs if p not in row_pins})
        wanted = {p: at_shifted(own_table(inst["pins"][p])) for p in row_pins}
        choices = []
        for pin in row_pins:
            direct = [name for name in offered if known[name] == wanted[pin]]
            choices.append(direct + [name for name in offered if name not in direct])
        found = None
        # fewest signals first, then the most pins that take their own substituted function
        ranked = sorted(itertools.product(*choices), key=lambda assignment: (
            len(set(assignment)), sum(known[name] != wanted[pin] for pin, name in zip(row_pins, assignment))))
        for assignment in ranked:
            given = dict(zip(row_pins, assignment))
            same = True
            for values in itertools.product((0, FULL), repeat=len(others)):
                fixed = dict(zip(others, values))
                old = function(*(wanted[p] if p in row_pins else fixed[layout.resolve(inst["pins"][p])] for p in inputs))
                now = function(*(known[given[p]] if p in row_pins else fixed[layout.resolve(inst["pins"][p])] for p in inputs))
                if (old ^ now) & FULL:
                    same = False
                    break
            if same:
                found = given
                break
        if found is None:
            sys.exit(f"metal_patch: no choice of {offered} on {cell}/{row_pins} gives its function at the new pivot")
        rewired[cell] = found
        print(f"metal_patch: {cell} ({master}): " + ", ".join(f"{p} {inst['pins'][p]} -> {found[p]}" for p in row_pins))

    # Patched netlist, compared with the new one at every sink
    for entry, master, inputs, output in used:
        inst = layout.instances[entry["spare"]]
        for pin in inputs:
            edits.append(("connect", entry["spare"], pin, inst["pins"][pin], signals[entry["pins"][pin]]))
            inst["pins"][pin] = signals[entry["pins"][pin]]
        net = signals[entry["signal"]]
        nets_new.append(net)
        edits.append(("connect", entry["spare"], output, None, net))
        inst["pins"][output] = net
    for cell, given in rewired.items():
        inst = layout.instances[cell]
        for pin, name in given.items():
            edits.append(("connect", cell, pin, inst["pins"][pin], signals[name]))
            inst["pins"][pin] = signals[name]
    patched = base.Model(layout, library)
    dead = sorted(cell for cell in cone if old_model.kind(cell) == "logic"
                  and not any(patched.loads.get(layout.instances[cell]["pins"][p])
                              for p in pins_of(library, layout.instances[cell]["master"], "output")))
    patched_sinks = {k: v for k, v in base.sinks(patched).items() if not ignored(k)}
    differ = [k for k, net in new_sinks.items() if new_model.evaluate(net) != patched.evaluate(patched_sinks[k])]
    if differ:
        sys.exit(f"metal_patch: {len(differ)} register inputs differ from the new netlist in simulation: {differ[:5]}")
    prover = base.Prover()
    for key in changed:
        if not prover.equal(prover.symbol(new_model, "new", new_sinks[key]), prover.symbol(patched, "patched", patched_sinks[key])):
            sys.exit(f"metal_patch: z3 finds {key[0]}/{key[1]} different from the new netlist")
    print(f"metal_patch: every register, macro and port input equals the new netlist's in simulation "
          f"({base.WIDTH} random words), and the {len(changed)} changed ones by z3")
    print(f"metal_patch: gates left without a load: {', '.join(dead) or 'none'}")

    touched = sorted({e[3] for e in edits if e[3]} | {e[4] for e in edits})
    with open(args.tcl, "w") as handle:
        handle.write("# generated by scripts/metal_patch.py from metal/plan.json; do not edit\n")
        for net in nets_new:
            handle.write(f"metal_net {net}\n")
        for _, cell, pin, _, net in edits:
            handle.write(f"metal_connect {cell} {pin} {net}\n")
        handle.write(f"set metal_new_nets {{{' '.join(nets_new)}}}\n")
        handle.write(f"set metal_touched_nets {{{' '.join(touched)}}}\n")
    report = {
        "changed_registers": sorted({k[0] for k in changed}),
        "spares": [{"instance": e["spare"], "master": m, "group": re.sub(r"^" + re.escape(args.spare_prefix) + r"(g\d+_\d+)_.*", r"\1", e["spare"]),
                    "signal": e["signal"], "output": o, "inputs": {p: e["pins"][p] for p in i},
                    "at_um": list(placed.get(e["spare"], (None, None, None))[1:])} for e, m, i, o in used],
        "rewired": [{"instance": c, "master": layout.instances[c]["master"], "pins": g,
                     "at_um": list(placed.get(c, (None, None, None))[1:])} for c, g in rewired.items()],
        "signals": signals,
        "dead": dead,
        "new_nets": nets_new,
        "touched_nets": touched,
    }
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1)
    print(f"metal_patch: {len(edits)} connections, {len(nets_new)} new nets, {len(touched)} nets touched; "
          f"wrote {args.tcl} and {args.report}")


if __name__ == "__main__":
    main()
