#!/usr/bin/env python3
"""Utilization of the free area: the L less the SRAM block and its halos."""

import argparse
import glob
import os
import re
import sys

TARGET_PCT = 54.0
TOLERANCE_PCT = 1.0
SRAM_HALO_UM = 1.08
# Taps and fill are left out, as when the die was sized.
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    cells = []
    # Cells not placed yet (the floorplan's DEF) count at no place.
    for record in components.split(";"):
        name = re.search(r"-\s+(\S+)\s+(\S+)", record)
        if not name:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record)
        if place:
            cells.append((name.group(2), int(place.group(1)) / units, int(place.group(2)) / units, place.group(3),
                          name.group(1)))
        else:
            cells.append((name.group(2), None, None, None, name.group(1)))
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for record in section.group(1).split(";"):
            if "PLACEMENT" in record:
                for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record):
                    blockages.append([int(v) / units for v in rect])
    return die, cells, blockages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True, help="the platform's LEF folder")
    parser.add_argument("--core-margin", type=float, default=2.16)
    parser.add_argument("--stage", choices=["start", "later"], default="start",
                        help="the target holds for the floorplan's netlist; a later layout reports its figure")
    parser.add_argument("--spares-from", help="a DEF whose spare cells (spare_*) are added to the start's figure")
    args = parser.parse_args()

    print(f"utilization: reading {args.def_file}")
    sizes = read_lef_sizes(glob.glob(os.path.join(args.lef_dir, "*.lef")))
    die, cells, blockages = read_def(args.def_file)
    x0, y0 = die[0] + args.core_margin, die[1] + args.core_margin
    x1, y1 = die[2] - args.core_margin, die[3] - args.core_margin
    core_area = (x1 - x0) * (y1 - y0)
    if not blockages:
        print("utilization: FAIL, the DEF has no placement blockage for the notch")
        return 1
    bx0, by0, bx1, by1 = blockages[0]
    notch_area = max(0.0, min(bx1, x1) - max(bx0, x0)) * max(0.0, min(by1, y1) - max(by0, y0))

    srams = [(x, y, sizes[master]) for master, x, y, _, _ in cells if master.startswith("fakeram")]
    if len(srams) != 8:
        print(f"utilization: FAIL, found {len(srams)} SRAMs, not 8")
        return 1
    left = min(x for x, _, _ in srams)
    right = max(x + size[0] for x, _, size in srams)
    bottom = min(y for _, y, _ in srams)
    top = max(y + size[1] for _, y, size in srams)
    block_keepout = (right - left + SRAM_HALO_UM) * (top - bottom + SRAM_HALO_UM)
    free_area = core_area - notch_area - block_keepout

    # Sum the logic and the spare islands apart
    missing = set()

    def area(records, spares):
        total = 0.0
        for master, _, _, _, name in records:
            if master.startswith("fakeram") or PHYSICAL.match(master) or name.startswith("spare_") != spares:
                continue
            if master not in sizes:
                missing.add(master)
                continue
            width, height = sizes[master]
            total += width * height
        return total

    cell_area = area(cells, False)
    spare_area = area(cells, True)
    if args.spares_from:
        if spare_area:
            print(f"utilization: FAIL, {args.def_file} already holds spares and --spares-from adds more")
            return 1
        spare_area = area(read_def(args.spares_from)[1], True)
        if not spare_area:
            print(f"utilization: FAIL, no spare cells in {args.spares_from}")
            return 1
    if missing:
        print(f"utilization: FAIL, no LEF size for {sorted(missing)[:5]}")
        return 1

    share = 100.0 * cell_area / free_area
    with_spares = 100.0 * (cell_area + spare_area) / free_area
    print(f"utilization: cells {cell_area:.1f} um2 and spares {spare_area:.1f} um2, free area {free_area:.1f} um2 "
          f"(core {core_area:.1f}, notch {notch_area:.1f}, SRAM block {block_keepout:.1f})")
    if args.stage == "later":
        print(f"utilization: {share:.1f}% of the free area without the spares, {with_spares:.1f}% with them "
              "(the target holds at the start)")
        return 0
    verdict = "PASS" if abs(share - TARGET_PCT) <= TOLERANCE_PCT else "FAIL"
    print(f"utilization: start {share:.1f}% of the free area without the spares, {with_spares:.1f}% with them "
          f"(target {TARGET_PCT:.0f} +/- {TOLERANCE_PCT:.0f} without) {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
