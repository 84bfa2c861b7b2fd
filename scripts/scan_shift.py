#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import subprocess
import sys
import time

KIT_LIBS = "platforms/asap7/lib/NLDM/asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"
KIT_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
KIT_VTS = ["LVT", "RVT", "SLVT"]


# liberty

def liberty_files():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    files = []
    for vt in KIT_VTS:
        for group in KIT_GROUPS:
            found = sorted(glob.glob(os.path.join(flow_home, KIT_LIBS.format(group=group, vt=vt))))
            if not found:
                sys.exit(f"no liberty file for {group} {vt} under {flow_home}")
            files.append(found[0])
    return files


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    # the kit leaves the semicolon off some simple attributes
    text = re.sub(r"^(\s*\w+\s*:[^;{}\n]*?)\s*$", r"\1;", text, flags=re.M)
    return re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text)


def liberty_group(tokens, start):
    node = {"attrs": {}, "groups": []}
    i = start
    while i < len(tokens):
        token = tokens[i]
        if token == "}":
            return node, i + 1
        i += 1
        if tokens[i] == ":":
            i += 1
            value = []
            while tokens[i] != ";":
                value.append(tokens[i])
                i += 1
            i += 1
            node["attrs"][token] = " ".join(value).strip('"')
        elif tokens[i] == "(":
            i += 1
            args = []
            while tokens[i] != ")":
                if tokens[i] != ",":
                    args.append(tokens[i].strip('"'))
                i += 1
            i += 1
            if i < len(tokens) and tokens[i] == "{":
                sub, i = liberty_group(tokens, i + 1)
                sub["type"] = token
                sub["args"] = args
                node["groups"].append(sub)
            elif i < len(tokens) and tokens[i] == ";":
                i += 1
    return node, i


def read_cells(wanted):
    # only the cell groups the netlist uses are tokenized, the tables around them are skipped
    cells = {}
    header = re.compile(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{')
    for path in liberty_files():
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in header.finditer(text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            depth = 1
            i = match.end()
            while depth:
                brace = text.find("}", i)
                opening = text.find("{", i, brace)
                if opening >= 0:
                    depth += 1
                    i = opening + 1
                else:
                    depth -= 1
                    i = brace + 1
            node, _ = liberty_group(liberty_tokens(text[match.end():i]), 0)
            cells[name] = cell_view(name, node)
    return cells


def cell_view(name, node):
    cell = {"name": name, "pins": {}, "ff": None, "latch": None, "icg": None, "attrs": node["attrs"]}
    for group in node["groups"]:
        kind = group["type"]
        if kind == "pin":
            for pin in group["args"]:
                cell["pins"][pin] = group["attrs"]
        elif kind == "ff":
            cell["ff"] = group
        elif kind == "latch":
            cell["latch"] = group
        elif kind == "statetable":
            cell["icg"] = group
    return cell


def liberty_expression(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"~{primary()}"
        if token == "(":
            inner = sum_of()
            if take() != ")":
                raise ValueError(f"unbalanced expression {text}")
            result = f"({inner})"
        elif token in ("0", "1"):
            result = f"1'b{token}"
        else:
            result = token
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def product():
        terms = [primary()]
        while peek() not in (None, "+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def xor_of():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return " ^ ".join(f"({term})" for term in terms) if len(terms) > 1 else terms[0]

    def sum_of():
        terms = [xor_of()]
        while peek() in ("+", "|"):
            take()
            terms.append(xor_of())
        return " | ".join(terms)

    result = sum_of()
    if position != len(tokens):
        raise ValueError(f"cannot read liberty function {text}")
    return result


# cell models

def check_gate_table(cell, clock, gates):
    # the model assumes a latch open while the clock is low, loaded with the OR of enable and test enable
    table = cell["icg"]
    columns = table["args"][0].split()
    for row in table["attrs"]["table"].split(","):
        fields = row.split(":")
        values = dict(zip(columns, fields[0].split()))
        following = fields[2].strip()
        if values[clock] == "H":
            expected = "N"
        elif any(values[gate] == "-" for gate in gates):
            continue
        else:
            expected = "H" if any(values[gate] == "H" for gate in gates) else "L"
        if following != expected:
            raise ValueError(f"{cell['name']}: state table row '{row.strip()}' differs from the latch model")


def model_text(cell):
    name = cell["name"]
    pins = cell["pins"]
    inputs = [pin for pin, attrs in pins.items() if attrs.get("direction") == "input"]
    outputs = [pin for pin, attrs in pins.items() if attrs.get("direction") == "output"]
    if not outputs:
        raise ValueError(f"{name}: no output pin in the liberty")
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    if cell["ff"] is not None:
        ff = cell["ff"]
        for key in ("clear", "preset"):
            if key in ff["attrs"]:
                raise ValueError(f"{name}: flip-flop with {key} has no model here")
        state, complement = ff["args"]
        clock = liberty_expression(ff["attrs"]["clocked_on"])
        lines += [f"  reg {state};",
                  f"  wire {complement} = ~{state};",
                  f"  wire {state}_next = {liberty_expression(ff['attrs']['next_state'])};",
                  "`ifdef VERILATOR",
                  f"  always @(posedge {clock}) {state} <= {state}_next;",
                  "`else",
                  # an edge to or from an unknown clock keeps the state only where the data agrees with it
                  "  reg clock_last;",
                  f"  always @({clock}) begin",
                  f"    if (clock_last === 1'b0 && {clock} === 1'b1)",
                  f"      {state} <= {state}_next;",
                  f"    else if ((clock_last === 1'b0 && {clock} !== 1'b0) || (clock_last !== 1'b1 && {clock} === 1'b1))",
                  f"      {state} <= ({state} === {state}_next) ? {state} : 1'bx;",
                  f"    clock_last = {clock};",
                  "  end",
                  "`endif"]
    elif cell["latch"] is not None or cell["icg"] is not None:
        if cell["latch"] is not None:
            latch = cell["latch"]
            state = latch["args"][0]
            enable = liberty_expression(latch["attrs"]["enable"])
            data = liberty_expression(latch["attrs"]["data_in"])
            complement = latch["args"][1] if len(latch["args"]) > 1 else None
        else:
            if cell["attrs"].get("clock_gating_integrated_cell") != "latch_posedge_precontrol":
                raise ValueError(f"{name}: only latch_posedge_precontrol clock gates have a model here")
            clock = [pin for pin, attrs in pins.items() if attrs.get("clock") == "true"][0]
            gates = [pin for pin, attrs in pins.items()
                     if attrs.get("clock_gate_enable_pin") == "true" or attrs.get("clock_gate_test_pin") == "true"]
            state = [pin for pin, attrs in pins.items() if attrs.get("direction") == "internal"][0]
            check_gate_table(cell, clock, gates)
            enable = f"~{clock}"
            data = " | ".join(gates)
            complement = None
        lines.append(f"  reg {state};")
        if complement:
            lines.append(f"  wire {complement} = ~{state};")
        lines += ["`ifdef VERILATOR",
                  f"  always @* if ({enable}) {state} = {data};",
                  "`else",
                  "  always @* begin",
                  f"    if (({enable}) === 1'b1)",
                  f"      {state} = {data};",
                  f"    else if (({enable}) !== 1'b0 && {state} !== ({data}))",
                  f"      {state} = 1'bx;",
                  "  end",
                  "`endif"]

    for pin in outputs:
        function = pins[pin].get("function", pins[pin].get("state_function"))
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {liberty_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_models(netlist_path, out_path):
    netlist = read_netlist(netlist_path)
    wanted = {cell for cell, _ in netlist["instances"].values()}
    cells = read_cells(wanted)
    missing = sorted(name for name in wanted if name not in cells)
    models = sorted(cells.values(), key=lambda cell: cell["name"])
    text = "`timescale 1ns/1ps\n" + "".join(model_text(cell) for cell in models)

    # an unchanged file keeps its date, so that the builds behind it do not run again
    if not os.path.exists(out_path) or open(out_path).read() != text:
        with open(out_path, "w") as handle:
            handle.write(text)
    print(f"models: {len(models)} cells from liberty into {out_path}; not in the kit's liberty: {' '.join(missing) or 'none'}")


# netlist

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
    tokens = re.findall(r"\\\S+|[A-Za-z_$][\w$]*|\d+'[bdhBDH][0-9a-fA-FxzXZ_]+|\d+|\S", body)
    ports = {}
    aliases = []
    instances = {}
    i = 0

    def net_name(start):
        # a name with an optional bit select
        name = tokens[start]
        if name.startswith("\\"):
            name = name[1:]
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
                        high, low = width
                        for bit in range(min(high, low), max(high, low) + 1):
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
            name = tokens[i + 1].lstrip("\\")
            j = i + 3
            pins = {}
            while tokens[j] != ")":
                if tokens[j] == ".":
                    pin = tokens[j + 1]
                    j += 3
                    if tokens[j] == ")":
                        pins[pin] = None
                    elif tokens[j] == "{":
                        depth = 1
                        j += 1
                        while depth:
                            depth += {"{": 1, "}": -1}.get(tokens[j], 0)
                            j += 1
                        pins[pin] = "{bus}"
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


# chain tracing

class Graph:
    def __init__(self, netlist, cells, scan_out):
        self.cells = cells
        self.scan_out = scan_out
        self.instances = netlist["instances"]
        self.ports = netlist["ports"]
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in netlist["aliases"]:
            a, b = find(left), find(right)
            if a != b:
                parent[a] = b
        self.canonical = find
        self.loads = {}
        self.driver = {}
        self.port_of = {}
        for port, direction in self.ports.items():
            self.port_of.setdefault(find(port), []).append(port)
        for name, (cell, pins) in self.instances.items():
            model = cells.get(cell)
            if model is None:
                continue
            for pin, net in pins.items():
                if net is None or net == "{bus}" or net.startswith(("1'", "0'")):
                    continue
                net = find(net)
                direction = model["pins"].get(pin, {}).get("direction")
                if direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
                elif direction == "output":
                    self.driver[net] = (name, pin)
        self.kinds = {name: self.classify(name) for name in self.instances}

    def kind(self, name):
        return self.kinds[name]

    def classify(self, name):
        cell = self.cells.get(self.instances[name][0])
        if cell is None:
            return "other"
        if cell["ff"] is not None:
            return "scan_flop" if "SI" in cell["pins"] else "flop"
        if cell["latch"] is not None:
            return "latch"
        if cell["icg"] is not None:
            return "clock_gate"
        inputs = [p for p, a in cell["pins"].items() if a.get("direction") == "input"]
        outputs = [p for p, a in cell["pins"].items() if a.get("direction") == "output"]
        if len(inputs) == 1 and len(outputs) == 1:
            function = cell["pins"][outputs[0]].get("function", "").replace(" ", "")
            if function in (inputs[0], f"({inputs[0]})"):
                return "buffer"
            if function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"{inputs[0]}'"):
                return "inverter"
        return "other"

    def output_net(self, name, pin):
        net = self.instances[name][1].get(pin)
        return None if net is None else self.canonical(net)

    def endpoints(self, net, inversions=0, via=()):
        # scan inputs, lockup latches and scan_out ports reached through buffers and inverters
        found = []
        for port in self.port_of.get(net, []):
            if self.ports[port] == "output" and port.startswith(f"{self.scan_out}["):
                found.append(("port", port, None, inversions, via))
        for name, pin in self.loads.get(net, []):
            kind = self.kind(name)
            if kind == "scan_flop" and pin == "SI":
                found.append(("scan_flop", name, pin, inversions, via))
            elif kind == "latch" and self.cells[self.instances[name][0]]["latch"]["attrs"].get("data_in") == pin:
                found.append(("latch", name, pin, inversions, via))
            elif kind in ("buffer", "inverter"):
                cell = self.cells[self.instances[name][0]]
                out = [p for p, a in cell["pins"].items() if a.get("direction") == "output"][0]
                following = self.output_net(name, out)
                if following is not None:
                    found += self.endpoints(following, inversions + (kind == "inverter"), via + (name,))
        return found

    def source_port(self, net):
        # the port behind a net through buffers and inverters, with the inversion count
        inversions = 0
        for _ in range(64):
            for port in self.port_of.get(net, []):
                if self.ports[port] == "input":
                    return port, inversions
            if net not in self.driver:
                return None, inversions
            name, _ = self.driver[net]
            kind = self.kind(name)
            if kind not in ("buffer", "inverter"):
                return None, inversions
            cell = self.cells[self.instances[name][0]]
            pin = [p for p, a in cell["pins"].items() if a.get("direction") == "input"][0]
            net = self.output_net(name, pin)
            inversions += kind == "inverter"
        return None, inversions


def trace_chains(graph, chains, scan_in, scan_out, scan_enable):
    results = []
    seen = set()
    for index in range(chains):
        chain = {"index": index, "flops": 0, "lockups": 0, "buffers": 0, "inverters": 0, "error": None,
                 "elements": []}
        start = f"{scan_in}[{index}]"
        net = graph.canonical(start)
        if graph.ports.get(start) != "input":
            chain["error"] = f"no input port {start}"
            results.append(chain)
            continue
        while True:
            hops = graph.endpoints(net)
            if len(hops) != 1:
                where = chain["elements"][-1] if chain["elements"] else start
                if not hops:
                    chain["error"] = f"broken after {where}: its output reaches no scan input, lockup or scan_out"
                else:
                    targets = ", ".join(f"{hop[1]}" for hop in hops[:4])
                    chain["error"] = f"fork after {where}: {len(hops)} scan loads ({targets})"
                break
            kind, name, pin, inversions, via = hops[0]
            chain["inverters"] += inversions
            chain["buffers"] += len(via) - inversions
            if kind == "port":
                if name != f"{scan_out}[{index}]":
                    chain["error"] = f"ends on {name} instead of {scan_out}[{index}]"
                break
            if name in seen:
                chain["error"] = f"{name} is reached twice"
                break
            seen.add(name)
            chain["elements"].append(name)
            if kind == "scan_flop":
                chain["flops"] += 1
                enable_net = graph.output_net(name, "SE")
                port, flips = graph.source_port(enable_net) if enable_net else (None, 0)
                if port != scan_enable or flips % 2:
                    chain["error"] = chain["error"] or f"{name}: SE is not driven by {scan_enable}"
                net = graph.output_net(name, "QN")
            else:
                chain["lockups"] += 1
                out = [p for p, a in graph.cells[graph.instances[name][0]]["pins"].items()
                       if a.get("direction") == "output"][0]
                net = graph.output_net(name, out)
            if net is None:
                chain["error"] = f"{name} has an open output"
                break
        chain["invert"] = (chain["flops"] + chain["inverters"]) % 2
        results.append(chain)
    return results, seen


def structure_checks(graph, seen, scan_enable):
    problems = []
    scan_flops = [name for name in graph.instances if graph.kind(name) == "scan_flop"]
    lost = [name for name in scan_flops if name not in seen]
    if lost:
        problems.append(f"{len(lost)} scan flops on no chain (first {lost[0]})")
    gates = [name for name in graph.instances if graph.kind(name) == "clock_gate"]
    closed = []
    for name in gates:
        cell = graph.cells[graph.instances[name][0]]
        test = [p for p, a in cell["pins"].items() if a.get("clock_gate_test_pin") == "true"][0]
        net = graph.output_net(name, test)
        port, flips = graph.source_port(net) if net else (None, 0)
        if port != scan_enable or flips % 2:
            closed.append(name)
    if closed:
        problems.append(f"{len(closed)} of {len(gates)} clock gates have a test enable not driven by {scan_enable} (first {closed[0]})")
    return problems, len(scan_flops), len(gates)


# shift simulation

def write_chain_include(path, results, pattern):
    lines = [f"localparam integer CHAINS = {len(results)};",
             f"localparam integer LONGEST = {max(chain['flops'] for chain in results)};",
             f"localparam integer PATTERN = {pattern};",
             "function integer chain_length(input integer chain);",
             "  case (chain)"]
    lines += [f"    {chain['index']}: chain_length = {chain['flops']};" for chain in results]
    lines += ["    default: chain_length = 0;", "  endcase", "endfunction",
              "function integer chain_invert(input integer chain);", "  case (chain)"]
    lines += [f"    {chain['index']}: chain_invert = {chain['invert']};" for chain in results]
    lines += ["    default: chain_invert = 0;", "  endcase", "endfunction",
              "function integer chain_traced(input integer chain);", "  case (chain)"]
    lines += [f"    {chain['index']}: chain_traced = {0 if chain['error'] else 1};" for chain in results]
    lines += ["    default: chain_traced = 0;", "  endcase", "endfunction"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def shift(args):
    os.makedirs(args.build, exist_ok=True)
    began = time.time()
    netlist = read_netlist(args.netlist)
    wanted = {cell for cell, _ in netlist["instances"].values()}
    cells = read_cells(wanted)
    graph = Graph(netlist, cells, args.scan_out)
    results, seen = trace_chains(graph, args.chains, args.scan_in, args.scan_out, args.scan_enable)
    problems, scan_flops, gates = structure_checks(graph, seen, args.scan_enable)
    traced_seconds = time.time() - began

    longest = max(chain["flops"] for chain in results)
    pattern = longest + args.extra
    include = os.path.join(args.build, "scan_chains.svh")
    write_chain_include(include, results, pattern)

    # icarus, four-state, so that a flop the pattern has not reached shows X at the port
    image = os.path.join(args.build, "scan_shift.vvp")
    log = os.path.join(args.build, "scan_shift.log")
    sources = [args.models] + sorted(glob.glob("tb/models/*.sv")) + [args.netlist, "tb/gate/scan_shift_tb.sv"]
    compile_command = ["iverilog", "-g2012", "-o", image, "-I", args.build, "-s", "scan_shift_tb"] + sources
    began = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(compile_command) + "\n")
        handle.flush()
        built = subprocess.run(compile_command, stdout=handle, stderr=subprocess.STDOUT)
    compile_seconds = time.time() - began
    outcome = {}
    simulate_seconds = 0.0
    if built.returncode == 0:
        began = time.time()
        run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True)
        simulate_seconds = time.time() - began
        with open(log, "a") as handle:
            handle.write(run.stdout + run.stderr)
        for match in re.finditer(r"^chain (\d+) length (\d+) invert (\d+) compared (\d+) mismatches (\d+) "
                                 r"early_known (\d+) first_mismatch (-?\d+)$", run.stdout, re.M):
            values = [int(value) for value in match.groups()]
            outcome[values[0]] = dict(zip(("length", "invert", "compared", "mismatches", "early", "first"), values[1:]))
        if run.returncode != 0 or "SHIFT DONE" not in run.stdout:
            problems.append(f"simulation did not finish (vvp exit {run.returncode}), see {log}")
    else:
        problems.append(f"compilation failed (iverilog exit {built.returncode}), see {log}")

    lines = []
    passed = 0
    for chain in results:
        result = outcome.get(chain["index"])
        head = (f"chain {chain['index']:2d}: {chain['flops']:4d} flops, {chain['lockups']} lockup, "
                f"{chain['buffers']} buffers, {chain['inverters']} inverters, "
                f"{'inverting' if chain['invert'] else 'non-inverting'}")
        if chain["error"]:
            verdict = f"FAIL, trace: {chain['error']}"
        elif result is None:
            verdict = "FAIL, no simulation result"
        elif result["compared"] != pattern or result["mismatches"] or result["early"]:
            verdict = (f"FAIL, {result['mismatches']} of {result['compared']} bits wrong "
                       f"(first at bit {result['first']}), {result['early']} known bits before clock {chain['flops']}")
        else:
            verdict = f"pass, {pattern} bits out intact after {chain['flops']} clocks"
            passed += 1
        lines.append(f"{head}: {verdict}")
    lengths = [chain["flops"] for chain in results]
    flops = sum(lengths)
    lockups = sum(chain["lockups"] for chain in results)
    lines += [f"problem: {problem}" for problem in problems]
    lines.append(f"netlist {args.netlist}: {scan_flops} scan flops, {gates} clock gates; trace {traced_seconds:.1f} s, "
                 f"compile {compile_seconds:.1f} s, shift simulation {simulate_seconds:.1f} s (icarus)")
    ok = passed == len(results) and not problems
    lines.append(f"SCAN SHIFT {'PASS' if ok else 'FAIL'}: {passed} of {len(results)} chains, {min(lengths)} to "
                 f"{max(lengths)} flops, {flops} scan flops, {lockups} lockups, pattern {pattern} bits")
    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    with open(os.path.join(args.build, "scan_shift.txt"), "w") as handle:
        handle.write(report)
    return 0 if ok else 1


# development netlist

def netlist(args):
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    script = os.path.join(os.path.dirname(args.out) or ".", "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {args.odb}\n"
                     "set physical {}\n"
                     "foreach lib [[ord::get_db] getLibs] {\n"
                     "  foreach master [$lib getMasters] {\n"
                     "    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {\n"
                     "      lappend physical [$master getName]\n"
                     "    }\n"
                     "  }\n"
                     "}\n"
                     f"write_verilog -remove_cells $physical {args.out}\n")
    return subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "3", script]).returncode


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("shift")
    command.add_argument("netlist")
    command.add_argument("--models", required=True)
    command.add_argument("--build", default="build/gatesim")
    command.add_argument("--chains", type=int, default=16)
    command.add_argument("--extra", type=int, default=64)
    command.add_argument("--scan-in", default="scan_in")
    command.add_argument("--scan-out", default="scan_out")
    command.add_argument("--scan-enable", default="scan_en")

    command = commands.add_parser("models")
    command.add_argument("netlist")
    command.add_argument("out")

    command = commands.add_parser("netlist")
    command.add_argument("odb")
    command.add_argument("out")

    args = parser.parse_args()
    if args.command == "shift":
        return shift(args)
    if args.command == "models":
        write_models(args.netlist, args.out)
        return 0
    return netlist(args)


if __name__ == "__main__":
    sys.exit(main())
