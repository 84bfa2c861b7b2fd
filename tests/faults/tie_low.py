#!/usr/bin/env python3
# deliberate test bug: one input pin of one instance of a netlist tied low, in place
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("pin")
parser.add_argument("--cell", default=".", help="regular expression for the cell")
parser.add_argument("--instance", default=".", help="regular expression for the instance name")
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()

# the first instance whose cell and name match and whose pin is on a net
statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.%s\(\s*([^()\s][^()]*?)\s*\)" % re.escape(args.pin))
for match in statement.finditer(text):
    cell, name = match.group(1), match.group(2).lstrip("\\")
    if not re.search(args.cell, cell) or not re.search(args.instance, name):
        continue
    pin = connection.search(match.group(3))
    if pin is None:
        continue
    start = match.start(3) + pin.start(1)
    end = match.start(3) + pin.end(1)
    with open(args.netlist, "w") as handle:
        handle.write(text[:start] + "1'b0" + text[end:])
    print(f"tie_low: {args.pin} of {cell} {name} taken from {pin.group(1)} and tied low")
    sys.exit(0)

sys.exit(f"tie_low: no instance of {args.cell} named {args.instance} with {args.pin} on a net")
