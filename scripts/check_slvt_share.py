#!/usr/bin/env python3
"""Share of SLVT cells in the final layout."""

import argparse
import re
import sys

LIMIT_PCT = 32.0
# Fill and taps carry no logic and are left out of the count.
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    args = parser.parse_args()

    print(f"slvt_share: reading {args.def_file}")
    counts = {"R": 0, "L": 0, "SL": 0}
    in_components = False
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if not match or PHYSICAL.match(match.group(1)):
                continue
            flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", match.group(1))
            if flavour:
                counts[flavour.group(1)] += 1
    total = sum(counts.values())
    if not total:
        print("slvt_share: FAIL, no standard cells found")
        return 1
    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"slvt_share: {counts['SL']} SLVT of {total} cells (RVT {counts['R']}, LVT {counts['L']})")
    print(f"slvt_share: {share:.1f}% (limit {LIMIT_PCT:.0f}%) {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
