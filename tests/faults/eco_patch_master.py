#!/usr/bin/env python3
# deliberate test bug: one added cell of a saved netlist patch takes another function, in place
import json
import sys

path = sys.argv[1]
with open(path) as handle:
    patch = json.load(handle)
for cell in patch["cells_added"]:
    if cell["master"].startswith("AND2x2"):
        cell["master"] = cell["master"].replace("AND2x2", "OR2x2")
        with open(path, "w") as handle:
            json.dump(patch, handle, indent=1)
        print(f"eco_patch_master: {cell['name']} made an OR2")
        sys.exit(0)
sys.exit("eco_patch_master: no AND2 among the added cells")
