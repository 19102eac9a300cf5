#!/usr/bin/env python3
"""Fan-in cones of changed registers, from a synthesized netlist, for a functional ECO."""

import argparse
import glob
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF|fakeram)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


def fail(message):
    print(f"eco_cones: FAIL {message}")
    sys.exit(1)


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
    return directions


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module header in {path}")
    body = text[header.end():]
    if re.search(r"^\s*module\b", body, re.M):
        fail(f"{path} holds more than one module; a flat netlist is expected")
    inputs = set()
    outputs = set()
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            ports = inputs if kind == "input" else outputs
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
    if re.search(r"^\s*assign\b", body, re.M):
        fail(f"{path} has assign statements, which this reader does not follow")
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, connections in pattern.findall(body):
        if master in ("input", "output", "wire", "module", "endmodule"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
            net = net.strip()
            if net.startswith("\\"):
                net = net[1:]
            pins[pin] = net
        instances[name] = (master, pins)
    return inputs, outputs, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True, help="register record of the synthesis run")
    parser.add_argument("--changed", required=True, help="file with one changed register name a line")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lefs = glob.glob(f"{arguments.lef_dir}/asap7sc7p5t_28_*_1x_220121a.lef") + glob.glob(f"{arguments.lef_dir}/fakeram_256x64.lef")
    if not lefs:
        fail(f"no cell LEF in {arguments.lef_dir}")
    directions = read_directions(lefs)
    inputs, outputs, instances = read_netlist(arguments.netlist)
    print(f"eco_cones: {len(instances)} instances read from {arguments.netlist}")

    # Map register names to instances
    register_instance = {}
    for line in open(arguments.registers):
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 3 and fields[1] == "kept":
            register_instance[fields[0]] = fields[2]
    changed = [line.strip() for line in open(arguments.changed) if line.strip() and not line.startswith("#")]
    if not changed:
        fail(f"no register named in {arguments.changed}")

    # Index the driver of every net
    driver = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            fail(f"no LEF view of {master} ({name})")
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT" and net:
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = (name, pin)

    # Name the source of a net that is a register, port or named RTL net, seen through
    # buffers and inverters; the layout script finds the same signal in its database
    def source_of(net):
        inverted = 0
        while True:
            if re.fullmatch(r"1'b[01]", net):
                return ("constant", net[-1], inverted)
            if net in inputs:
                return ("port", net, inverted)
            if net not in driver:
                fail(f"net {net} has no driver")
            source, pin = driver[net]
            source_master, source_pins = instances[source]
            if SEQUENTIAL.match(source_master):
                return ("register", source, inverted)
            if not re.fullmatch(r"_\d+_", net) and net not in outputs:
                return ("net", net, inverted)
            if BUFFER.match(source_master):
                net = source_pins["A"]
            elif INVERTER.match(source_master):
                net = source_pins["A"]
                inverted ^= 1
            else:
                return None

    # Walk back from each changed register's data pin
    cone = {}
    boundary = {}
    registers = []
    for register in changed:
        instance = register_instance.get(register)
        if instance is None or instance not in instances:
            fail(f"register {register} is not in the netlist")
        master, pins = instances[instance]
        if "D" not in pins:
            fail(f"register {register} ({master}) has no D pin")
        registers.append((register, instance, master, pins))
        pending = [pins["D"]]
        while pending:
            net = pending.pop()
            if net in cone or net in boundary:
                continue
            source = source_of(net)
            if source is not None:
                boundary[net] = source
                continue
            name, pin = driver[net]
            cone[net] = name
            master_name, source_pins = instances[name]
            for input_pin, input_net in source_pins.items():
                if directions[master_name].get(input_pin) == "INPUT":
                    pending.append(input_net)

    # Write the cone as Tcl lists for the layout script
    cells = sorted(set(cone.values()))
    with open(arguments.out, "w") as out:
        out.write(f"# Fan-in cones of {len(registers)} registers, {len(cells)} cells\n")
        out.write(f"# Generated by scripts/eco_cones.py from {arguments.netlist}\n")
        out.write("set eco_registers {\n")
        for register, instance, master, pins in registers:
            pin_list = " ".join(f"{{{pin}}} {{{net}}}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{{{register}}} {{{instance}}} {master} {{{pin_list}}}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name in cells:
            master, pins = instances[name]
            pin_list = " ".join(f"{{{pin}}} {{{net}}}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{{{name}}} {master} {{{pin_list}}}}}\n")
        out.write("}\n")
        out.write("set eco_boundary {\n")
        for net, (kind, source, inverted) in sorted(boundary.items()):
            out.write(f"  {{{{{net}}} {kind} {{{source}}} {inverted}}}\n")
        out.write("}\n")
    print(f"eco_cones: {len(registers)} registers, {len(cells)} cone cells, {len(boundary)} boundary nets")
    for net, (kind, source, inverted) in sorted(boundary.items()):
        print(f"eco_cones: boundary {net} {kind} {source}{' inverted' if inverted else ''}")


if __name__ == "__main__":
    main()
