"""Bad input of the reset-mask check: a copy of the top's netlist in which
one L1 output register takes its own Q as D, so that the core reset no
longer decides that D pin."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--register", default="l1_addr_o[28]",
                    help="the register's name without its hierarchy, which differs between netlists")
args = parser.parse_args()

text = open(args.netlist).read()
pattern = re.compile(r"(\\(?:\S*/)?" + re.escape(args.register) + r"\$\S* +\((.*?)\);)", re.S)
match = pattern.search(text)
if not match:
    sys.exit(f"no instance {args.register} in {args.netlist}")
instance = match.group(1)
q_net = re.search(r"\.Q\(([^()]*?)\s*\)", instance)
d_pin = re.search(r"\.D\(([^()]*?)\s*\)", instance)
if not q_net or not d_pin:
    sys.exit(f"{args.register} has no Q or D connection")
edited = instance.replace(d_pin.group(0), f".D({q_net.group(1)} )")
open(args.output, "w").write(text.replace(instance, edited, 1))
print(f"{args.register}: D from {d_pin.group(1).strip()} to {q_net.group(1).strip()}")
