#!/usr/bin/env python3
# ============================================================================
# splice.py : measured tables into the floorplan documents
# ============================================================================

import re
import sys
from pathlib import Path

MARKER = re.compile(r"^\.\. figures (begin|end) (\w+)\s*$")

# Prefixes of the configurations other than the release's; a block whose
# name starts with one is filled only from that configuration's tables.
PREFIXES = ("compact_", "fast_", "spare_")


def splice(document, tables, prefix):
    lines = document.read_text().splitlines()
    out = []
    current = None
    used = []
    for number, line in enumerate(lines, 1):
        match = MARKER.match(line)
        if not match:
            if current is None:
                out.append(line)
            continue
        kind, name = match.groups()
        mine = name.startswith(prefix) if prefix else not name.startswith(PREFIXES)
        if not mine:
            if current is None:
                out.append(line)
            continue
        if kind == "begin":
            if current is not None:
                raise SystemExit(f"splice: {document}:{number}: block {name} opens inside {current}")
            table = tables / f"{name[len(prefix):]}.rst"
            if not table.is_file():
                raise SystemExit(f"splice: {document}:{number}: no table {table}")
            out.append(line)
            out.append("")
            out.extend(table.read_text().rstrip("\n").splitlines())
            out.append("")
            current = name
        else:
            if current != name:
                raise SystemExit(f"splice: {document}:{number}: block {name} ends, but {current} is open")
            out.append(line)
            used.append(name)
            current = None
    if current is not None:
        raise SystemExit(f"splice: {document}: block {current} never ends")
    if not used and not prefix:
        raise SystemExit(f"splice: {document} holds no figure block")
    document.write_text("\n".join(out) + "\n")
    return used


def main(argv):
    if len(argv) < 3:
        raise SystemExit("usage: splice.py TABLES [--prefix PREFIX] DOCUMENT...")
    tables = Path(argv[1])
    prefix = ""
    documents = argv[2:]
    if documents[:1] == ["--prefix"]:
        if len(documents) < 3 or documents[1] not in PREFIXES:
            raise SystemExit(f"splice: --prefix takes one of {', '.join(PREFIXES)} and documents")
        prefix, documents = documents[1], documents[2:]
    total = 0
    for document in documents:
        used = splice(Path(document), tables, prefix)
        total += len(used)
        print(f"splice: {document}: {', '.join(used) or 'no block of this configuration'}")
    if total == 0:
        raise SystemExit("splice: no figure block of this configuration in any document")


if __name__ == "__main__":
    main(sys.argv)
