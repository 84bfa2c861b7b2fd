#!/usr/bin/env python3
"""Functional patch of a routed netlist against a resynthesized reference.

Both flat netlists are simulated with the same random values on every register output, clock
gate output, macro output and input port. Endpoints (register, clock gate and macro inputs,
output ports) whose values differ are the change. Each changed endpoint gets the reference's
cone copied in front of it, cut wherever a net of the routed netlist already carries the same
values, so that only the cells that the change needs are added. The edits are written as an
OpenROAD script; the cells that lose every load are removed by that script afterwards.
"""
import argparse
import hashlib
import json
import os
import re
import sys
from collections import defaultdict, deque

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from scan_shift import liberty_expression, read_cells  # noqa: E402

def escaped(token):
    # the database's form of an escaped identifier: brackets inside it are escaped
    return token[1:].replace("[", "\\[").replace("]", "\\]")


def read_netlist(path):
    """Flat gate-level netlist; bus connections become one pin a bit, the first listed the highest."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
    tokens = re.findall(r"\\\S+|[A-Za-z_$][\w$]*|\d+'[bdhBDH][0-9a-fA-FxzXZ_]+|\d+|\S", body)
    ports = {}
    aliases = []
    instances = {}
    i = 0

    def net_name(start):
        name = tokens[start]
        if name.startswith("\\"):
            name = escaped(name)
        j = start + 1
        if j + 2 < len(tokens) and tokens[j] == "[" and tokens[j + 2] == "]":
            name = f"{name}[{tokens[j + 1]}]"
            j += 3
        return name, j

    while i < len(tokens):
        token = tokens[i]
        if token in ("input", "output", "inout", "wire"):
            j = i + 1
            width = None
            if tokens[j] == "[":
                width = (int(tokens[j + 1]), int(tokens[j + 3]))
                j += 5
            names = []
            while tokens[j] != ";":
                if tokens[j] != ",":
                    names.append(tokens[j].lstrip("\\"))
                j += 1
            if token != "wire":
                for name in names:
                    if width is None:
                        ports[name] = token
                    else:
                        for bit in range(min(width), max(width) + 1):
                            ports[f"{name}[{bit}]"] = token
            i = j + 1
        elif token == "assign":
            left, j = net_name(i + 1)
            right, j = net_name(j + 1)
            aliases.append((left, right))
            while tokens[j] != ";":
                j += 1
            i = j + 1
        else:
            cell = token
            name = escaped(tokens[i + 1]) if tokens[i + 1].startswith("\\") else tokens[i + 1]
            j = i + 3
            pins = {}
            while tokens[j] != ")":
                if tokens[j] == ".":
                    pin = tokens[j + 1]
                    j += 3
                    if tokens[j] == ")":
                        pins[pin] = None
                    elif tokens[j] == "{":
                        bits = []
                        j += 1
                        while tokens[j] != "}":
                            if tokens[j] != ",":
                                bit, j = net_name(j)
                                bits.append(bit)
                            else:
                                j += 1
                        j += 1
                        for position, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
                    else:
                        pins[pin], j = net_name(j)
                    j += 1
                else:
                    j += 1
            instances[name] = (cell, pins)
            while tokens[j] != ";":
                j += 1
            i = j + 1
    return {"ports": ports, "aliases": aliases, "instances": instances}


WORDS = 512
HOLD = {"scan_en": 0}


class Netlist:
    def __init__(self, path, cells, data=None):
        data = read_netlist(path) if data is None else data
        self.data = data
        self.path = path
        self.ports = data["ports"]
        self.instances = data["instances"]
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in data["aliases"]:
            a, b = find(left), find(right)
            if a != b:
                parent[a] = b
        self.find = find
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.kind = {}
        for name, (master, pins) in self.instances.items():
            self.kind[name] = classify(cells.get(master), master)
            for pin, net in pins.items():
                if net is None or net == "{bus}" or is_constant(net):
                    continue
                net = find(net)
                if pin_direction(cells.get(master), master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "output":
                self.loads[find(port)].append(("port", port))

    def net(self, name, pin):
        net = self.instances[name][1].get(pin)
        if net is None or net == "{bus}":
            return None
        return net if is_constant(net) else self.find(net)


def is_constant(net):
    return net.startswith(("1'b", "1'h"))


def classify(cell, master):
    if cell is None:
        return "macro"
    if cell["ff"] is not None or cell["latch"] is not None or cell["icg"] is not None:
        return "state"
    if not [p for p, a in cell["pins"].items() if a.get("direction") == "output"]:
        return "physical"
    return "logic"


def pin_direction(cell, master, pin):
    if cell is None:
        return "output" if re.sub(r"\[\d+\]$", "", pin).endswith("_out") else "input"
    return cell["pins"].get(pin, {}).get("direction", "input")


def leaf_words(key):
    # each leaf takes a fresh bias in every word (1/8 to 7/8), so that wide decodes and long
    # conjunctions, which uniform values almost never meet, are met in some words
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
    rng = np.random.default_rng(seed)
    a, b, c = (rng.integers(0, 2**64, size=WORDS, dtype=np.uint64) for _ in range(3))
    choice = rng.integers(0, 5, size=WORDS)
    return np.choose(choice, [a, a & b, a & b & c, a | b, a | b | c])


ZERO = np.zeros(WORDS, dtype=np.uint64)
ONE = ~ZERO


def compiled_functions(cells):
    functions = {}
    for master, cell in cells.items():
        if cell is None or classify(cell, master) != "logic":
            continue
        outputs = {}
        for pin, attrs in cell["pins"].items():
            if attrs.get("direction") == "output":
                text = liberty_expression(attrs["function"]).replace("1'b0", "ZERO").replace("1'b1", "ONE")
                outputs[pin] = compile(text, f"{master}/{pin}", "eval")
        functions[master] = outputs
    return functions


def simulate(netlist, functions):
    """Values of every net, with leaves keyed by instance and pin or by port."""
    values = {}

    def constant(net):
        return ONE if net.endswith("1") else ZERO

    for port, direction in netlist.ports.items():
        if direction == "input":
            values[netlist.find(port)] = ONE if HOLD.get(port) else (ZERO if port in HOLD else leaf_words(("port", port)))
    waiting = {}
    ready = deque()
    for name, (master, pins) in netlist.instances.items():
        kind = netlist.kind[name]
        if kind in ("state", "macro"):
            for pin, net in pins.items():
                if net and net != "{bus}" and not is_constant(net) and \
                        pin_direction(netlist.cells.get(master), master, pin) == "output":
                    values[netlist.find(net)] = leaf_words((name, pin))
        elif kind == "logic":
            count = 0
            for pin, net in pins.items():
                if pin_direction(netlist.cells[master], master, pin) == "input" and net and not is_constant(net):
                    count += 1
            waiting[name] = count
            if count == 0:
                ready.append(name)
    loads_logic = defaultdict(list)
    for name, count in waiting.items():
        master, pins = netlist.instances[name]
        for pin, net in pins.items():
            if pin_direction(netlist.cells[master], master, pin) == "input" and net and not is_constant(net):
                loads_logic[netlist.find(net)].append(name)
    for net in list(values):
        for name in loads_logic.get(net, []):
            waiting[name] -= 1
            if waiting[name] == 0:
                ready.append(name)
    done = 0
    while ready:
        name = ready.popleft()
        done += 1
        master, pins = netlist.instances[name]
        env = {"ZERO": ZERO, "ONE": ONE}
        for pin, net in pins.items():
            if pin_direction(netlist.cells[master], master, pin) == "input":
                if net is None:
                    raise SystemExit(f"{netlist.path}: {name}/{pin} is unconnected")
                env[pin] = constant(net) if is_constant(net) else values[netlist.find(net)]
        for pin, code in functions[master].items():
            net = netlist.net(name, pin)
            if net is None:
                continue
            values[net] = eval(code, {}, env)
            for load in loads_logic.get(net, []):
                waiting[load] -= 1
                if waiting[load] == 0:
                    ready.append(load)
    if done != len(waiting):
        stuck = [n for n, c in waiting.items() if c > 0][:5]
        raise SystemExit(f"{netlist.path}: {len(waiting) - done} gates not evaluated (loop or undriven net), e.g. {stuck}")
    return values


def endpoint_values(netlist, values):
    points = {}
    for name, (master, pins) in netlist.instances.items():
        if netlist.kind[name] not in ("state", "macro"):
            continue
        for pin, net in pins.items():
            if net is None or net == "{bus}":
                continue
            if pin_direction(netlist.cells.get(master), master, pin) != "input":
                continue
            points[(name, pin)] = ZERO if net.endswith("0") and is_constant(net) else \
                (ONE if is_constant(net) else values.get(netlist.find(net)))
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[("port", port)] = values.get(netlist.find(port))
    return points


def leaves_and_points(netlist):
    leaves = {}
    for port, direction in netlist.ports.items():
        if direction == "input":
            leaves[("port", port)] = netlist.find(port)
    for name, (master, pins) in netlist.instances.items():
        if netlist.kind[name] in ("state", "macro"):
            for pin, net in pins.items():
                if net and net != "{bus}" and not is_constant(net) and \
                        pin_direction(netlist.cells.get(master), master, pin) == "output":
                    leaves[(name, pin)] = netlist.find(net)
    points = {}
    for name, (master, pins) in netlist.instances.items():
        if netlist.kind[name] not in ("state", "macro"):
            continue
        for pin, net in pins.items():
            if net and net != "{bus}" and pin_direction(netlist.cells.get(master), master, pin) == "input":
                points[(name, pin)] = net if is_constant(net) else netlist.find(net)
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[("port", port)] = netlist.find(port)
    return leaves, points


def truth_rows(cell, pin, code):
    inputs = sorted(p for p, a in cell["pins"].items() if a.get("direction") == "input")
    rows = []
    for index in range(1 << len(inputs)):
        env = {"ZERO": np.uint64(0), "ONE": ~np.uint64(0)}
        for position, name in enumerate(inputs):
            env[name] = ~np.uint64(0) if (index >> position) & 1 else np.uint64(0)
        if eval(code, {}, env):
            rows.append("".join("1" if (index >> k) & 1 else "0" for k in range(len(inputs))))
    return inputs, rows


def write_blif(netlist, functions, path, inputs, outputs):
    """Combinational view: leaves as inputs, endpoints as outputs, both named by index."""
    leaves, points = leaves_and_points(netlist)
    ids = {}

    def net_id(net):
        if net not in ids:
            ids[net] = f"n{len(ids)}"
        return ids[net]

    rows_of = {}
    lines = [".model top", ".inputs " + " ".join(inputs.values()), ".outputs " + " ".join(outputs.values())]
    for key, net in leaves.items():
        if key in inputs:
            if key[0] == "port" and key[1] in HOLD:
                lines.append(f".names {net_id(net)}" + ("\n1" if HOLD[key[1]] else ""))
            else:
                lines.append(f".names {inputs[key]} {net_id(net)}\n1 1")
    for name, (master, pins) in netlist.instances.items():
        if netlist.kind[name] != "logic":
            continue
        cell = netlist.cells[master]
        for pin, code in functions[master].items():
            out = netlist.net(name, pin)
            if out is None:
                continue
            if (master, pin) not in rows_of:
                rows_of[(master, pin)] = truth_rows(cell, pin, code)
            order, rows = rows_of[(master, pin)]
            sources = []
            for input_pin in order:
                source = pins.get(input_pin)
                if source is None:
                    raise SystemExit(f"{name}/{input_pin} is unconnected")
                if is_constant(source):
                    constant = f"c{source[-1]}"
                    sources.append(constant)
                else:
                    sources.append(net_id(netlist.find(source)))
            lines.append(f".names {' '.join(sources)} {net_id(out)}" + "".join(f"\n{row} 1" for row in rows))
    lines.append(".names c0")
    lines.append(".names c1\n1")
    for key, name in outputs.items():
        net = points.get(key)
        if net is None:
            raise SystemExit(f"{netlist.path}: endpoint {key} is missing")
        source = f"c{net[-1]}" if is_constant(net) else net_id(net)
        lines.append(f".names {source} {name}\n1 1")
    lines.append(".end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def abc(commands, log):
    import subprocess
    result = subprocess.run(["yosys-abc", "-c", commands], capture_output=True, text=True)
    with open(log, "a") as handle:
        handle.write(f"abc -c \"{commands}\"\n{result.stdout}{result.stderr}\n")
    if result.returncode != 0:
        raise SystemExit(f"abc failed: {commands}")
    return result.stdout


def differing_outputs(first, second, outputs, work, log):
    """Outputs that differ, each settled by SAT on its own cone of the miter."""
    miter = os.path.join(work, "miter.blif")
    abc(f"miter -m {first} {second}; strash; fraig -C 100000; write_blif {miter}", log)
    with open(miter) as handle:
        text = handle.read().replace("\\\n", " ")
    names = re.search(r"^\.outputs (.*)$", text, flags=re.M).group(1).split()
    constant_zero = set()
    for match in re.finditer(r"^\.names ([^\n]*)\n((?:[01-]* ?[01]\n)*)", text, flags=re.M):
        signals = match.group(1).split()
        if len(signals) == 1 and match.group(2).strip() in ("", "0"):
            constant_zero.add(signals[0])
    open_points = [index for index, name in enumerate(names) if name not in constant_zero]
    different = []
    for index in open_points:
        answer = abc(f"read_blif {miter}; cone -O {index}; strash; sat -C 1000000", log)
        if "UNSATISFIABLE" in answer:
            continue
        if "SATISFIABLE" not in answer:
            raise SystemExit(f"miter output {index} is undecided")
        different.append(index)
    if len(names) != len(outputs):
        raise SystemExit(f"the miter has {len(names)} outputs for {len(outputs)} endpoints")
    keys = list(outputs)
    return [keys[index] for index in different], len(open_points)


def digest(words):
    return hashlib.blake2b(words.tobytes(), digest_size=16).digest()


def verify_patch(routed, cells, functions, added, rewired, reference_blif, inputs, outputs, work, log, path):
    """The patched netlist must equal the reference at every endpoint."""
    instances = dict(routed.data["instances"])
    for cell in added:
        pins = {pin: entry[1] for pin, entry in cell["inputs"].items()}
        pins.update({pin: entry[1] for pin, entry in cell["outputs"].items()})
        instances[cell["name"]] = (cell["master"], pins)
    for item in rewired:
        master, pins = instances[item["instance"]]
        pins = dict(pins)
        pins[item["pin"]] = item["net"][1]
        instances[item["instance"]] = (master, pins)
    patched = Netlist(path + " (patched)", cells, dict(routed.data, instances=instances))
    patched_blif = os.path.join(work, "patched.blif")
    write_blif(patched, functions, patched_blif, inputs, outputs)
    remaining, _ = differing_outputs(reference_blif, patched_blif, outputs, work, log)
    if remaining:
        raise SystemExit(f"netlist patch: FAIL, the patched netlist differs from the reference at {remaining}")
    print(f"netlist patch: the patched netlist equals the reference at all {len(outputs)} endpoints (miter, SAT)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="flat netlist of the routed database")
    parser.add_argument("reference", help="flat netlist of the resynthesized RTL")
    parser.add_argument("--tcl", help="OpenROAD script with the edits")
    parser.add_argument("--report", required=True)
    parser.add_argument("--verify", help="only prove the patch of this report against the reference")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--skip", default="scan_out*", help="endpoints that scan insertion rewired")
    args = parser.parse_args()

    masters = set()
    texts = {}
    for path in (args.routed, args.reference):
        with open(path) as handle:
            texts[path] = handle.read()
        masters |= set(re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", texts[path], flags=re.M))
    cells = read_cells(masters)
    functions = compiled_functions(cells)

    routed = Netlist(args.routed, cells)
    reference = Netlist(args.reference, cells)
    routed_values = simulate(routed, functions)
    reference_values = simulate(reference, functions)
    routed_points = endpoint_values(routed, routed_values)
    reference_points = endpoint_values(reference, reference_values)

    skip = re.compile("^(" + "|".join(re.escape(p).replace(r"\*", ".*") for p in args.skip.split(",")) + ")$")

    # the change, proved: a miter of the two netlists, each output settled by SAT
    work = os.path.dirname(os.path.abspath(args.report))
    os.makedirs(work, exist_ok=True)
    log = os.path.join(work, "netlist_patch_abc.log")
    open(log, "w").close()
    routed_leaves, routed_ends = leaves_and_points(routed)
    reference_leaves, reference_ends = leaves_and_points(reference)
    inputs = {key: f"i{index:06d}" for index, key in enumerate(sorted(set(routed_leaves) | set(reference_leaves), key=repr))}
    compared = sorted((key for key in reference_ends if key in routed_ends and
                       not skip.match(key[1] if key[0] == "port" else key[0])), key=repr)
    outputs = {key: f"o{index:06d}" for index, key in enumerate(compared)}
    reference_blif = os.path.join(work, "reference.blif")
    write_blif(reference, functions, reference_blif, inputs, outputs)
    write_blif(routed, functions, os.path.join(work, "routed.blif"), inputs, outputs)
    if args.verify:
        with open(args.verify) as handle:
            saved = json.load(handle)
        added = [{"name": c["name"], "master": c["master"],
                  "inputs": {p: ("net", n) for p, n in c["inputs"].items()},
                  "outputs": {p: ("net", n) for p, n in c["outputs"].items()}} for c in saved["cells_added"]]
        rewired = [{"instance": r["pin"].rsplit("/", 1)[0], "pin": r["pin"].rsplit("/", 1)[1],
                    "net": ("net", r["new_net"])} for r in saved["rewired"]]
        verify_patch(routed, cells, functions, added, rewired, reference_blif, inputs, outputs, work, log, args.routed)
        return
    proved_changed, open_count = differing_outputs(reference_blif, os.path.join(work, "routed.blif"), outputs, work, log)
    print(f"netlist patch: miter of {len(outputs)} endpoints, {open_count} left after fraiging, "
          f"{len(proved_changed)} differ")
    changed = []
    differ = {}
    missing = []
    for key, words in sorted(reference_points.items()):
        if skip.match(key[1] if key[0] == "port" else key[0]):
            continue
        if key not in routed_points:
            missing.append(key)
            continue
        if words is None or routed_points[key] is None:
            raise SystemExit(f"endpoint {key} has no value")
        if not np.array_equal(words, routed_points[key]):
            changed.append(key)
            differ[key] = int(sum(bin(int(w)).count("1") for w in words ^ routed_points[key]))
    if set(changed) - set(proved_changed):
        raise SystemExit(f"simulation and the miter disagree: {sorted(set(changed) - set(proved_changed))}")
    for key in proved_changed:
        if key not in changed:
            changed.append(key)
            differ[key] = 0
    changed.sort(key=repr)
    extra = [key for key in routed_points if key not in reference_points and not skip.match(key[1] if key[0] == "port" else key[0])]
    if missing:
        raise SystemExit(f"endpoints of the reference missing from the routed netlist: {missing[:10]}")

    # nets of the routed netlist by their values; the old cones of the changed endpoints first,
    # then internal nets before port nets
    near = set()
    frontier = [routed.net(*key) if key[0] != "port" else routed.find(key[1]) for key in changed]
    for _ in range(8):
        following = []
        for net in frontier:
            if net is None or net in near:
                continue
            near.add(net)
            if net in routed.driver:
                name, _ = routed.driver[net]
                if routed.kind[name] == "logic":
                    master, pins = routed.instances[name]
                    for pin, source in pins.items():
                        if pin_direction(cells[master], master, pin) == "input" and source and not is_constant(source):
                            following.append(routed.find(source))
        frontier = following
    port_nets = {routed.find(p) for p in routed.ports}

    def rank(net):
        return (net not in near, net in port_nets, net not in routed.driver, net)

    by_value = defaultdict(list)
    for net, words in routed_values.items():
        by_value[digest(words)].append(net)
    for key in by_value:
        by_value[key].sort(key=rank)

    added = []
    made = {}
    reused = {}

    def routed_net_for(net):
        if net in made:
            return made[net]
        words = reference_values[net]
        found = by_value.get(digest(words))
        if found:
            made[net] = ("routed", found[0])
            reused[net] = found[0]
            return made[net]
        if net not in reference.driver:
            raise SystemExit(f"reference net {net} has no driver and no equal in the routed netlist")
        name, out_pin = reference.driver[net]
        if reference.kind[name] != "logic":
            raise SystemExit(f"reference net {net} comes from {name}/{out_pin}, which the routed netlist lacks")
        master, pins = reference.instances[name]
        connections = {}
        for pin, source in pins.items():
            if pin_direction(cells[master], master, pin) != "input":
                continue
            if is_constant(source):
                raise SystemExit(f"{name}/{pin} is tied in the reference; no tie cell is copied")
            connections[pin] = routed_net_for(reference.find(source))
        index = len(added)
        new_net = f"{args.prefix}net{index}"
        outputs = {out_pin: ("new", new_net)}
        added.append({"name": f"{args.prefix}cell{index}", "master": master, "from": name,
                      "inputs": connections, "outputs": outputs})
        made[net] = ("new", new_net)
        return made[net]

    rewired = []
    for key in changed:
        name, pin = key
        if name == "port":
            raise SystemExit(f"output port {pin} changed; the script rewires only instance pins")
        source = reference.net(name, pin)
        if source is None or is_constant(source):
            raise SystemExit(f"{name}/{pin} is unconnected or tied in the reference")
        target = routed_net_for(source)
        rewired.append({"instance": name, "pin": pin, "old": routed.net(name, pin), "net": target})

    verify_patch(routed, cells, functions, added, rewired, reference_blif, inputs, outputs, work, log, args.routed)

    # the edits
    lines = ["set block [ord::get_db_block]", "set db [ord::get_db]", "set eco_cells {}", "set eco_nets {}",
             "set eco_endpoints {}"]

    def tcl(text):
        return "{" + text + "}"

    def net_ref(entry):
        kind, net = entry
        if kind == "new":
            return f"[$block findNet {tcl(net)}]"
        return f"[$block findNet {tcl(net)}]"

    for cell in added:
        for kind, net in cell["outputs"].values():
            lines.append(f"lappend eco_nets [odb::dbNet_create $block {tcl(net)}]")
    for cell in added:
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {cell['master']}] {tcl(cell['name'])}]")
        lines.append("lappend eco_cells $inst")
        for pin, entry in sorted(cell["inputs"].items()):
            lines.append(f"[$inst findITerm {pin}] connect {net_ref(entry)}")
        for pin, entry in sorted(cell["outputs"].items()):
            lines.append(f"[$inst findITerm {pin}] connect {net_ref(entry)}")
    for item in rewired:
        lines.append(f"set iterm [[$block findInst {tcl(item['instance'])}] findITerm {item['pin']}]")
        lines.append(f"lappend eco_endpoints [list $iterm [[$iterm getNet] getName]]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect {net_ref(item['net'])}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    report = {
        "routed": args.routed,
        "reference": args.reference,
        "patterns": WORDS * 64,
        "miter_endpoints": len(outputs),
        "endpoints_compared": len(reference_points),
        "endpoints_only_routed": len(extra),
        "changed_endpoints": {f"{n}/{p}": differ[(n, p)] for n, p in changed},
        "cells_added": [{"name": c["name"], "master": c["master"], "copied_from": c["from"],
                         "inputs": {p: e[1] for p, e in c["inputs"].items()},
                         "outputs": {p: e[1] for p, e in c["outputs"].items()}} for c in added],
        "reused_nets": {k: v for k, v in sorted(reused.items())},
        "rewired": [{"pin": f"{r['instance']}/{r['pin']}", "old_net": r["old"], "new_net": r["net"][1]} for r in rewired],
    }
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1)
        handle.write("\n")
    print(f"netlist patch: {len(reference_points)} endpoints compared over {WORDS * 64} patterns, "
          f"{len(changed)} changed, {len(added)} cells to add, {len(reused)} nets reused")
    for key in changed:
        print(f"  changed {key[0]}/{key[1]}, in {differ[key]} patterns")
    for cell in added:
        print(f"  add {cell['name']} {cell['master']} (reference {cell['from']})")


if __name__ == "__main__":
    main()
