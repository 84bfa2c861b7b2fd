#!/usr/bin/env python3
"""DEF rewrites around an incremental route.

hold: every signal net that the ECO did not change, and that has no metal near the change, moves
into SPECIALNETS, its wiring turned into rectangles and vias of exactly the same shapes, so that
the router takes it as fixed and routes only the changed nets. wires: encoder commands that put the router's wiring of the changed nets
into the edited database, which keeps its module hierarchy (a database read from DEF has none).
compare: the database written after that holds exactly that wiring, and every other net's.
"""
import argparse
import re
import sys


def sections(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    return start, end


def net_entries(body):
    # body between the NETS header line and END NETS: entries start with '- ' and end with ';'
    entries = []
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, flags=re.S | re.M):
        entries.append((match.group(1), match.group(0)))
    return entries


def lef_widths(paths):
    widths = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, flags=re.S | re.M):
            body = match.group(2)
            if re.search(r"TYPE ROUTING", body):
                width = re.search(r"^\s*WIDTH ([\d.]+)", body, flags=re.M)
                widths[match.group(1)] = round(float(width.group(1)) * 1000)
    return widths


def via_layers(text, lef_paths):
    layers = {}
    vias = text[text.index("\nVIAS "):text.index("\nEND VIAS")] if "\nVIAS " in text else ""
    for match in re.finditer(r"^\s*- (\S+)(.*?);", vias, flags=re.S | re.M):
        body = match.group(2)
        stack = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", body)
        if stack:
            layers[match.group(1)] = (stack.group(1), stack.group(2))
        else:
            metals = [m for m in re.findall(r"\+ RECT (\S+)", body) if m.startswith("M")]
            layers[match.group(1)] = (metals[0], metals[-1])
    for path in lef_paths:
        with open(path) as handle:
            lef = handle.read()
        for match in re.finditer(r"^VIA (\S+).*?\n(.*?)^END \1", lef, flags=re.S | re.M):
            metals = [m for m in re.findall(r"LAYER (\S+)", match.group(2)) if m.startswith("M")]
            if match.group(1) not in layers and metals:
                layers[match.group(1)] = (metals[0], metals[-1])
    return layers


def via_pads(text, lef_paths):
    """Metal rectangles of each via, in database units about its origin."""
    pads = {}
    vias = text[text.index("\nVIAS "):text.index("\nEND VIAS")] if "\nVIAS " in text else ""
    for match in re.finditer(r"^\s*- (\S+)(.*?);", vias, flags=re.S | re.M):
        pads[match.group(1)] = [(layer, int(a), int(b), int(c), int(d)) for layer, a, b, c, d in
                                re.findall(r"\+ RECT (M\d) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(2))]
    for path in lef_paths:
        with open(path) as handle:
            lef = handle.read()
        for match in re.finditer(r"^VIA (\S+).*?\n(.*?)^END \1", lef, flags=re.S | re.M):
            if match.group(1) in pads:
                continue
            rects = []
            for layer, body in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|\Z)", match.group(2), flags=re.S):
                if layer.startswith("M"):
                    for numbers in re.findall(r"RECT ([-\d. ]+) ;", body):
                        a, b, c, d = (round(float(v) * 1000) for v in numbers.split())
                        rects.append((layer, a, b, c, d))
            pads[match.group(1)] = rects
    return pads


def ndr_widths(text):
    rules = {}
    if "\nNONDEFAULTRULES " not in text:
        return rules
    body = text[text.index("\nNONDEFAULTRULES "):text.index("\nEND NONDEFAULTRULES")]
    for match in re.finditer(r"^\s*- (\S+)(.*?);", body, flags=re.S | re.M):
        rules[match.group(1)] = {layer: int(width) for layer, width in
                                 re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", match.group(2))}
    return rules


def shapes(entry, widths, vias, rules):
    """Rectangles and vias of one regular net's wiring."""
    tokens = re.findall(r"\(|\)|[^\s()]+", entry)
    rule = None
    for index, token in enumerate(tokens):
        if token == "NONDEFAULTRULE":
            rule = tokens[index + 1]
    rects = []
    placed = []
    i = 0
    while i < len(tokens) and tokens[i] != "ROUTED":
        i += 1
    if i == len(tokens):
        return rects, placed
    i += 1
    while i < len(tokens):
        layer = tokens[i]
        i += 1
        taper = False
        while tokens[i] in ("TAPER", "TAPERRULE", "STYLE"):
            if tokens[i] == "TAPER":
                taper = True
                i += 1
            else:
                raise SystemExit(f"{tokens[i]} in wiring is not handled")
        width = widths[layer]
        if rule and not taper and layer in rules.get(rule, {}):
            width = rules[rule][layer]
        points = []
        x = y = None

        def flush():
            half = width // 2
            for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
                if x1 == x2:
                    (low, low_ext), (high, high_ext) = sorted([(y1, e1), (y2, e2)])
                    rects.append((layer, x1 - half, low - low_ext, x1 + half, high + high_ext))
                elif y1 == y2:
                    (low, low_ext), (high, high_ext) = sorted([(x1, e1), (x2, e2)])
                    rects.append((layer, low - low_ext, y1 - half, high + high_ext, y1 + half))
                else:
                    raise SystemExit("diagonal wire")

        while i < len(tokens) and tokens[i] not in ("NEW", ";", "+"):
            token = tokens[i]
            if token == "(":
                values = []
                i += 1
                while tokens[i] != ")":
                    values.append(tokens[i])
                    i += 1
                i += 1
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                points.append((x, y, int(values[2]) if len(values) == 3 else width // 2))
            elif token == "RECT":
                if tokens[i + 1] != "(":
                    raise SystemExit("RECT without offsets")
                dx1, dy1, dx2, dy2 = (int(v) for v in tokens[i + 2:i + 6])
                i += 7
                rects.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
            elif token in ("VIRTUAL", "MASK"):
                raise SystemExit(f"{token} in wiring is not handled")
            else:
                if token not in vias:
                    raise SystemExit(f"unknown via {token}")
                flush()
                placed.append((token, x, y))
                bottom, top = vias[token]
                layer = top if layer == bottom else bottom
                width = widths[layer]
                if rule and not taper and layer in rules.get(rule, {}):
                    width = rules[rule][layer]
                points = [(x, y, width // 2)]
                i += 1
        flush()
        if i < len(tokens) and tokens[i] == "NEW":
            i += 1
            continue
        break
    return rects, placed


def change_window(text, entries, changed, margin):
    """Box around every instance and port on a changed net, grown by the margin."""
    instances = set()
    ports = set()
    for name in changed:
        head = entries[name].split("+ ROUTED")[0]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            (ports if inst == "PIN" else instances).add(pin if inst == "PIN" else inst)
    points = []
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) \S+ .*?\( (-?\d+) (-?\d+) \)", components, flags=re.M):
        if match.group(1) in instances:
            points.append((int(match.group(2)), int(match.group(3))))
    pins = text[text.index("\nPINS "):text.index("\nEND PINS")]
    for match in re.finditer(r"^\s*- (\S+) .*?PLACED \( (-?\d+) (-?\d+) \)", pins, flags=re.M | re.S):
        if match.group(1) in ports:
            points.append((int(match.group(2)), int(match.group(3))))
    if not points:
        raise SystemExit("hold: no placed instance or port on the changed nets")
    xs, ys = [x for x, _ in points], [y for _, y in points]
    return (min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)


def hold(args):
    with open(args.input) as handle:
        text = handle.read()
    changed = set(open(args.nets).read().split())
    keep_special = set(open(args.special).read().split()) if args.special else set()
    widths = lef_widths(args.lef)
    vias = via_layers(text, args.lef)
    rules = ndr_widths(text)
    pads = via_pads(text, args.lef)
    start, end = sections(text)
    header_end = text.index("\n", start + 1)
    entries = net_entries(text[header_end:end])
    window = change_window(text, dict(entries), changed, args.margin)
    kept = []
    near = []
    special = []
    shape_count = 0
    for name, entry in entries:
        if name in changed:
            kept.append(entry)
            continue
        rects, placed = shapes(entry, widths, vias, rules)
        head = entry[:entry.index("+ ROUTED")] if "+ ROUTED" in entry else entry.rstrip().rstrip(";")
        head = re.sub(r"\+ NONDEFAULTRULE \S+", "", head).rstrip()
        # the router checks no corner spacing against special wiring, so every net with metal near
        # the change stays a routed net of its own, without guides, and the router checks all rules
        # against it; the comparison after the route proves that the router left it as it was
        shapes_here = rects + [(layer, x + a, y + b, x + c, y + d) for via, x, y in placed
                               for layer, a, b, c, d in pads.get(via, [])]
        # a clock net keeps its special form: this copy reads its non-default spacing to the grid
        # as faults that the release's router did not count, and the router then moves it
        if "NONDEFAULTRULE" not in entry and name not in keep_special and any(x1 < window[2] and x2 > window[0] and y1 < window[3] and y2 > window[1]
                                                 for _, x1, y1, x2, y2 in shapes_here):
            kept.append(entry)
            near.append(name)
            continue
        shape_count += len(rects) + len(placed)
        wiring = [f"+ RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )" for layer, x1, y1, x2, y2 in rects]
        wiring += [f"+ ROUTED {vias[via][0]} 0 ( {x} {y} ) {via}" for via, x, y in placed]
        special.append(head + "".join(f"\n      {line}" for line in wiring) + " ;")
    snet_start = text.index("\nSPECIALNETS ")
    snet_header_end = text.index("\n", snet_start + 1)
    count = int(re.match(r"\nSPECIALNETS (\d+)", text[snet_start:]).group(1))
    snet_end = text.index("\nEND SPECIALNETS", snet_start)
    if not snet_end < start:
        raise SystemExit("SPECIALNETS must come before NETS")
    out = (text[:snet_start] + f"\nSPECIALNETS {count + len(special)} ;" + text[snet_header_end:snet_end] +
           "\n" + "\n".join(special) + text[snet_end:start] + f"\nNETS {len(kept)} ;\n" + "\n".join(kept) +
           text[end:])
    with open(args.output, "w") as handle:
        handle.write(out)
    with open(args.near, "w") as handle:
        handle.write("\n".join(near) + "\n")
    print(f"hold: {len(special)} nets held as special wiring ({shape_count} shapes), {len(near)} nets near the "
          f"change kept as routed nets, {len(kept) - len(near)} nets to route; window {window} in database units")


def wiring(entry):
    """The statements of a net's routing, in any order."""
    if "+ ROUTED" not in entry:
        return []
    text = entry[entry.index("+ ROUTED") + len("+ ROUTED"):].rstrip().rstrip(";")
    return sorted(" ".join(part.split()) for part in text.split(" NEW "))


def entries_of(path):
    with open(path) as handle:
        text = handle.read()
    start, end = sections(text)
    return dict(net_entries(text[text.index("\n", start + 1):end]))


def touched(args):
    """Nets other than the changed ones whose wiring the router altered in its copy."""
    changed = set(open(args.nets).read().split())
    edited, routed = entries_of(args.input), entries_of(args.routed)
    names = sorted(name for name in routed if name not in changed and wiring(routed[name]) != wiring(edited.get(name, "-")))
    with open(args.output, "a") as handle:
        handle.write("".join(f"{name}\n" for name in names))
    print(f"touched: the router altered {len(names)} nets beside the change{': ' + ' '.join(names) if names else ''}")


def compare(args):
    """The written database's wiring: the router's for the changed nets, the edit's for every other."""
    changed = set(open(args.nets).read().split())

    edited, routed, written = entries_of(args.input), entries_of(args.routed), entries_of(args.written)
    wrong = [name for name in changed if wiring(routed.get(name, "")) != wiring(written.get(name, "-"))]
    touched = [name for name in routed if name not in changed and wiring(routed[name]) != wiring(edited.get(name, "-"))]
    print(f"compare: {len(routed) - len(changed) - len(touched)} of {len(routed) - len(changed)} nets that the "
          f"router saw as routed nets beside the change are as they were")
    if touched:
        raise SystemExit(f"compare: FAIL, the router changed nets beside the change: {sorted(touched)[:5]}")
    moved = [name for name in edited if name not in changed and edited[name] != written.get(name)]
    print(f"compare: {len(changed) - len(wrong)} of {len(changed)} changed nets carry the router's wiring, "
          f"{len(edited) - len(changed) - len(moved)} of {len(edited) - len(changed)} other nets are as edited")
    if wrong or moved or set(written) != set(edited):
        raise SystemExit(f"compare: FAIL, changed nets {sorted(wrong)[:5]}, other nets {sorted(moved)[:5]}")


def wires(args):
    """Encoder commands that rebuild the changed nets' routing from the router's DEF in a database."""
    with open(args.routed) as handle:
        text = handle.read()
    changed = open(args.nets).read().split()
    start, end = sections(text)
    routed = dict(net_entries(text[text.index("\n", start + 1):end]))
    lines = ["set block [ord::get_db_block]", "set tech [[ord::get_db] getTech]",
             "set encoder [odb::dbWireEncoder]"]
    for name in changed:
        if name not in routed:
            raise SystemExit(f"changed net {name} is missing from the routed DEF")
        entry = routed[name]
        if "NONDEFAULTRULE" in entry:
            raise SystemExit(f"{name} has a non-default rule, which the encoder commands leave out")
        tokens = re.findall(r"\(|\)|[^\s()]+", entry)
        lines.append(f"set net [$block findNet {{{name}}}]")
        lines.append("if {[$net getWire] ne \"NULL\"} { odb::dbWire_destroy [$net getWire] }")
        if "ROUTED" not in tokens:
            continue
        lines.append("$encoder begin [odb::dbWire_create $net]")
        i = tokens.index("ROUTED") + 1
        while i < len(tokens):
            layer = tokens[i]
            i += 1
            if tokens[i] in ("TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL"):
                raise SystemExit(f"{tokens[i]} in the routed wiring is not handled")
            lines.append(f"$encoder newPath [$tech findLayer {layer}] ROUTED")
            x = y = None
            while i < len(tokens) and tokens[i] not in ("NEW", ";", "+"):
                token = tokens[i]
                if token == "(":
                    values = []
                    i += 1
                    while tokens[i] != ")":
                        values.append(tokens[i])
                        i += 1
                    i += 1
                    x = x if values[0] == "*" else int(values[0])
                    y = y if values[1] == "*" else int(values[1])
                    lines.append(f"$encoder addPoint {x} {y}" + (f" {values[2]}" if len(values) == 3 else ""))
                elif token == "RECT":
                    lines.append("$encoder addRect " + " ".join(tokens[i + 2:i + 6]))
                    i += 7
                else:
                    lines.append(f"set via [$tech findVia {token}]")
                    lines.append(f"if {{$via ne \"NULL\"}} {{ $encoder addTechVia $via }} else "
                                 f"{{ $encoder addVia [$block findVia {token}] }}")
                    i += 1
            if i < len(tokens) and tokens[i] == "NEW":
                i += 1
                continue
            break
        lines.append("$encoder end")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wires: encoder commands for {len(changed)} nets")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="mode", required=True)
    first = sub.add_parser("hold")
    first.add_argument("input")
    first.add_argument("nets")
    first.add_argument("output")
    first.add_argument("--lef", nargs="+", required=True)
    first.add_argument("--near", required=True, help="list of the nets kept as routed nets near the change")
    first.add_argument("--special", help="nets held as special wiring wherever they lie")
    first.add_argument("--margin", type=int, default=3000, help="around the changed nets' cells, database units")
    second = sub.add_parser("compare")
    second.add_argument("input")
    second.add_argument("routed")
    second.add_argument("written")
    second.add_argument("nets")
    fourth = sub.add_parser("touched")
    fourth.add_argument("input")
    fourth.add_argument("routed")
    fourth.add_argument("nets")
    fourth.add_argument("output")
    third = sub.add_parser("wires")
    third.add_argument("routed")
    third.add_argument("nets")
    third.add_argument("output")
    args = parser.parse_args()
    {"hold": hold, "compare": compare, "touched": touched, "wires": wires}[args.mode](args)


if __name__ == "__main__":
    sys.exit(main())
