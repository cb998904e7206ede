#!/usr/bin/env python3
"""Compare port arcs of the block's Liberty model with flat timing of the same layout and parasitics."""

import argparse
import bisect
import re
import sys

TOLERANCE_PCT = 2.0


def fail(message):
    print(f"liberty check: cannot run: {message}")
    print("liberty check: FAIL")
    sys.exit(2)


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


def groups(text, keyword):
    """Yield (argument, body) of each keyword(...) { ... } group in text, matching braces."""
    for match in re.finditer(r"\b%s\s*\(([^)]*)\)\s*\{" % re.escape(keyword), text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        if depth:
            fail(f"unbalanced braces in the {keyword} group at offset {match.start()}")
        yield match.group(1).strip().strip('"'), text[match.end():position - 1]


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^;\"]+)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_library(path):
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
    text = text.replace("\\\n", " ")
    templates = {}
    for name, body in groups(text, "lu_table_template"):
        indices = []
        for position in (1, 2):
            match = re.search(r"\bindex_%d\s*\(\s*\"([^\"]*)\"" % position, body)
            variable = attribute(body, f"variable_{position}")
            if match:
                indices.append((variable, numbers(match.group(1))))
        templates[name] = indices
    cells = list(groups(text, "cell"))
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, expected one")
    pins = {}
    for name, body in groups(cells[0][1], "pin"):
        pins[name] = body
    return templates, pins


def table(templates, body, kind):
    found = list(groups(body, kind))
    if len(found) != 1:
        return None
    template, content = found[0]
    match = re.search(r"\bvalues\s*\((.*?)\)\s*;", content, flags=re.S)
    if match is None:
        return None
    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", match.group(1))]
    if template == "scalar":
        return [], rows
    if template not in templates:
        fail(f"table template {template} is not defined")
    return templates[template], rows


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_right(axis, value), 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


def lookup(indexed, point):
    """Value of a one- or two-dimensional table at point, a dict from variable name to value."""
    indices, rows = indexed
    if not indices:
        return rows[0][0]
    spans = []
    for variable, axis in indices:
        if variable not in point:
            fail(f"no value given for the table variable {variable}")
        spans.append(interpolate(axis, point[variable]))
    if len(indices) == 1:
        values = rows[0]
        low, high, share = spans[0]
        return values[low] + share * (values[high] - values[low])
    (low1, high1, share1), (low2, high2, share2) = spans
    near = rows[low1][low2] + share2 * (rows[low1][high2] - rows[low1][low2])
    far = rows[high1][low2] + share2 * (rows[high1][high2] - rows[high1][low2])
    return near + share1 * (far - near)


def model_value(templates, pins, port, clock, arc, edge, side, load):
    """The model's value of one arc; None if the model lacks it."""
    body = pins.get(port)
    if body is None:
        return None
    matches = []
    for _, timing in groups(body, "timing"):
        if attribute(timing, "related_pin") != clock or attribute(timing, "timing_type") != arc:
            continue
        # Output arcs come in pairs: the group with an sdf_cond holds the early times.
        if arc == "rising_edge" and (attribute(timing, "sdf_cond") is not None) != (side == "early"):
            continue
        matches.append(timing)
    if len(matches) != 1:
        return None
    if arc == "rising_edge":
        kind = "cell_rise" if edge == "rise" else "cell_fall"
        capacitance = float(attribute(body, "capacitance") or 0.0)
        point = {"input_net_transition": 0.0, "total_output_net_capacitance": load + capacitance}
    else:
        kind = "rise_constraint" if edge == "rise" else "fall_constraint"
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
    indexed = table(templates, matches[0], kind)
    if indexed is None:
        return None
    return lookup(indexed, point)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="the block's Liberty model")
    parser.add_argument("--timed", required=True, help="the flat session's table of port arcs")
    parser.add_argument("--load", type=float, required=True, help="output load of the flat session, fF")
    args = parser.parse_args()

    templates, pins = read_library(args.lib)
    rows = []
    for line in read_text(args.timed).splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"unparsed line in {args.timed}: {line.rstrip()}")
        port, clock, arc, edge, side, value = fields
        rows.append((port, clock, arc, edge, side, float(value)))
    if not rows:
        fail(f"no arcs in {args.timed}")

    misses = 0
    print(f"{'port':14} {'clock':9} {'arc':13} {'edge':4} {'side':5} {'model ps':>9} {'flat ps':>9} {'diff':>7}")
    for port, clock, arc, edge, side, flat in rows:
        model = model_value(templates, pins, port, clock, arc, edge, side, args.load)
        if model is None:
            print(f"{port:14} {clock:9} {arc:13} {edge:4} {side:5} {'missing':>9} {flat:9.2f}   FAIL")
            misses += 1
            continue
        difference = 100.0 * (model - flat) / abs(flat) if flat else float("inf")
        verdict = "ok" if abs(difference) <= TOLERANCE_PCT else "FAIL"
        if verdict == "FAIL":
            misses += 1
        print(f"{port:14} {clock:9} {arc:13} {edge:4} {side:5} {model:9.2f} {flat:9.2f} {difference:+6.2f}% {verdict}")

    print(f"liberty check: {len(rows) - misses} of {len(rows)} arcs within {TOLERANCE_PCT:g}% of flat timing")
    print(f"liberty check: {'PASS' if misses == 0 else 'FAIL'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
