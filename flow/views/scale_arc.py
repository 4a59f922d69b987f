#!/usr/bin/env python3
# ============================================================================
# scale_arc.py : copy of a Liberty file with one arc scaled
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True)
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    lines = open(args.source).read().split("\n")
    start = next((index for index, line in enumerate(lines)
                  if line.strip() == f'pin("{args.pin}") {{'), None)
    if start is None:
        sys.exit(f"scale_arc: no pin {args.pin} in {args.source}")

    # The arc is the timing group of the pin whose type matches, up to the
    # next timing group or the end of the pin.
    scaled = 0
    inside = False
    for index in range(start + 1, len(lines)):
        line = lines[index]
        if re.match(r"\s*pin\(", line):
            break
        if "timing()" in line:
            inside = False
        if line.strip() == f"timing_type : {args.timing_type};":
            inside = True
        if inside and re.search(r'values\(|^\s*"', line):
            lines[index] = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                                  lambda match: f"{float(match.group(0)) * args.factor:.4g}", line)
            scaled += 1
    if scaled == 0:
        sys.exit(f"scale_arc: no {args.timing_type} values at {args.pin}")

    open(args.target, "w").write("\n".join(lines))
    print(f"scale_arc: {scaled} lines of {args.timing_type} at {args.pin} scaled by {args.factor}")


if __name__ == "__main__":
    main()
