#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one.

A register, macro or output port of the new netlist whose input function
differs from the layout's is a changed sink. Random simulation with a shared
word for each register output, macro output and input port finds most of them.
Within the scope of the changed RTL, where random words rarely reach the cases
that differ, each equal signature is also proved or refuted by z3. The new
cone of every changed sink is copied into the layout down to registers, macros
and ports, and the old cone's dead gates are removed. Sign-off's equivalence
check of the result is the proof of the whole patch.
"""

import argparse
import ast
import gzip
import hashlib
import json
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1

CELL_RE = re.compile(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{")
PIN_RE = re.compile(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in CELL_RE.finditer(text):
            body_start = match.end() - 1
            body = text[body_start:block_end(text, body_start) + 1]
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
            pins = {}
            for pin in PIN_RE.finditer(body):
                pin_body = body[pin.end() - 1:block_end(body, pin.end() - 1) + 1]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                clock = re.search(r"\bclock\s*:\s*true", pin_body)
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "",
                    "function": function.group(1) if function else None,
                    "clock": bool(clock),
                }
            cells[match.group(1)] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(expression, inputs):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    if "'" in text:
        raise ValueError(f"postfix negation in {expression!r}")
    names = set(re.findall(r"[A-Za-z_]\w*", text))
    unknown = names - set(inputs)
    if unknown:
        raise ValueError(f"{expression!r} names {sorted(unknown)}")
    return eval(f"lambda {', '.join(inputs + ['*_'])}: ({text})")  # noqa: S307


def clean_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        self.inputs, self.outputs = [], []
        self.instances = {}
        self.aliases = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output"):
                match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
                for port in match.group(5).split(","):
                    port = clean_name(port)
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        bits = [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [port]
                    (self.inputs if head == "input" else self.outputs).extend(bits)
            elif head == "wire":
                continue
            elif head == "assign":
                match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
                self.aliases[clean_name(match.group(1))] = clean_name(match.group(2))
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
                if not match:
                    raise ValueError(f"{path}: cannot read statement {statement[:80]!r}")
                pins = {}
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)):
                    if net.startswith("{"):
                        bits = [clean_name(bit) for bit in net.strip("{} \n").split(",")]
                        for index, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = bit
                    elif net:
                        pins[pin] = clean_name(net)
                if pins:
                    self.instances[clean_name(match.group(2))] = {"master": match.group(1), "pins": pins}

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


class Model:
    """Nets, drivers and signatures of one netlist over the shared library."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        self.leaf = {}
        self.unknown = set()
        for port in netlist.inputs:
            self.leaf[port] = f"port:{port}"
        for name, inst in netlist.instances.items():
            cell = library.get(inst["master"])
            if cell is None:
                self.unknown.add(inst["master"])
            for pin, net in inst["pins"].items():
                direction = cell["pins"][pin]["direction"] if cell and pin in cell["pins"] else None
                if cell is None:
                    direction = MACRO_PINS[inst["master"]][pin]
                if direction == "output":
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                    if cell is None or cell["sequential"]:
                        self.leaf[net] = f"out:{name}/{pin}"
                else:
                    self.loads[net].append((name, pin))
        self.signature = {}

    def kind(self, name):
        cell = self.library.get(self.netlist.instances[name]["master"])
        if cell is None:
            return "macro"
        if cell["sequential"]:
            return "sequential"
        if not any(pin["direction"] == "output" for pin in cell["pins"].values()):
            return "physical"
        return "logic"

    def evaluate(self, net):
        net = self.netlist.resolve(net)
        if net in self.signature:
            return self.signature[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signature:
                stack.pop()
                continue
            if current in self.leaf:
                self.signature[current] = random_word(self.leaf[current])
                stack.pop()
                continue
            if current not in self.driver:
                raise ValueError(f"net {current} has no driver")
            name, pin = self.driver[current]
            inst = self.netlist.instances[name]
            cell = self.library[inst["master"]]
            inputs = [p for p, info in cell["pins"].items() if info["direction"] == "input"]
            pending = [self.netlist.resolve(inst["pins"][p]) for p in inputs
                       if self.netlist.resolve(inst["pins"][p]) not in self.signature]
            if pending:
                stack.extend(pending)
                continue
            function = FUNCTIONS[(inst["master"], pin)]
            values = [self.signature[self.netlist.resolve(inst["pins"][p])] for p in inputs]
            self.signature[current] = function(*values) & MASK
            stack.pop()
        return self.signature[net]


MACRO_PINS = {}
FUNCTIONS = {}
SALT = b"signature"


def random_word(key):
    return int.from_bytes(hashlib.shake_256(SALT + key.encode()).digest(WIDTH // 8), "little")


def read_macro_pins(paths):
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1(?=\s)", text, re.S | re.M):
            pins = MACRO_PINS.setdefault(macro.group(1), {})
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", macro.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1).lower() if direction else "inout"


def prepare_functions(library, masters):
    for master in masters:
        cell = library.get(master)
        if cell is None or cell["sequential"]:
            continue
        inputs = [p for p, info in cell["pins"].items() if info["direction"] == "input"]
        for pin, info in cell["pins"].items():
            if info["direction"] == "output":
                if info["function"] is None:
                    raise ValueError(f"{master}/{pin} has no function")
                FUNCTIONS[(master, pin)] = compile_function(info["function"], inputs)


def sinks(model):
    """Every register, macro and clock-gate input but clocks, and each output port."""
    found = {}
    for name, inst in model.netlist.instances.items():
        kind = model.kind(name)
        if kind not in ("sequential", "macro"):
            continue
        cell = model.library.get(inst["master"])
        for pin, net in inst["pins"].items():
            if cell is not None:
                info = cell["pins"].get(pin, {})
                if info.get("direction") != "input" or info.get("clock"):
                    continue
            elif MACRO_PINS[inst["master"]][pin] != "input" or pin == "clk":
                continue
            found[(name, pin)] = model.netlist.resolve(net)
    for port in model.netlist.outputs:
        found[("PORT", port)] = model.netlist.resolve(port)
    return found


class Prover:
    """Combinational equivalence of two nets over shared leaves, by z3."""

    def __init__(self):
        self.process = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.defined = set()
        self.queries = 0

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def symbol(self, model, prefix, net):
        net = model.netlist.resolve(net)
        key = f"{prefix}:{net}"
        if key in self.defined:
            return f"|{key}|" if net not in model.leaf else f"|leaf:{model.leaf[net]}|"
        stack = [net]
        while stack:
            current = stack[-1]
            name = f"{prefix}:{current}"
            if name in self.defined:
                stack.pop()
                continue
            if current in model.leaf:
                leaf = f"leaf:{model.leaf[current]}"
                if leaf not in self.defined:
                    self.send(f"(declare-const |{leaf}| Bool)")
                    self.defined.add(leaf)
                self.defined.add(name)
                stack.pop()
                continue
            if current not in model.driver:
                raise ValueError(f"net {current} has no driver")
            cell, pin = model.driver[current]
            inst = model.netlist.instances[cell]
            master = model.library[inst["master"]]
            inputs = {p: model.netlist.resolve(inst["pins"][p]) for p, i in master["pins"].items() if i["direction"] == "input"}
            pending = [n for n in inputs.values() if f"{prefix}:{n}" not in self.defined]
            if pending:
                stack.extend(pending)
                continue
            operands = {p: self.reference(model, prefix, n) for p, n in inputs.items()}
            expression = smt_expression(master["pins"][pin]["function"], operands)
            self.send(f"(define-fun |{name}| () Bool {expression})")
            self.defined.add(name)
            stack.pop()
        return self.reference(model, prefix, net)

    def reference(self, model, prefix, net):
        if net in model.leaf:
            return f"|leaf:{model.leaf[net]}|"
        return f"|{prefix}:{net}|"

    def equal(self, first, second):
        self.queries += 1
        self.send(f"(push)\n(assert (not (= {first} {second})))\n(check-sat)\n(pop)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat"):
            raise RuntimeError(f"z3 answered {answer!r}")
        return answer == "unsat"


def smt_expression(function, operands):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")

    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.BinOp):
            operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
            return f"({operator} {walk(node.left)} {walk(node.right)})"
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return f"(not {walk(node.operand)})"
        if isinstance(node, ast.Name):
            return operands[node.id]
        if isinstance(node, ast.Constant) and node.value in (0, 1):
            return "true" if node.value else "false"
        raise ValueError(f"cannot read {function!r}")

    return walk(ast.parse(text, mode="eval"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed layout")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--macro-lef", action="append", required=True)
    parser.add_argument("--ignore-sink", action="append", default=[],
                        help="layout pins that the new netlist lacks by design, such as scan_out*")
    parser.add_argument("--scan-chains", type=int, required=True, help="chains of the core clock")
    parser.add_argument("--scan-flop", default="SDFHx1_ASAP7_75t_L")
    parser.add_argument("--scope", action="append", required=True,
                        help="instance prefix of changed RTL, whose sinks are proved as well as simulated")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    read_macro_pins(args.macro_lef)
    library = read_liberty(args.lib)
    layout = Netlist(args.layout)
    new = Netlist(args.new)
    prepare_functions(library, {i["master"] for i in layout.instances.values()} | {i["master"] for i in new.instances.values()})
    old_model = Model(layout, library)
    new_model = Model(new, library)
    for model, label in ((old_model, "layout"), (new_model, "new")):
        stray = sorted(m for m in model.unknown if not m.startswith("fakeram"))
        if stray:
            sys.exit(f"{label} netlist has masters without Liberty: {stray}")

    # Changed sinks
    def ignored(key):
        return any(re.fullmatch(p.replace("*", ".*"), f"{key[0]}/{key[1]}") for p in args.ignore_sink)

    old_sinks = {k: v for k, v in sinks(old_model).items() if not ignored(k)}
    new_sinks = {k: v for k, v in sinks(new_model).items() if not ignored(k)}
    changed, added_flops, missing = [], [], []
    prover = Prover()
    for key, net in sorted(new_sinks.items()):
        if key[0] != "PORT" and key[0] not in layout.instances:
            added_flops.append(key[0])
            changed.append(key)
            continue
        if key not in old_sinks:
            missing.append(key)
            continue
        if new_model.evaluate(net) != old_model.evaluate(old_sinks[key]):
            changed.append(key)
        elif key[0].startswith(tuple(args.scope)):
            first = prover.symbol(new_model, "new", net)
            second = prover.symbol(old_model, "layout", old_sinks[key])
            if not prover.equal(first, second):
                changed.append(key)
    for key in old_sinks:
        if key in new_sinks:
            continue
        if key[0] == "PORT" or key[0] in new.instances:
            missing.append(key)
    if missing:
        sys.exit(f"sinks that only one netlist has: {missing[:10]}")
    removed_flops = sorted(n for n, i in layout.instances.items()
                           if old_model.kind(n) == "sequential" and n not in new.instances
                           and i["master"].startswith(("DFF", "SDF")))
    if removed_flops:
        sys.exit(f"registers that the new netlist drops are not handled: {removed_flops[:10]}")
    added_flops = sorted(set(added_flops))

    # Leaves of the new cones in the layout
    def layout_leaf(net):
        cell, pin = new_model.driver.get(net, ("PORT", net))
        if cell == "PORT":
            loads = old_model.loads.get(net, [])
            if len(loads) == 1 and layout.instances[loads[0][0]]["master"].startswith("BUF"):
                return layout.resolve(layout.instances[loads[0][0]]["pins"]["Y"])
            return net
        if cell in added_flops:
            return net_for_added(cell, pin)
        if cell not in layout.instances or pin not in layout.instances[cell]["pins"]:
            sys.exit(f"leaf {cell}/{pin} of a new cone is not in the layout")
        return layout.resolve(layout.instances[cell]["pins"][pin])

    # Layout nets that a new net may reuse, by signature; each reuse is proved
    by_signature = defaultdict(list)
    for net in old_model.driver:
        net = layout.resolve(net)
        cell = old_model.driver[net][0]
        if net.startswith("clknet") or old_model.kind(cell) not in ("logic", "sequential"):
            continue
        if layout.instances[cell]["master"].startswith(("ICG", "HB")):
            continue
        by_signature[old_model.evaluate(net)].append(net)

    def rank(net):
        cell = old_model.driver[net][0]
        return (0 if old_model.kind(cell) == "sequential" else 1, net)

    def reusable(net):
        for candidate in sorted(by_signature.get(new_model.evaluate(net), []), key=rank):
            if prover.equal(prover.symbol(new_model, "new", net), prover.symbol(old_model, "layout", candidate)):
                return candidate
        return None

    commands, created_cells, created_nets = [], [], []
    built = {}
    counter = [0]

    def fresh(prefix):
        counter[0] += 1
        return f"eco_{prefix}_{counter[0]}"

    def build(net):
        net = new.resolve(net)
        if net in built:
            return built[net]
        if net in new_model.leaf:
            built[net] = layout_leaf(net)
            return built[net]
        match = reusable(net)
        if match is not None:
            built[net] = match
            return match
        name, pin = new_model.driver[net]
        inst = new.instances[name]
        cell_info = library[inst["master"]]
        cell, out = fresh("cell"), fresh("net")
        built[net] = out
        commands.append(f"eco_cell {cell} {inst['master']}")
        commands.append(f"eco_net {out}")
        commands.append(f"eco_connect {out} {cell} {pin}")
        sources = []
        for input_pin, info in cell_info["pins"].items():
            if info["direction"] != "input":
                continue
            source = build(inst["pins"][input_pin])
            sources.append(source)
            commands.append(f"eco_connect {{{source}}} {cell} {input_pin}")
        for other, info in cell_info["pins"].items():
            if info["direction"] == "output" and other != pin and other in inst["pins"]:
                sibling = new.resolve(inst["pins"][other])
                if sibling not in built:
                    extra = fresh("net")
                    commands.append(f"eco_net {extra}")
                    commands.append(f"eco_connect {extra} {cell} {other}")
                    built[sibling] = extra
                    created_nets.append(extra)
        created_cells.append((cell, inst["master"], sources, out))
        created_nets.append(out)
        return out

    added_outputs = {}

    def net_for_added(flop, pin):
        key = (flop, pin)
        if key not in added_outputs:
            added_outputs[key] = f"eco_{re.sub(r'[^A-Za-z0-9_]', '_', flop).strip('_')}_{pin}"
        return added_outputs[key]

    # Added registers come in as scan flops; their outputs exist before their cones
    for flop in added_flops:
        for pin in ("QN",):
            net = net_for_added(flop, pin)
            commands.append(f"eco_net {net}")
        commands.append(f"eco_cell {{{flop}}} {args.scan_flop}")
        commands.append(f"eco_connect {net_for_added(flop, 'QN')} {{{flop}}} QN")

    # Changed sinks take their new cones
    rewired = []
    old_drivers = set()
    for key in changed:
        name, pin = key
        new_net = new_sinks[key]
        target = build(new_net)
        if name == "PORT":
            sys.exit(f"output port {pin} changes function: not handled")
        if name in layout.instances:
            old_net = old_sinks[key]
            old_drivers.add(old_net)
            commands.append(f"eco_disconnect {{{old_net}}} {{{name}}} {pin}")
        commands.append(f"eco_connect {{{target}}} {{{name}}} {pin}")
        rewired.append({"sink": f"{name}/{pin}", "net": target})

    # Dead cones of the old sinks
    reused = {n for n in built.values() if not n.startswith("eco_")}
    dropped = set(changed)
    dead_set, dead_cells = set(), []

    def outputs_of(cell):
        master = library[layout.instances[cell]["master"]]
        return [layout.resolve(n) for p, n in layout.instances[cell]["pins"].items()
                if master["pins"][p]["direction"] == "output"]

    def live_loads(net):
        return [load for load in old_model.loads.get(net, [])
                if load[0] not in dead_set and load not in dropped]

    queue = list(old_drivers)
    while queue:
        net = queue.pop()
        if net in reused or net in layout.outputs or net in layout.inputs or net not in old_model.driver:
            continue
        cell = old_model.driver[net][0]
        if cell in dead_set or old_model.kind(cell) != "logic":
            continue
        if any(o in reused or o in layout.outputs or live_loads(o) for o in outputs_of(cell)):
            continue
        dead_set.add(cell)
        dead_cells.append(cell)
        master = library[layout.instances[cell]["master"]]
        for pin, source in layout.instances[cell]["pins"].items():
            if master["pins"][pin]["direction"] == "input":
                queue.append(layout.resolve(source))
    dead_nets = {o for cell in dead_cells for o in outputs_of(cell)}
    for cell in dead_cells:
        commands.append(f"eco_delete_cell {{{cell}}}")
    for net in sorted(dead_nets):
        commands.append(f"eco_delete_net {{{net}}}")

    # Added registers: clock, scan enable and a place in the shortest core chain
    locations = read_def_locations(args.def_path)
    scan_links = []
    for flop in added_flops:
        neighbours = [s for s in rewired if not s["sink"].startswith(flop)]
        loads = [name for (name, pin) in changed if name in layout.instances]
        anchor = loads[0] if loads else None
        if anchor is None:
            sys.exit(f"no placed register near {flop} to take its clock from; changed sinks: {changed[:20]}")
        anchor_pins = layout.instances[anchor]["pins"]
        commands.append(f"eco_connect {{{layout.resolve(anchor_pins['CLK'])}}} {{{flop}}} CLK")
        commands.append(f"eco_connect {{{layout.resolve(anchor_pins['SE'])}}} {{{flop}}} SE")
        previous_net, next_flop, chain, length = choose_link(layout, old_model, locations, anchor, args.scan_chains)
        commands.append(f"eco_disconnect {{{previous_net}}} {{{next_flop}}} SI")
        commands.append(f"eco_connect {{{previous_net}}} {{{flop}}} SI")
        commands.append(f"eco_connect {net_for_added(flop, 'QN')} {{{next_flop}}} SI")
        scan_links.append({"flop": flop, "chain": chain, "flops_before": length, "from_net": previous_net, "to": next_flop})

    with open(args.tcl, "w") as handle:
        handle.write("# generated by scripts/eco_patch.py, do not edit\n")
        handle.write("\n".join(commands) + "\n")
    report = {
        "changed_sinks": [f"{n}/{p}" for n, p in changed],
        "added_registers": added_flops,
        "cells_added": [c[0] for c in created_cells] + added_flops,
        "cells_added_masters": {c[0]: c[1] for c in created_cells},
        "cells_removed": dead_cells,
        "nets_added": created_nets + [net_for_added(f, "QN") for f in added_flops],
        "nets_removed": sorted(dead_nets),
        "leaf_nets": sorted(reused),
        "proofs": prover.queries,
        "scan_links": scan_links,
        "anchor_cells": sorted({name for (name, pin) in changed if name in layout.instances}),
    }
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1)
    print(f"changed sinks {len(changed)}: {', '.join(report['changed_sinks'][:12])}")
    print(f"registers added {len(added_flops)}: {', '.join(added_flops)}")
    print(f"cells added {len(report['cells_added'])}, removed {len(dead_cells)}, "
          f"leaves {len(reused)}, z3 queries {prover.queries}")


def read_def_locations(path):
    locations = {}
    units = 1000
    with open(path) as handle:
        in_components = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components and line.lstrip().startswith("- "):
                match = re.search(r"-\s+(\S+)\s+(\S+).*?(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    locations[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return locations


def scan_successor(layout, model, net):
    """Flop whose SI the net reaches through repeaters, with the net at that SI."""
    found = []
    queue = [net]
    while queue:
        current = queue.pop()
        for name, pin in model.loads.get(current, []):
            master = layout.instances[name]["master"]
            if pin == "SI":
                found.append((current, name))
            elif master.startswith(("BUF", "INV", "HB", "CKINV")):
                queue.append(layout.resolve(layout.instances[name]["pins"]["Y"]))
    return found


def scan_ends(layout, model, net):
    """Nets that the scan net reaches through repeaters."""
    reached, queue = set(), [net]
    while queue:
        current = queue.pop()
        reached.add(current)
        reached.update(alias for alias, target in layout.aliases.items() if target == current)
        for name, pin in model.loads.get(current, []):
            if layout.instances[name]["master"].startswith(("BUF", "INV", "HB", "CKINV")):
                queue.append(layout.resolve(layout.instances[name]["pins"]["Y"]))
    return reached


def choose_link(layout, model, locations, anchor, core_chains):
    """Scan link of a shortest core chain whose ends lie nearest the anchor."""
    chains = []
    for index in range(core_chains):
        net = layout.resolve(f"scan_in[{index}]")
        links = []
        while True:
            found = scan_successor(layout, model, net)
            if len(found) != 1:
                if not any(n.startswith("scan_out") for n in scan_ends(layout, model, net)):
                    sys.exit(f"scan chain {index} stops at net {net}, which reaches {found[:3]}")
                break
            si_net, flop = found[0]
            previous = model.driver.get(net, ("PORT", ""))[0]
            links.append((si_net, flop, previous))
            net = layout.resolve(layout.instances[flop]["pins"]["QN"])
        chains.append((len(links), index, links))
    shortest = min(length for length, _, _ in chains)
    here = locations[anchor]
    best = None
    for length, index, links in chains:
        if length != shortest:
            continue
        for si_net, flop, previous in links:
            start = locations.get(previous, here)
            end = locations.get(flop, here)
            cost = abs(start[0] - here[0]) + abs(start[1] - here[1]) + abs(end[0] - here[0]) + abs(end[1] - here[1])
            if best is None or cost < best[0]:
                best = (cost, si_net, flop, index, length)
    return best[1:]


if __name__ == "__main__":
    main()
