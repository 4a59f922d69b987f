#!/usr/bin/env python3
# ============================================================================
# release_hashes.py : released layouts rebuilt bit for bit
# ============================================================================

import hashlib
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: release_hashes.py TABLE")
    rows = []
    for number, line in enumerate(open(sys.argv[1]), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or len(fields[2]) != 16:
            sys.exit("release_hashes: %s line %d unparsed" % (sys.argv[1], number))
        rows.append(fields)
    if not rows:
        sys.exit("release_hashes: %s lists no file" % sys.argv[1])

    failed = 0
    for release, path, recorded in rows:
        try:
            with open(path, "rb") as handle:
                built = hashlib.sha256(handle.read()).hexdigest()[:16]
        except OSError as error:
            print("FAIL  %-12s %-32s %s" % (release, path, error.strerror))
            failed += 1
            continue
        verdict = "PASS" if built == recorded else "FAIL"
        failed += verdict == "FAIL"
        print("%s  %-12s %-32s record %s  built %s" % (verdict, release, path, recorded, built))
    if failed:
        sys.exit("release_hashes: %d of %d files differ from their records" % (failed, len(rows)))
    print("release_hashes: all %d files equal their records" % len(rows))


if __name__ == "__main__":
    main()
