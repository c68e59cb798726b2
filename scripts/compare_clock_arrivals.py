#!/usr/bin/env python3
"""Compares the tree stage's estimated clock arrivals with the routed extraction, level by level.

Generated tables come from scripts/clock_arrivals.tcl. Every line must parse, both files must hold every
level, and each level must share pins between the two, or the comparison fails.
"""
import argparse
import statistics
import sys

LEVELS = ["trunk", "gate", "leaf_buffer", "leaf", "bank"]


def read(path):
    table = {}
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                header = line[1:].strip()
                continue
            fields = line.split()
            if len(fields) != 3 or fields[0] not in LEVELS:
                sys.exit(f"CLOCK ESTIMATE FAIL {path}:{number}: unparsed line: {line.rstrip()}")
            try:
                table[fields[1]] = (fields[0], float(fields[2]))
            except ValueError:
                sys.exit(f"CLOCK ESTIMATE FAIL {path}:{number}: unparsed arrival: {line.rstrip()}")
    if header is None:
        sys.exit(f"CLOCK ESTIMATE FAIL {path}: no header")
    return header, table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("estimate")
    parser.add_argument("extracted")
    args = parser.parse_args()
    est_header, estimate = read(args.estimate)
    ext_header, extracted = read(args.extracted)
    print(f"estimate:  {est_header}")
    print(f"extracted: {ext_header}")
    print("level        pins  estimate ps (min mean max)    extracted ps (min mean max)   ext-est ps (mean, min, max)")
    failed = False
    for level in LEVELS:
        est = {pin: value for pin, (lvl, value) in estimate.items() if lvl == level}
        ext = {pin: value for pin, (lvl, value) in extracted.items() if lvl == level}
        common = sorted(set(est) & set(ext))
        if not est or not ext or not common:
            print(f"CLOCK ESTIMATE FAIL level {level}: {len(est)} estimated, {len(ext)} extracted, "
                  f"{len(common)} in both")
            failed = True
            continue
        a = [est[p] for p in common]
        b = [ext[p] for p in common]
        d = [y - x for x, y in zip(a, b)]
        print(f"{level:<11} {len(common):>5}  {min(a):7.1f} {statistics.mean(a):7.1f} {max(a):7.1f}    "
              f"{min(b):7.1f} {statistics.mean(b):7.1f} {max(b):7.1f}    "
              f"{statistics.mean(d):+6.1f} {min(d):+6.1f} {max(d):+6.1f}")
        only = len(est) - len(common), len(ext) - len(common)
        if any(only):
            print(f"  {level}: {only[0]} pins only in the estimate, {only[1]} only in the extraction")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
