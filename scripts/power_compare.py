#!/usr/bin/env python3
# Power profiles compared

import argparse
import json
import sys
from pathlib import Path


def load(path):
    try:
        profile = json.loads(Path(path).read_text())
        return profile["label"], profile["units"], profile["classes"], profile["report"]["power_mw"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"power_compare: FAIL {path}: {error}")


def table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)) for row in cells[1:]]
    return "\n".join(lines + [rule, ""])


def main():
    parser = argparse.ArgumentParser(description="Compare two power profiles by class and unit")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--floor", type=float, default=0.05, help="smallest change in mW listed by unit")
    args = parser.parse_args()
    label_before, units_before, classes_before, total_before = load(args.before)
    label_after, units_after, classes_after, total_after = load(args.after)

    # Compare the classes
    rows = []
    for name in sorted(set(classes_before) | set(classes_after), key=lambda n: -classes_before.get(n, 0.0)):
        old, new = classes_before.get(name, 0.0), classes_after.get(name, 0.0)
        rows.append([name, f"{old:.3f}", f"{new:.3f}", f"{new - old:+.3f}"])
    rows.append(["total", f"{total_before:.3f}", f"{total_after:.3f}", f"{total_after - total_before:+.3f}"])
    if abs(sum(classes_after.values()) - total_after) > 1e-3 * total_after:
        sys.exit("power_compare: FAIL the classes of the second profile do not add up to its total")
    print(f"By class (mW), {label_before} against {label_after}\n")
    print(table(["class", "before", "after", "change"], rows))

    # Compare the units that moved
    rows = []
    for name in sorted(set(units_before) | set(units_after)):
        old = sum(units_before.get(name, {}).values())
        new = sum(units_after.get(name, {}).values())
        if abs(new - old) >= args.floor:
            rows.append([name, f"{old:.3f}", f"{new:.3f}", f"{new - old:+.3f}"])
    rows.sort(key=lambda row: float(row[3]))
    print(f"By unit (mW), units that moved by {args.floor} mW or more\n")
    print(table(["unit", "before", "after", "change"], rows))


if __name__ == "__main__":
    main()
