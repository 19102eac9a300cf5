#!/usr/bin/env python3
"""Splice an ECO's routed nets into the base DEF."""

import argparse
import re
import sys


def net_section(text, path):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        sys.exit(f"eco_splice: FAIL, {path} has no NETS section")
    return match


def entries(body):
    # Each entry starts at a line "- NAME" and runs to the next one.
    starts = [m.start() for m in re.finditer(r"^\s*- ", body, re.M)]
    chunks = {}
    order = []
    for index, start in enumerate(starts):
        end = starts[index + 1] if index + 1 < len(starts) else len(body)
        chunk = body[start:end]
        name = chunk.split()[1].replace("\\", "")
        chunks[name] = chunk
        order.append(name)
    return chunks, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base's final DEF")
    parser.add_argument("--routed", required=True, help="the routing session's DEF, with only the changed nets regular")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = [line.strip() for line in open(args.nets) if line.strip()]
    base_text = open(args.base).read()
    routed_text = open(args.routed).read()
    base_match = net_section(base_text, args.base)
    base_entries, base_order = entries(base_match.group(2))
    routed_entries, _ = entries(net_section(routed_text, args.routed).group(2))

    # Take the changed nets and nothing else from the routing session
    # The session lists every net under NETS, but only the changed ones carry regular wiring
    # there; the kept nets' wiring is under SPECIALNETS.
    wired = sorted(name for name, chunk in routed_entries.items() if re.search(r"\+ ROUTED", chunk))
    if wired != sorted(changed):
        extra = sorted(set(wired) - set(changed))[:5]
        lost = sorted(set(changed) - set(wired))[:5]
        print(f"eco_splice: FAIL, the routing session's wired nets differ from the changed ones (extra {extra}, unwired {lost})")
        return 1
    routed_entries = {name: routed_entries[name] for name in changed}

    # Replace the changed nets in place and add the new ones at the end
    new_nets = [name for name in changed if name not in base_entries]
    body = "".join(routed_entries[name] if name in routed_entries else base_entries[name] for name in base_order)
    body += "".join(routed_entries[name] for name in new_nets)
    count = len(base_order) + len(new_nets)
    spliced = (base_text[:base_match.start()] + f"NETS {count} ;\n" + body + "END NETS\n"
               + base_text[base_match.end():])
    with open(args.out, "w") as out:
        out.write(spliced)
    print(f"eco_splice: {len(changed) - len(new_nets)} nets replaced and {len(new_nets)} added in {args.out} "
          f"({count} nets)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
