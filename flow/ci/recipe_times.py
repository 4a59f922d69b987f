#!/usr/bin/env python3
# ============================================================================
# recipe_times.py : recipe times and critical path of a timed make run
# ============================================================================
# Reads the lines that recipe_time.sh appends (target, make level, start,
# end, exit status, first word of the command) and prints the wall time,
# each target's time, and the critical path: from the recipe line that ends
# last, back through the line that ended last before each one started.
# Lines that only call make are left out of the path, since their children
# are in it.
#
#   recipe_times.py TIMES [--top N]

import argparse
import collections
import sys

SLACK_S = 1.0


def read_times(path):
    lines = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            words = text.split()
            if len(words) != 6:
                raise SystemExit(f"recipe_times: line {number} unparsed: {text.rstrip()}")
            target, level, start, end, status, first = words
            try:
                record = (target, int(level), float(start), float(end), int(status), first)
            except ValueError:
                raise SystemExit(f"recipe_times: line {number} unparsed: {text.rstrip()}")
            if record[3] < record[2]:
                raise SystemExit(f"recipe_times: line {number} ends before it starts")
            lines.append(record)
    if not lines:
        raise SystemExit(f"recipe_times: no recipe line in {path}")
    return lines


def is_make(first):
    return first in ("make", "$(MAKE)") or first.endswith("/make")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("times")
    parser.add_argument("--top", type=int, default=25)
    args = parser.parse_args()
    lines = read_times(args.times)

    begin = min(line[2] for line in lines)
    finish = max(line[3] for line in lines)
    failed = [line for line in lines if line[4] != 0]
    print(f"wall {finish - begin:.0f} s ({(finish - begin) / 60:.1f} min), {len(lines)} recipe lines, "
          f"{len(failed)} failed")

    spans = collections.OrderedDict()
    for target, level, start, end, status, first in lines:
        if is_make(first):
            continue
        first_start, last_end, busy = spans.get(target, (start, end, 0.0))
        spans[target] = (min(first_start, start), max(last_end, end), busy + end - start)
    print(f"\n{'target':60s} {'start_s':>8s} {'end_s':>8s} {'busy_s':>8s}")
    ranked = sorted(spans.items(), key=lambda item: -item[1][2])
    for target, (start, end, busy) in ranked[:args.top]:
        print(f"{target[-60:]:60s} {start - begin:8.0f} {end - begin:8.0f} {busy:8.0f}")

    leaves = [line for line in lines if not is_make(line[5])]
    if not leaves:
        raise SystemExit("recipe_times: every line calls make")
    path = [max(leaves, key=lambda line: line[3])]
    while True:
        start = path[-1][2]
        before = [line for line in leaves if line[3] <= start + SLACK_S and line is not path[-1]
                  and line[3] < path[-1][3]]
        if not before:
            break
        path.append(max(before, key=lambda line: line[3]))
    print("\ncritical path (each line the last to end before the next one started)")
    print(f"{'target':60s} {'start_s':>8s} {'end_s':>8s} {'time_s':>8s}")
    merged = []
    for target, level, start, end, status, first in reversed(path):
        if merged and merged[-1][0] == target:
            merged[-1][2] = end
        else:
            merged.append([target, start, end])
    for target, start, end in merged:
        print(f"{target[-60:]:60s} {start - begin:8.0f} {end - begin:8.0f} {end - start:8.0f}")
    if failed:
        for line in failed:
            print(f"failed: {line[0]} (exit {line[4]})")
        sys.exit(1)


if __name__ == "__main__":
    main()
