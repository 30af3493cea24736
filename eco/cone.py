"""Fan-in cones of the registers that a functional change touches, as edits for the routed database.

The registers of the patched netlist that release 1.0 lacks are the new ones. Every register and output
whose cone reaches a new register has changed. The cones of those points are traced back through the
combinational cells of the patched netlist to registers, ports, memories and ties, and written as a Tcl
file of new cells, new nets and rewired pins. Gate and net names of the two netlists don't match, so
every combinational cell of a cone is new, and the registers at its edge are found by name.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", re.S)
KEYWORDS = {"module", "endmodule", "wire", "assign", "input", "output", "inout", "reg"}


class NetlistError(Exception):
    pass


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 2 and words[0] == "PIN" and master:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                directions[(master, pin)] = words[1]
    return directions


def bare_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    ports = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split()[0]
        if first in ("input", "output", "inout"):
            match = DECLARATION.match(statement)
            if not match:
                raise NetlistError(f"unreadable port declaration: {statement[:80]}")
            direction, high, low, names = match.groups()
            for name in (bare_name(n.strip()) for n in names.split(",")):
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            continue
        if first in KEYWORDS or first.startswith("module"):
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise NetlistError(f"unreadable statement: {statement[:80]}")
        master, name, body = match.groups()
        connections = {}
        for pin, net in CONNECTION.findall(body):
            if net.startswith("{"):
                bits = [bare_name(bit.strip()) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                connections[pin] = bare_name(net)
        if not connections and body.strip():
            raise NetlistError(f"unreadable connections of {name}")
        instances[bare_name(name)] = (master, connections)
    if not instances:
        raise NetlistError(f"{path} holds no instance")
    return instances, ports


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def is_clock_gate(master):
    return master.startswith("ICG")


def is_macro(master):
    return master.startswith("fake")


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    if re.search(r"[{}\s\\]", text) and "\\" not in text:
        raise NetlistError(f"name {text} can't be written as a word")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--release", required=True, help="synthesized netlist of the release")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--prefix", default="eco", help="prefix of new cell and net names")
    parser.add_argument("--tcl", required=True, help="edits for the routed database")
    parser.add_argument("--report", required=True, help="summary of the cones")
    arguments = parser.parse_args()

    try:
        directions = read_directions(arguments.lef)
        patched, patched_ports = read_netlist(arguments.patched)
        release, release_ports = read_netlist(arguments.release)
    except (OSError, NetlistError) as error:
        print(f"cone: {error}", file=sys.stderr)
        return 2
    if patched_ports != release_ports:
        print("cone: the ports of the patched netlist differ from the release's", file=sys.stderr)
        return 2

    def direction(master, pin):
        key = (master, pin)
        if key not in directions:
            key = (master, pin.split("[")[0])
        if key not in directions:
            raise NetlistError(f"no direction for pin {pin} of {master}")
        return directions[key]

    # drivers and loads of every net of the patched netlist
    drivers = {}
    loads = defaultdict(list)
    try:
        for name, (master, connections) in patched.items():
            for pin, net in connections.items():
                if direction(master, pin) == "OUTPUT":
                    if net in drivers:
                        raise NetlistError(f"net {net} has two drivers")
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    except NetlistError as error:
        print(f"cone: {error}", file=sys.stderr)
        return 2

    release_registers = {name for name, (master, _) in release.items() if is_register(master)}
    new_registers = sorted(name for name, (master, _) in patched.items()
                           if is_register(master) and name not in release_registers)
    missing = sorted(release_registers - {n for n, (m, _) in patched.items() if is_register(m)})
    if missing:
        print(f"cone: {len(missing)} registers of the release are gone, the first {missing[0]}", file=sys.stderr)
        return 1
    if not new_registers:
        print("cone: the patched netlist has no new register", file=sys.stderr)
        return 1

    # points whose cone reaches a new register: register pins and output ports
    changed_pins = set()
    changed_outputs = set()
    visited = set()
    pending = [patched[name][1]["QN"] for name in new_registers]
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if patched_ports.get(net) == "output":
            changed_outputs.add(net)
        for name, pin in loads.get(net, []):
            master = patched[name][0]
            if is_register(master) or is_macro(master) or is_clock_gate(master):
                changed_pins.add((name, pin))
            else:
                for output_pin, output_net in patched[name][1].items():
                    if direction(master, output_pin) == "OUTPUT":
                        pending.append(output_net)
    if changed_outputs:
        print(f"cone: output ports change without a register: {sorted(changed_outputs)}", file=sys.stderr)
        return 1
    for name, pin in sorted(changed_pins):
        if is_macro(patched[name][0]) or is_clock_gate(patched[name][0]):
            print(f"cone: the change reaches {name}/{pin}, which the cone copy does not take", file=sys.stderr)
            return 1
    for name in new_registers:
        for pin, net in patched[name][1].items():
            if direction(patched[name][0], pin) == "INPUT" and pin != "CLK":
                changed_pins.add((name, pin))

    # cones, back to registers, ports, memories and clock gates
    cells = {}
    references = {}
    cell_number = 0
    net_number = 0

    def reference(net):
        nonlocal cell_number, net_number
        if net in references:
            return references[net]
        if patched_ports.get(net) == "input":
            references[net] = f"port {tcl_word(net)}"
            return references[net]
        if net not in drivers:
            raise NetlistError(f"net {net} has no driver")
        name, pin = drivers[net]
        master, connections = patched[name]
        if is_register(master) or is_macro(master) or is_clock_gate(master):
            references[net] = f"pin {tcl_word(odb_name(name))} {pin}"
            return references[net]
        net_number += 1
        references[net] = f"new {arguments.prefix}_net_{net_number}"
        cell_number += 1
        cell_name = f"{arguments.prefix}_cell_{cell_number}"
        pins = {}
        for cell_pin, cell_net in connections.items():
            if cell_net == net:
                pins[cell_pin] = references[net]
            elif direction(master, cell_pin) == "OUTPUT":
                raise NetlistError(f"cell {name} drives a second net, which the cone copy does not take")
        cells[cell_name] = (master, pins, name)
        for cell_pin, cell_net in connections.items():
            if direction(master, cell_pin) != "OUTPUT":
                pins[cell_pin] = reference(cell_net)
        return references[net]

    try:
        sys.setrecursionlimit(100000)
        rewired = []
        for name, pin in sorted(changed_pins):
            rewired.append((odb_name(name), pin, reference(patched[name][1][pin])))
        register_lines = []
        for name in new_registers:
            master, connections = patched[name]
            clock_driver = drivers.get(connections["CLK"])
            if clock_driver is None or not is_clock_gate(patched[clock_driver[0]][0]):
                raise NetlistError(f"the clock of {name} comes from no clock gate")
            register_lines.append(f"  {{{tcl_word(odb_name(name))} {master} {tcl_word(odb_name(clock_driver[0]))}}}")
    except NetlistError as error:
        print(f"cone: {error}", file=sys.stderr)
        return 1

    with open(arguments.tcl, "w") as out:
        out.write(f"# generated by eco/cone.py from {Path(arguments.patched).name}\n")
        out.write("set eco_new_registers {\n" + "\n".join(register_lines) + "\n}\n")
        out.write("set eco_cells {\n")
        for cell_name, (master, pins, source) in cells.items():
            words = " ".join(f"{pin} {{{value}}}" for pin, value in sorted(pins.items()))
            out.write(f"  {{{cell_name} {master} {{{words}}}}}\n")
        out.write("}\n")
        out.write("set eco_rewired {\n")
        for name, pin, value in rewired:
            out.write(f"  {{{tcl_word(name)} {pin} {{{value}}}}}\n")
        out.write("}\n")

    masters = defaultdict(int)
    for master, _, _ in cells.values():
        masters[master] += 1
    ends = sorted({value for _, _, value in rewired} | {value for _, pins, _ in cells.values() for value in pins.values()})
    with open(arguments.report, "w") as out:
        out.write(f"new registers {len(new_registers)}\n")
        for name in new_registers:
            out.write(f"  {name}\n")
        out.write(f"changed register pins {len(changed_pins)}\n")
        for name, pin in sorted(changed_pins):
            out.write(f"  {name}/{pin}\n")
        out.write(f"cone cells {len(cells)}\n")
        for master, count in sorted(masters.items()):
            out.write(f"  {count:4d} {master}\n")
        out.write(f"cone nets {net_number}\n")
        starts = [end for end in ends if not end.startswith("new ")]
        out.write(f"cone starts {len(starts)}\n")
        for end in starts:
            out.write(f"  {end}\n")
    print(f"cone: {len(new_registers)} new registers, {len(changed_pins)} changed register pins, "
          f"{len(cells)} cells and {net_number} nets to add")
    return 0


if __name__ == "__main__":
    sys.exit(main())
