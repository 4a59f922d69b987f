#!/usr/bin/env python3
# ============================================================================
# splice_def.py : routed spare nets spliced into the base DEF
# ============================================================================

import argparse
import re
import sys


def sections(text, name):
    start = re.search(r"^%s (\d+) ;\n" % name, text, re.M)
    end = re.search(r"^END %s\n" % name, text, re.M)
    if not start or not end or end.start() < start.end():
        raise ValueError("no %s section" % name)
    return start, end


def net_entries(text):
    start, end = sections(text, "NETS")
    body = text[start.end():end.start()]
    entries = {}
    order = []
    for chunk in re.split(r"^    - ", body, flags=re.M)[1:]:
        name = chunk.split()[0]
        if name in entries:
            raise ValueError("net %s appears twice" % name)
        entries[name] = "    - " + chunk
        order.append(name)
    if len(entries) != int(start.group(1)):
        raise ValueError("NETS says %s nets, %d read" % (start.group(1), len(entries)))
    return start, end, entries, order


def connections(entry):
    return sorted(re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0]))


def main():
    parser = argparse.ArgumentParser(description="splice routed nets into a DEF")
    parser.add_argument("base")
    parser.add_argument("scratch")
    parser.add_argument("nets")
    parser.add_argument("output")
    args = parser.parse_args()

    base = open(args.base).read()
    scratch = open(args.scratch).read()
    wanted = [line.strip() for line in open(args.nets) if line.strip()]

    # Cells, pins and outline must be those of the base
    for name in ("COMPONENTS", "PINS"):
        base_start, base_end = sections(base, name)
        scratch_start, scratch_end = sections(scratch, name)
        if base[base_start.start():base_end.end()] != scratch[scratch_start.start():scratch_end.end()]:
            sys.exit("splice_def: %s of %s differ from the base" % (name, args.scratch))
    for keyword in ("DIEAREA", "UNITS DISTANCE MICRONS"):
        line = re.search(r"^%s.*$" % keyword, base, re.M)
        if not line or line.group(0) not in scratch:
            sys.exit("splice_def: %s of %s differs from the base" % (keyword, args.scratch))

    # The scratch DEF's nets with regular wiring are exactly the routed ones.
    # The held nets stand there too, with their connections alone, since
    # their wiring is written as special wiring.
    base_start, base_end, base_nets, base_order = net_entries(base)
    _, _, scratch_nets, _ = net_entries(scratch)
    routed = {name: entry for name, entry in scratch_nets.items() if "+ ROUTED" in entry}
    if sorted(routed) != sorted(wanted):
        extra = sorted(set(routed) - set(wanted))
        missing = sorted(set(wanted) - set(routed))
        sys.exit("splice_def: regular nets of the scratch DEF differ from the list (extra %s, missing %s)"
                 % (extra[:5], missing[:5]))
    for name, entry in scratch_nets.items():
        if name in routed:
            continue
        if name not in base_nets or connections(entry) != connections(base_nets[name]):
            sys.exit("splice_def: net %s changed its connections but was not routed" % name)

    replaced = 0
    added = 0
    order = list(base_order)
    for name in wanted:
        if name in base_nets:
            replaced += 1
        else:
            order.append(name)
            added += 1
        base_nets[name] = routed[name]

    body = "".join(base_nets[name] if base_nets[name].endswith("\n") else base_nets[name] + "\n"
                   for name in order)
    output = (base[:base_start.start()] + "NETS %d ;\n" % len(order) + body + base[base_end.start():])
    with open(args.output, "w") as handle:
        handle.write(output)
    print("splice_def: %d nets replaced, %d added, %d kept as in the base (%s)"
          % (replaced, added, len(order) - replaced - added, args.output))


if __name__ == "__main__":
    main()
