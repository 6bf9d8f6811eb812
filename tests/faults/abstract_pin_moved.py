"""Writes a copy of an abstract LEF with one pin moved along its edge."""

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("out")
parser.add_argument("--pin", required=True)
parser.add_argument("--dx", type=float, required=True)
args = parser.parse_args()

with open(args.lef) as handle:
    text = handle.read()
block = re.search(rf"\n  PIN {re.escape(args.pin)}\n.*?\n  END {re.escape(args.pin)}\n", text, re.S)
if block is None:
    raise SystemExit(f"{args.lef} has no pin {args.pin}")


def move(match):
    x0, y0, x1, y1 = (float(value) for value in match.group(1).split())
    return f"RECT  {x0 + args.dx:g} {y0:g} {x1 + args.dx:g} {y1:g} ;"


moved = re.sub(r"RECT\s+([-0-9. ]+?)\s*;", move, block.group(0))
with open(args.out, "w") as handle:
    handle.write(text[:block.start()] + moved + text[block.end():])
print(f"abstract fault: pin {args.pin} moved by {args.dx} um in x")
