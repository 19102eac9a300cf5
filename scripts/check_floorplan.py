#!/usr/bin/env python3
"""Floorplan and scan check."""

import argparse
import glob
import os
import re
import sys

UTILIZATION_SLACK = (0.01, 0.08)
CHANNEL_MIN_UM = 15.0
CHAINS = 16


def read_settings(path):
    """Read the plain `set name value` lines of the flow settings."""
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+([^\s\[\$\{]+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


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
    design = {"components": [], "pins": {}, "blockages": [], "layers": set()}
    section = None
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["units"] = units
    design["die"] = die
    statement = ""
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS") and len(words) > 1:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        record, statement = statement.strip(), ""
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", record)
            if match:
                name, master, status, x, y, orient = match.groups()
                design["components"].append((name, master, status, int(x) / units, int(y) / units, orient))
        elif section == "PINS":
            match = re.match(r"- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
            if match:
                name, layer = match.group(1), match.group(2)
                x, y = int(match.group(7)) / units, int(match.group(8)) / units
                design["pins"][name.replace("\\", "")] = (layer, x, y)
        elif section == "BLOCKAGES":
            kind = "placement" if "PLACEMENT" in record else "routing"
            layer = re.search(r"LAYER (\S+)", record)
            for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record):
                design["blockages"].append((kind, layer.group(1) if layer else None, [int(v) / units for v in rect]))
        elif section in ("SPECIALNETS", "NETS"):
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD) (M\d+|Pad)", record):
                design["layers"].add((section, layer))
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", required=True, help="the SRAM LEF; cell LEFs are taken from its folder")
    args = parser.parse_args()

    failures = []

    def check(condition, text):
        print(("  ok    " if condition else "  FAIL  ") + text)
        if not condition:
            failures.append(text)

    print(f"check_floorplan: reading {args.settings}")
    settings = read_settings(args.settings)
    print(f"check_floorplan: reading {args.def_file}")
    design = read_def(args.def_file)
    lefs = [args.lef] + sorted(glob.glob(os.path.join(os.path.dirname(args.lef), "asap7sc7p5t_28_*_1x_220121a.lef")))
    sizes = read_lef_sizes(lefs)
    x0, y0, width, height = design["die"]
    margin = float(settings["core_margin"])

    # Settings
    print("check_floorplan: flow settings")
    check(float(settings["utilization"]) == 0.54, f"utilization target {settings['utilization']} is 0.54")
    check(float(settings["notch_width_share"]) == 0.40 and float(settings["notch_height_share"]) == 0.45,
          "notch is 40% of the width by 45% of the height")
    check(settings["signal_layers"].split("-")[-1] == "M7" and settings["top_layer"] == "M7",
          f"signals route up to M7 ({settings['signal_layers']})")
    check(float(settings["sram_channel"]) >= CHANNEL_MIN_UM, f"SRAM channel {settings['sram_channel']} um is at least {CHANNEL_MIN_UM}")
    check(int(settings["scan_chains"]) == CHAINS, f"{settings['scan_chains']} scan chains")

    # Notch
    print("check_floorplan: notch keep-out")
    notch_x = x0 + 0.60 * width
    notch_y = y0 + 0.55 * height
    placement = [rect for kind, layer, rect in design["blockages"] if kind == "placement"]
    covering = [r for r in placement if abs(r[0] - notch_x) < 1.0 and abs(r[1] - notch_y) < 1.0 and r[2] >= width - 0.01 and r[3] >= height - 0.01]
    check(len(covering) == 1, f"a placement blockage covers the notch from ({notch_x:.1f}, {notch_y:.1f})")
    for level in range(1, 8):
        rects = [rect for kind, layer, rect in design["blockages"] if kind == "routing" and layer == f"M{level}"]
        check(any(abs(r[0] - notch_x) < 1.0 and abs(r[1] - notch_y) < 1.0 and r[2] >= width - 0.01 for r in rects),
              f"a routing blockage on M{level} covers the notch")
    inside = [c[0] for c in design["components"] if c[3] > notch_x + 0.01 and c[4] > notch_y + 0.01 and c[3] < width and c[4] < height]
    check(not inside, f"no cell in the notch ({len(inside)} found{': ' + inside[0] if inside else ''})")

    # Utilization of the free area
    print("check_floorplan: utilization")
    srams = [c for c in design["components"] if c[1] == "fakeram_256x64"]
    sram_width, sram_height = sizes["fakeram_256x64"]
    halo = float(settings["sram_halo"])
    block_area = (4 * sram_width + 2 * float(settings["sram_channel"]) + halo) * (2 * sram_height + halo)
    core_width, core_height = width - 2 * margin, height - 2 * margin
    free_area = core_width * core_height - (width - notch_x) * (height - notch_y) - block_area
    cell_area = 0.0
    for name, master, *_ in design["components"]:
        if master.startswith("TAPCELL") or master == "fakeram_256x64":
            continue
        w, h = sizes.get(master, (0.0, 0.0))
        cell_area += w * h
    utilization = cell_area / free_area
    target = float(settings["utilization"])
    check(target - UTILIZATION_SLACK[0] <= utilization <= target + UTILIZATION_SLACK[1],
          f"cells fill {100 * utilization:.1f}% of the free area ({cell_area:.0f} of {free_area:.0f} um2; "
          f"{100 * target:.0f}% at the start, repair may add {100 * UTILIZATION_SLACK[1]:.0f} points)")

    # SRAM block
    print("check_floorplan: SRAM block")
    check(len(srams) == 8, f"{len(srams)} SRAMs")
    check(all(c[2] in ("FIXED", "FIRM") for c in srams), "every SRAM is fixed")
    rows = sorted({round(c[4], 3) for c in srams})
    check(len(rows) == 2 and abs(rows[0] - (y0 + margin)) < 0.01, f"two rows, the first flush with the south edge ({rows})")
    for row in rows:
        in_row = sorted((c for c in srams if round(c[4], 3) == row), key=lambda c: c[3])
        orients = [c[5] for c in in_row]
        check(orients == ["FN", "N", "FN", "N"], f"row at y={row}: west macro of each pair mirrored, east macro R0 ({orients})")
        if len(in_row) == 4:
            for west, east in ((in_row[0], in_row[1]), (in_row[2], in_row[3])):
                channel = east[3] - (west[3] + sram_width)
                check(channel >= CHANNEL_MIN_UM, f"channel between {west[0]} and {east[0]} is {channel:.2f} um")
            check(abs(in_row[2][3] - (in_row[1][3] + sram_width)) < 0.01, "the pairs abut back to back")
            east_edge = in_row[3][3] + sram_width
            check(0 < (width - margin) - east_edge <= float(settings["output_strip"]) + 0.1,
                  f"block at the east end, {width - margin - east_edge:.2f} um from the core edge")
    block_x = min(c[3] for c in srams) if srams else 0.0

    # Pins
    print("check_floorplan: pin sides")
    pins = design["pins"]

    def side(name):
        layer, x, y = pins[name]
        if abs(x - x0) < 0.5:
            return "west"
        if abs(x - width) < 0.5:
            return "east"
        if abs(y - y0) < 0.5:
            return "south"
        if abs(y - height) < 0.5:
            return "north"
        return "inside"

    groups = {
        "s_axis": ([p for p in pins if p.startswith("s_axis_")], lambda p: side(p) == "west"),
        "m_axis": ([p for p in pins if p.startswith("m_axis_")], lambda p: side(p) == "east" and pins[p][2] < notch_y),
        "reg, rst_n, scan": ([p for p in pins if p.startswith(("reg_", "scan_")) or p == "rst_n"],
                             lambda p: side(p) == "south" and pins[p][1] < block_x),
        "clk_a, clk_b": (["clk_a", "clk_b"],
                         lambda p: side(p) == "inside" and notch_x <= pins[p][1] <= notch_x + 10.0 and notch_y - 1.0 <= pins[p][2] <= notch_y),
    }
    for label, (names, rule) in groups.items():
        wrong = [p for p in names if p not in pins or not rule(p)]
        check(names and not wrong, f"{label}: {len(names) - len(wrong)} of {len(names)} pins in place{' (' + wrong[0] + ')' if wrong else ''}")

    # Routing layers
    print("check_floorplan: routing layers")
    above = sorted({layer for _, layer in design["layers"] if layer in ("M8", "M9", "Pad")})
    check(not above, f"no wire above M7 ({', '.join(above) or 'none'})")

    # Scan chains
    print("check_floorplan: scan chains")
    chains = [line.split("\t") for line in open(args.chains) if line[0].isdigit()]
    check(len(chains) == CHAINS, f"{len(chains)} chains in {args.chains}")
    lengths = [int(c[1]) for c in chains]
    scan_flops = sum(1 for c in design["components"] if c[1].startswith("SDFH"))
    check(sum(lengths) == scan_flops, f"chains hold {sum(lengths)} of {scan_flops} scan flops")
    check(lengths and max(lengths) <= 1.1 * (sum(lengths) / len(lengths)), f"chain lengths {min(lengths)} to {max(lengths)}")
    latches = sum(1 for c in design["components"] if c[0].startswith("scan_lockup_"))
    check(latches == sum(int(c[2]) for c in chains) and all(c[1].startswith("DLLx1") for c in design["components"] if c[0].startswith("scan_lockup_")),
          f"{latches} DLLx1 lockup latches, one at each hop between the trees")
    check(not any("first_stage" in c[5] for c in chains), "no chain ends on a synchronizer's first stage")
    plain = [c[0] for c in design["components"] if c[1].startswith("DFFHQN")]
    check(not plain, f"every plain flop is a scan flop ({len(plain)} left)")

    if failures:
        print(f"check_floorplan: FAIL, {len(failures)} of the targets missed")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
