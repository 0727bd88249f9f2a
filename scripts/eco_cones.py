#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : fan-in cones of changed registers, for the ECO stage
# ============================================================================

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from netlist import NetlistError, read_netlist  # noqa: E402

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
CLOCK_PINS = {"CLK"}


def single_bits(value):
    if value is None:
        return []
    if value.startswith("{"):
        raise NetlistError(f"bus connection {value[:40]} inside a cone")
    return [value]


def main():
    parser = argparse.ArgumentParser(description="write the cones of changed registers")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--base", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--register", action="append", required=True,
                        help="instance pattern of a changed or new register")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        netlist = read_netlist(arguments.netlist)
        base = read_netlist(arguments.base)
    except NetlistError as error:
        sys.exit(f"eco cones: {error}")

    drivers = {}
    clock_loads = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, value in pins.items():
            if value is None or value.startswith("{"):
                continue
            if pin in OUTPUT_PINS:
                drivers[value] = (name, pin)
            elif pin in CLOCK_PINS:
                clock_loads.setdefault(value, []).append(name)
    inputs = {port for port, (kind, _) in netlist.ports.items() if kind == "input"}

    # Nets that keep an RTL name are taken from the database as they stand,
    # when the frozen netlist has them too.
    base_nets = set()
    for master, pins in base.instances.values():
        base_nets.update(value for value in pins.values() if value and not value.startswith("{"))
    generated = re.compile(r"^(_\d+_|net\d+|n\d+)$")

    # Synthesis may build a copy of a gate that drives a named net, such as
    # the reset after its scan bypass. A cone takes the named net instead of
    # a copy of that gate: the same function of the same nets, whatever the
    # drive strength or threshold voltage.
    def gate_key(master, pins):
        function = re.sub(r"(x\d+\w*)?_ASAP7_75t_\w+$", "", master)
        inputs = tuple(sorted((pin, value) for pin, value in pins.items()
                              if pin not in OUTPUT_PINS))
        return function, inputs

    named_gates = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, value in pins.items():
            if pin in OUTPUT_PINS and value and not generated.match(value) and value in base_nets:
                named_gates[gate_key(master, pins)] = value

    # Patterns take * as their only wildcard, so that brackets of bus bits
    # match themselves.
    def matches(name, pattern):
        return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None

    def is_register(name):
        return "CLK" in netlist.instances[name][1]

    targets = []
    for pattern in arguments.register:
        found = [name for name in netlist.instances
                 if matches(name, pattern) and is_register(name)]
        if len(found) != 1:
            sys.exit(f"eco cones: {pattern} matches {len(found)} registers")
        targets.append(found[0])

    nets = {}
    cells = []
    copied = set()

    def boundary(net):
        """Describes a net at the edge of a cone, or None inside it."""
        if net in ("1'b0", "1'b1"):
            return {"kind": "constant", "value": int(net[-1])}
        if net in inputs:
            return {"kind": "port", "name": net}
        if not generated.match(net) and net in base_nets:
            return {"kind": "named", "name": net}
        driver = drivers.get(net)
        if driver is None:
            raise NetlistError(f"net {net} has no driver")
        name, pin = driver
        master = netlist.instances[name][0]
        twin = named_gates.get(gate_key(master, netlist.instances[name][1]))
        if twin is not None and not is_register(name):
            return {"kind": "named", "name": twin}
        if is_register(name) or master.startswith("fakeram"):
            if name in base.instances:
                return {"kind": "existing", "inst": name, "pin": pin}
            if any(matches(name, pattern) for pattern in arguments.register):
                return {"kind": "new", "inst": name, "pin": pin}
            raise NetlistError(f"register {name} is neither frozen nor listed")
        return None

    def copy_cone(net):
        if net in nets:
            return
        edge = boundary(net)
        if edge is not None:
            nets[net] = edge
            return
        nets[net] = {"kind": "internal"}
        name, _ = drivers[net]
        master, pins = netlist.instances[name]
        for pin, value in pins.items():
            if pin not in OUTPUT_PINS:
                for bit in single_bits(value):
                    copy_cone(bit)
        if name not in copied:
            copied.add(name)
            cells.append({"name": name, "master": master,
                          "pins": {pin: value for pin, value in pins.items() if value is not None}})

    registers = []
    try:
        for target in targets:
            master, pins = netlist.instances[target]
            data = pins.get("D")
            if data is None:
                raise NetlistError(f"register {target} has no data input")
            copy_cone(data)

            # A new register is clocked from the net of a frozen register
            # that shares its clock in the patched netlist.
            clock = pins["CLK"]
            partners = sorted(name for name in clock_loads.get(clock, [])
                              if name in base.instances and is_register(name))
            if target not in base.instances and not partners:
                raise NetlistError(f"no frozen register shares the clock of {target}")
            registers.append({"name": target, "master": master, "data": data,
                              "new": target not in base.instances,
                              "clock_partner": partners[0] if partners else ""})
    except NetlistError as error:
        sys.exit(f"eco cones: {error}")

    # Written as Tcl lists of dictionaries, for the ECO stage to source
    def word(value):
        if isinstance(value, bool):
            return "1" if value else "0"
        if isinstance(value, dict):
            return "{" + " ".join(f"{word(key)} {word(item)}" for key, item in value.items()) + "}"
        text = str(value)
        if any(character in text for character in "{}\\"):
            raise NetlistError(f"name {text} cannot be written as a Tcl word")
        return "{" + text + "}"

    lines = ["# Generated by scripts/eco_cones.py from " + arguments.netlist]
    lines.append("set cone_registers {")
    lines += ["  " + word(register) for register in registers]
    lines.append("}")
    lines.append("set cone_cells {")
    lines += ["  " + word(cell) for cell in cells]
    lines.append("}")
    lines.append("set cone_nets {")
    lines += [f"  {word(net)} {word(edge)}" for net, edge in nets.items()]
    lines.append("}")
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"eco cones: {len(registers)} registers, {len(cells)} cells, "
          f"{sum(1 for edge in nets.values() if edge['kind'] != 'internal')} boundary nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
