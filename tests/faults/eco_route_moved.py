#!/usr/bin/env python3
# deliberate test bug: one wire of a net that the ECO did not change moved by one track, in place
import re
import sys

path, nets = sys.argv[1], set(open(sys.argv[2]).read().split())
with open(path) as handle:
    text = handle.read()
start = text.index("\nNETS ")
for match in re.finditer(r"^\s*- (\S+).*?\+ ROUTED (\S+) \( (\d+) (\d+) \)", text[start:], flags=re.S | re.M):
    if match.group(1) in nets:
        continue
    at = start + match.start(4)
    moved = str(int(match.group(4)) + 36)
    with open(path, "w") as handle:
        handle.write(text[:at] + moved + text[at + len(match.group(4)):])
    print(f"eco_route_moved: first point of {match.group(1)} moved from y {match.group(4)} to {moved}")
    sys.exit(0)
sys.exit("eco_route_moved: no routed net outside the change")
