#!/usr/bin/env python3
# ============================================================================
# splice.py : measured tables into the floorplan documents
# ============================================================================

import re
import sys
from pathlib import Path

MARKER = re.compile(r"^\.\. figures (begin|end) (\w+)\s*$")


def splice(document, tables):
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
        if kind == "begin":
            if current is not None:
                raise SystemExit(f"splice: {document}:{number}: block {name} opens inside {current}")
            table = tables / f"{name}.rst"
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
    if not used:
        raise SystemExit(f"splice: {document} holds no figure block")
    document.write_text("\n".join(out) + "\n")
    return used


def main(argv):
    if len(argv) < 3:
        raise SystemExit("usage: splice.py TABLES DOCUMENT...")
    tables = Path(argv[1])
    for document in argv[2:]:
        used = splice(Path(document), tables)
        print(f"splice: {document}: {', '.join(used)}")


if __name__ == "__main__":
    main(sys.argv)
