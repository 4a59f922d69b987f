#!/usr/bin/env python3
# ============================================================================
# trim_def.py : cut a net's wiring back from the pins that it loses
# ============================================================================

import argparse
import re
import sys

POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")


def parse_routing(lines):
    """Statements of a net's regular wiring: (kind, layer, data, line index)."""
    statements = []
    previous = None
    for index, line in enumerate(lines):
        match = re.match(r"\s*(?:\+ ROUTED|NEW) (M\d+) (.*?)(?: ;)?$", line)
        if not match:
            if index > 0:
                raise ValueError("unparsed routing line: %s" % line.strip())
            continue
        layer, rest = match.groups()
        points = []
        for x, y in POINT.findall(rest):
            x = int(x) if x != "*" else points[-1][0]
            y = int(y) if y != "*" else points[-1][1]
            points.append((x, y))
        tail = POINT.sub("", rest).split()
        if len(points) == 2 and not tail:
            statements.append(("wire", layer, tuple(points), index))
        elif len(points) == 1 and len(tail) == 1 and tail[0].startswith("VIA"):
            statements.append(("via", layer, (points[0], tail[0]), index))
        elif len(points) == 1 and tail[:1] == ["RECT"]:
            statements.append(("patch", layer, (points[0],), index))
        else:
            raise ValueError("unparsed routing statement: %s" % line.strip())
        previous = statements[-1]
    return statements


def via_layers(name):
    match = re.match(r"VIA(\d)(\d)", name)
    if not match:
        raise ValueError("via %s names no layers" % name)
    return {"M" + match.group(1), "M" + match.group(2)}


def on_wire(point, wire):
    (x1, y1), (x2, y2) = wire
    x, y = point
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2)


def touches(first, second):
    kind1, layer1, data1, _ = first
    kind2, layer2, data2, _ = second
    if kind1 == "via" and kind2 == "via":
        return data1[0] == data2[0] and bool(via_layers(data1[1]) & via_layers(data2[1]))
    if kind1 == "via":
        first, second = second, first
        kind1, layer1, data1, kind2, layer2, data2 = kind2, layer2, data2, kind1, layer1, data1
    if kind2 == "via":
        if layer1 not in via_layers(data2[1]):
            return False
        return on_wire(data2[0], data1) if kind1 == "wire" else data1[0] == data2[0]
    if layer1 != layer2:
        return False
    if kind1 == "wire" and kind2 == "wire":
        return any(on_wire(p, data2) for p in data1) or any(on_wire(p, data1) for p in data2)
    if kind1 == "wire":
        return on_wire(data2[0], data1)
    if kind2 == "wire":
        return on_wire(data1[0], data2)
    return data1[0] == data2[0]


def trim(statements, cut):
    """Drops the pin via at cut and every branch left dangling by it."""
    kept = [s for s in statements if not (s[0] == "via" and s[2][0] == cut and s[2][1].startswith("VIA1"))]
    if len(kept) != len(statements) - 1:
        raise ValueError("no single M1 via at %s %s" % cut)
    while True:
        dropped = None
        for statement in kept:
            if statement[0] == "via" and statement[2][1].startswith("VIA1"):
                continue
            others = [s for s in kept if s is not statement and s[0] != "patch" and touches(statement, s)]
            if statement[0] == "patch":
                if not others:
                    dropped = statement
                    break
                continue
            if len(others) <= 1:
                dropped = statement
                break
        if dropped is None:
            return kept
        kept.remove(dropped)


def main():
    parser = argparse.ArgumentParser(description="trim nets of a DEF at lost pins")
    parser.add_argument("base")
    parser.add_argument("trims", help="lines: NET CELL PIN X Y, a pin that the net loses and its M1 via")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.base).read()
    cuts = {}
    for number, line in enumerate(open(args.trims), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            sys.exit("trim_def: %s line %d unparsed" % (args.trims, number))
        cuts.setdefault(fields[0], []).append((fields[1], fields[2], (int(fields[3]), int(fields[4]))))

    for net, points in cuts.items():
        match = re.search(r"^    - %s \(.*?;\n" % re.escape(net), text, re.M | re.S)
        if not match:
            sys.exit("trim_def: no net %s in %s" % (net, args.base))
        entry = match.group(0)
        for cell, pin, _ in points:
            connection = "( %s %s ) " % (cell, pin)
            if entry.count(connection) != 1:
                sys.exit("trim_def: net %s has no single connection %s" % (net, connection.strip()))
            entry = entry.replace(connection, "", 1)
        head, _, routing = entry.partition("\n      + ROUTED")
        if not routing:
            sys.exit("trim_def: net %s has no wiring" % net)
        lines = ("      + ROUTED" + routing).rstrip("\n").split("\n")
        statements = parse_routing(lines)
        kept = statements
        for _, _, point in points:
            try:
                kept = trim(kept, point)
            except ValueError as error:
                sys.exit("trim_def: net %s: %s" % (net, error))
        keep_lines = [lines[s[3]].rstrip(" ;") for s in sorted(kept, key=lambda s: s[3])]
        keep_lines[0] = re.sub(r"^\s*NEW ", "      + ROUTED ", keep_lines[0])
        new_entry = head + "\n" + "\n".join(keep_lines) + " ;\n"
        text = text[:match.start()] + new_entry + text[match.end():]
        print("trim_def: %s keeps %d of %d wiring statements" % (net, len(kept), len(statements)))
        for statement in statements:
            if statement not in kept:
                print("  dropped %s" % lines[statement[3]].strip())

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
