#!/usr/bin/env python3
"""Compare the worst slacks of a level under its source and plain constraints."""

import argparse
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 5 or words[3] not in ("setup", "hold"):
                sys.exit(f"compare_constraints: {path} line {number} is not a slack: {line.strip()}")
            slacks[tuple(words[:4])] = None if words[4] == "none" else float(words[4])
    if not slacks:
        sys.exit(f"compare_constraints: {path} holds no slack")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("label")
    parser.add_argument("source")
    parser.add_argument("plain")
    parser.add_argument("--tolerance", type=float, default=0.005)
    args = parser.parse_args()

    source = read_slacks(args.source)
    plain = read_slacks(args.plain)
    failures = []
    worst = 0.0
    timed = 0
    for key in sorted(set(source) | set(plain)):
        name = " ".join(key)
        if key not in source or key not in plain:
            failures.append(f"{name} is reported under one file only")
            continue
        before, after = source[key], plain[key]
        if before is None and after is None:
            continue
        if before is None or after is None:
            failures.append(f"{name} is timed under one file only (source {before}, plain {after})")
            continue
        timed += 1
        difference = after - before
        worst = max(worst, abs(difference))
        if abs(difference) > args.tolerance:
            failures.append(f"{name} differs by {difference:+.4f} ns (source {before:.4f}, plain {after:.4f})")

    for failure in failures:
        print(f"compare_constraints: {args.label}: FAIL {failure}")
    print(f"compare_constraints: {args.label}: {timed} slacks, largest difference {worst:.4f} ns, "
          f"{'FAILED' if failures else 'passed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
