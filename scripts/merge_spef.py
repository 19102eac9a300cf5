#!/usr/bin/env python3
"""Replace the extracted wires of some nets by their estimates."""

import argparse
import re
import sys


def escape(name):
    return re.sub(r"([.\[\]$])", r"\\\1", name)


def read_name_map(path):
    names = {}
    with open(path) as handle:
        in_map = False
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if not in_map:
                continue
            if line.startswith(("*D_NET", "*PORTS", "*POWER_NETS", "*GROUND_NETS")):
                break
            fields = line.split()
            if len(fields) == 2 and fields[0].startswith("*"):
                names[fields[0]] = fields[1]
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("extracted", help="SPEF of the routed database")
    parser.add_argument("estimated", help="SPEF of the estimates of every net")
    parser.add_argument("nets", help="file of the changed nets, one name a line")
    parser.add_argument("output", help="merged SPEF")
    args = parser.parse_args()

    with open(args.nets) as handle:
        changed = {escape(line.strip()) for line in handle if line.strip()}
    print(f"merge_spef: {len(changed)} changed nets from {args.nets}")

    # Take the estimated nets, with their indexes written out as names
    estimated_names = read_name_map(args.estimated)
    expand = lambda match: estimated_names.get(match.group(0), match.group(0))
    blocks = []
    found = set()
    with open(args.estimated) as handle:
        keep = False
        for line in handle:
            if line.startswith("*D_NET"):
                name = estimated_names.get(line.split()[1], line.split()[1])
                keep = name in changed
                if keep:
                    found.add(name)
            if keep:
                blocks.append(re.sub(r"\*\d+", expand, line))
                keep = not line.startswith("*END")
    missing = sorted(changed - found)
    if missing:
        print(f"merge_spef: FAIL, no estimate for {', '.join(missing)}")
        return 1

    # Copy the extracted nets but the changed ones
    extracted_names = read_name_map(args.extracted)
    replaced = 0
    with open(args.extracted) as handle, open(args.output, "w") as output:
        skip = False
        for line in handle:
            if line.startswith("*D_NET"):
                skip = extracted_names.get(line.split()[1], line.split()[1]) in changed
                replaced += skip
            if not skip:
                output.write(line)
            elif line.startswith("*END"):
                skip = False
        output.write("\n")
        output.writelines(blocks)
    if replaced != len(changed):
        print(f"merge_spef: FAIL, {replaced} of {len(changed)} changed nets found in {args.extracted}")
        return 1
    print(f"merge_spef: {replaced} extracted nets replaced by estimates in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
