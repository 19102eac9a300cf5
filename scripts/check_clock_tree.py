#!/usr/bin/env python3
"""Core clock skew and insertion delay, pin to flop, in each rate mode."""

import argparse
import csv
import sys

SKEW_LIMIT_PS = 80.0
INSERTION_LIMIT_PS = 350.0
RATE_MODES = ("rate_a", "rate_b")


def read_report(path):
    arrivals = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            key = (row["mode"], row["scene"])
            arrivals.setdefault(key, []).append((float(row["early_ps"]), float(row["late_ps"])))
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="clock arrival report of the final layout")
    args = parser.parse_args()

    print(f"clock_tree: reading {args.report}")
    arrivals = read_report(args.report)
    failures = 0
    for mode in RATE_MODES:
        scenes = sorted(scene for found, scene in arrivals if found == mode)
        if not scenes:
            print(f"clock_tree: {mode} FAIL, no register arrivals in the report")
            failures += 1
            continue
        for scene in scenes:
            pins = arrivals[(mode, scene)]
            late = [value for _, value in pins]
            insertion = max(late)
            skew = max(late) - min(late)
            verdict = "PASS" if insertion <= INSERTION_LIMIT_PS and skew <= SKEW_LIMIT_PS else "FAIL"
            failures += verdict == "FAIL"
            print(f"clock_tree: {mode} {scene}: {len(pins)} registers, insertion {insertion:.1f} ps "
                  f"(limit {INSERTION_LIMIT_PS:.0f}), skew {skew:.1f} ps (limit {SKEW_LIMIT_PS:.0f}) {verdict}")
    print("clock_tree: PASS" if not failures else f"clock_tree: FAIL, {failures} misses")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
