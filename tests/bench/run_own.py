#!/usr/bin/env python3
# ============================================================================
# run_own.py : runs the compiled bench over a list of runs
# ============================================================================
"""Each line of the list is NAME SECONDS PLUSARGS..., with # for comments.
A run passes when it exits 0 within its time, prints BENCH PASS once and
prints no BENCH FAIL or error line."""

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys
import time

FAIL_LINE = re.compile(r"^(BENCH FAIL|%Error|.*Assertion failed|.*\$error|.*ERROR:)")


def read_runs(path):
    runs = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) < 3 or not words[1].isdigit():
            sys.exit(f"{path}:{number}: expected NAME SECONDS PLUSARGS, got '{line}'")
        runs.append((words[0], int(words[1]), words[2:]))
    if not runs:
        sys.exit(f"{path}: no runs listed")
    return runs


def read_misses(path):
    misses = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split(None, 1)
        if len(words) < 2:
            sys.exit(f"{path}:{number}: expected NAME PART-OF-FAILING-LINE, got '{line}'")
        misses[words[0]] = words[1]
    if not misses:
        sys.exit(f"{path}: no miss listed")
    return misses


def run_one(bench, logs, seed_word, period_ns, run):
    name, seconds, plusargs = run
    log = logs / f"{name}.log"
    command = [bench, f"{seed_word}1", *plusargs, f"+period_ns={period_ns}"]
    start = time.monotonic()
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=seconds)
        code = result.returncode
        timed_out = False
    except subprocess.TimeoutExpired:
        code = None
        timed_out = True
    elapsed = time.monotonic() - start
    text = log.read_text(errors="replace").splitlines()
    passes = sum(1 for line in text if line.strip() == "BENCH PASS")
    failing = [line for line in text if FAIL_LINE.match(line)]
    summary = next((line for line in reversed(text) if line.startswith("SUMMARY")), "")
    if timed_out:
        verdict, why = "FAIL", f"no end within {seconds} s"
    elif code != 0:
        verdict, why = "FAIL", f"exit {code}"
    elif failing:
        verdict, why = "FAIL", failing[0][:160]
    elif passes != 1:
        verdict, why = "FAIL", f"{passes} BENCH PASS lines"
    else:
        verdict, why = "PASS", summary[:160]
    return name, verdict, elapsed, why


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--runs", required=True, action="append")
    # Runs whose failure is listed, with a piece of the failing line each
    parser.add_argument("--misses", default="")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed-word", required=True)
    parser.add_argument("--only", default="")
    # The configuration's core period, as sign-off gives it to the bench
    parser.add_argument("--period-ns", required=True)
    args = parser.parse_args()
    try:
        if float(args.period_ns) <= 0:
            raise ValueError
    except ValueError:
        sys.exit(f"bench-own: --period-ns {args.period_ns} is no period")

    bench = pathlib.Path(args.bench)
    if not bench.is_file():
        sys.exit(f"bench-own: no bench at {bench}")
    runs = [run for path in args.runs for run in read_runs(path)]
    misses = read_misses(args.misses) if args.misses else {}
    names = [run[0] for run in runs]
    for name in misses:
        if name not in names:
            sys.exit(f"bench-own: listed miss {name} is no run of {', '.join(args.runs)}")
    if args.only:
        pattern = re.compile(args.only)
        runs = [run for run in runs if pattern.search(run[0])]
        if not runs:
            sys.exit(f"bench-own: no run matches {args.only}")
    logs = pathlib.Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda run: run_one(str(bench), logs, args.seed_word, args.period_ns, run), runs))

    failed = 0
    listed = 0
    for name, verdict, elapsed, why in results:
        if name in misses:
            if verdict == "FAIL" and misses[name] in why:
                verdict = "LISTED MISS"
                listed += 1
            elif verdict == "FAIL":
                why = f"fails otherwise than listed ({misses[name]}): {why}"
            else:
                verdict, why = "FAIL", f"listed as a miss but passes: {why}"
        print(f"bench-own: {name:28s} {verdict} {elapsed:7.1f} s  {why}")
        failed += verdict not in ("PASS", "LISTED MISS")
    passed = len(results) - failed - listed
    print(f"bench-own: {passed} of {len(results)} runs passed at a core period of {args.period_ns} ns"
          + (f", {listed} failed as listed" if misses else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
