"""Hold a block's timing view to the port timing of its own netlist at one corner."""

import argparse
import bisect
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lib", required=True, help="the timing view")
parser.add_argument("--reference", required=True, help="the table of flow/timing_view_reference.tcl")
parser.add_argument("--cell", required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--tolerance-ps", type=float, required=True)
args = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)


def finish(summary):
    for text in failures[:30]:
        print(f"timing view {args.cell} {args.corner}: FAIL {text}")
    if len(failures) > 30:
        print(f"timing view {args.cell} {args.corner}: {len(failures) - 30} more failures")
    verdict = f"FAIL ({len(failures)})" if failures else "PASS"
    print(f"timing view {args.cell} {args.corner}: {verdict} {summary}")
    sys.exit(1 if failures else 0)


# LIBERTY
# Groups, simple attributes and complex attributes, as write_timing_model
# writes them.
def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def group(kind, names):
        nonlocal position
        node = {"kind": kind, "names": names, "attributes": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token == "}":
                return node
            following = tokens[position]
            if following == ":":
                node["attributes"][token] = value(tokens[position + 1])
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif following == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(value(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(token, arguments))
                else:
                    node["attributes"][token] = arguments
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise ValueError(f"unexpected token {following!r} after {token!r}")
        return node

    while tokens[position] != "{":
        position += 1
    position += 1
    return group("library", [])


def numbers(arguments):
    return [float(item) for argument in arguments for item in argument.replace(",", " ").split()]


def at_load(table, load):
    axis = numbers(table["attributes"]["index_1"])
    values = numbers(table["attributes"]["values"])
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_left(axis, load), 1), len(axis) - 1)
    low, high = axis[index - 1], axis[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (load - low) / (high - low)


def pins_of(node):
    for child in node["groups"]:
        if child["kind"] == "pin":
            yield child
        elif child["kind"] == "bus":
            yield from pins_of(child)


with open(args.lib) as handle:
    library = parse_liberty(handle.read())
cells = [group for group in library["groups"] if group["kind"] == "cell" and group["names"] == [args.cell]]
if len(cells) != 1:
    fail(f"{args.lib} holds no cell {args.cell}")
    finish("")

# ARCS OF THE VIEW
# Setup and hold as scalar constraints, clock-to-output evaluated at the
# port's own load, which is what the view was written for, and the clock
# tree's earliest and latest insertion. Any other arc fails, since nothing
# here would hold it to the netlist.
CHECKS = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
          "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall")}
EDGES = {"rising_edge": "rise", "falling_edge": "fall"}
TREES = {"min_clock_tree_path": "clock_tree_min", "max_clock_tree_path": "clock_tree_max"}
view = {}
for pin in pins_of(cells[0]):
    port = pin["names"][0]
    load = float(pin["attributes"].get("capacitance", 0.0))
    for timing in (group for group in pin["groups"] if group["kind"] == "timing"):
        kind = timing["attributes"].get("timing_type", "combinational")
        clock = timing["attributes"].get("related_pin", "")
        tables = {group["kind"]: group for group in timing["groups"]}
        if kind in CHECKS:
            check, clock_edge = CHECKS[kind]
            for name, data_edge in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                if name in tables:
                    view[(check, port, clock, clock_edge, data_edge)] = numbers(tables[name]["attributes"]["values"])[0]
        elif kind in EDGES:
            for name, data_edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                if name in tables:
                    view[("clock_to_output", port, clock, EDGES[kind], data_edge)] = at_load(tables[name], load)
        elif kind in TREES:
            inverted = timing["attributes"].get("timing_sense") == "negative_unate"
            for name, data_edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                if name in tables:
                    clock_edge = {"rise": "fall", "fall": "rise"}[data_edge] if inverted else data_edge
                    view[(TREES[kind], port, port, clock_edge, data_edge)] = numbers(tables[name]["attributes"]["values"])[0]
        else:
            fail(f"pin {port} has a {kind} arc from {clock or 'no pin'}, which this check does not compare")

# REFERENCE
reference = {}
with open(args.reference) as handle:
    for row in csv.DictReader(handle):
        key = (row["kind"], row["port"], row["clock"], row["clock_edge"], row["data_edge"])
        reference[key] = float(row["value_ns"])
if not reference:
    fail(f"{args.reference} holds no arcs")

# COMPARISON
tolerance = args.tolerance_ps / 1000.0
worst = {}
for key in sorted(set(view) | set(reference)):
    kind, port, clock, clock_edge, data_edge = key
    label = f"{kind} {port} from {clock} {clock_edge}, {data_edge}"
    if key not in reference:
        fail(f"{label}: {view[key]:.4f} ns in the view, no such arc in the netlist's timing")
        continue
    if key not in view:
        fail(f"{label}: {reference[key]:.4f} ns in the netlist's timing, no such arc in the view")
        continue
    difference = view[key] - reference[key]
    if kind not in worst or abs(difference) > abs(worst[kind][0]):
        worst[kind] = (difference, port)
    if abs(difference) > tolerance:
        fail(f"{label}: {view[key]:.4f} ns in the view, {reference[key]:.4f} ns in the netlist's timing "
             f"({difference * 1000:+.1f} ps)")

figures = ", ".join(f"{kind} {difference * 1000:+.1f} ps at {port}" for kind, (difference, port) in sorted(worst.items()))
finish(f"{len(set(view) & set(reference))} arcs compared within {args.tolerance_ps:g} ps; largest differences: {figures}")
