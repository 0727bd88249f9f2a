#!/usr/bin/env python3
# ============================================================================
# bypass_proof.py : proof that a port does not reach a net in a mode
# ============================================================================

import argparse
import gzip
import itertools
import re
import sys

MAX_INPUTS = 20


class ProofError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def read_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            sequential = bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(", body))
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                rest = body[pin.end():]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", rest)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", rest.split("pin (")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def evaluate(function, values):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    expression = expression.replace("^", " != ")
    names = {name: bool(value) for name, value in values.items()}
    return bool(eval(expression, {"__builtins__": {}}, names))


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    ports = set()
    for match in re.finditer(r"\n\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", text):
        for name in match.group(2).split(","):
            ports.add(clean(name.strip()))
    instances = []
    for match in re.finditer(r"\n  (\w+) (\S+) \(\n((?:    \.[^\n]*\n)+)  \);", text):
        connections = {}
        for pin in re.finditer(r"\.(\w+)\(([^()]*)\)", match.group(3)):
            connections[pin.group(1)] = clean(pin.group(2).strip())
        instances.append((match.group(1), clean(match.group(2)), connections))
    if re.search(r"\n\s*assign\s", text):
        raise ProofError(f"{path} holds assign statements, which this proof does not read")
    return ports, instances


def drivers(instances, cells):
    found = {}
    for master, name, connections in instances:
        cell = cells.get(master)
        if cell is None:
            raise ProofError(f"cell {master} of {name} is in no library")
        for pin, net in connections.items():
            if cell["pins"].get(pin, ("", None))[0] == "output" and net:
                found[net] = (master, name, pin, connections)
    return found


# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

def cone(net, driven, cells, ports, boundary, gates):
    if net in boundary or net in gates:
        return
    if net in ports or net not in driven:
        boundary.add(net)
        return
    master, name, pin, connections = driven[net]
    cell = cells[master]
    function = cell["pins"][pin][1]
    if cell["sequential"] or function is None:
        boundary.add(net)
        return
    gates[net] = (function, {input_pin: connections.get(input_pin)
                             for input_pin, (direction, _) in cell["pins"].items()
                             if direction == "input"})
    for input_net in gates[net][1].values():
        if input_net is None:
            raise ProofError(f"{name}: an input of {master} is unconnected")
        cone(input_net, driven, cells, ports, boundary, gates)


def value_of(net, assignment, gates, memo):
    if net in assignment:
        return assignment[net]
    if net not in memo:
        function, inputs = gates[net]
        memo[net] = evaluate(function, {pin: value_of(input_net, assignment, gates, memo)
                                        for pin, input_net in inputs.items()})
    return memo[net]


def prove(target, free, constants, driven, cells, ports):
    boundary, gates = set(), {}
    cone(target, driven, cells, ports, boundary, gates)
    others = sorted(boundary - set(constants) - {free})
    if len(others) > MAX_INPUTS:
        raise ProofError(f"cone of {target} has {len(others)} inputs, over {MAX_INPUTS}")
    reached = free in boundary
    for values in itertools.product((False, True), repeat=len(others)):
        assignment = dict(zip(others, values))
        assignment.update(constants)
        results = set()
        for level in (False, True):
            assignment[free] = level
            results.add(value_of(target, assignment, gates, {}))
        if len(results) > 1:
            return False, f"{free} changes {target} with " + \
                " ".join(f"{name}={int(value)}" for name, value in sorted(assignment.items())
                         if name != free)
    detail = f"{len(gates)} gates, {len(others)} other inputs"
    if not reached:
        detail += f", {free} not in the cone"
    return True, detail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libraries", required=True, help="file that lists the Liberty files")
    parser.add_argument("--net", action="append", required=True)
    parser.add_argument("--free", required=True, help="port whose changes must not reach the nets")
    parser.add_argument("--constant", action="append", default=[], help="PORT=0 or PORT=1")
    args = parser.parse_args()

    try:
        constants = {}
        for item in args.constant:
            name, value = item.split("=")
            if value not in ("0", "1"):
                raise ProofError(f"constant {item} is not 0 or 1")
            constants[name] = value == "1"
        with open(args.libraries) as handle:
            libraries = [line.strip() for line in handle if line.strip()]
        cells = read_cells(libraries)
        ports, instances = read_netlist(args.netlist)
        for name in [args.free] + list(constants):
            if name not in ports:
                raise ProofError(f"{name} is no port of {args.netlist}")
        driven = drivers(instances, cells)
        failures = 0
        for net in args.net:
            if net not in driven:
                raise ProofError(f"no driver of {net} in {args.netlist}")
            proved, detail = prove(net, args.free, constants, driven, cells, ports)
            print(f"{'PASS' if proved else 'FAIL'}  {net} does not depend on {args.free}"
                  f" with {' '.join(args.constant)}: {detail}")
            failures += not proved
    except (ProofError, OSError, ValueError) as error:
        print(f"FAIL  proof could not run: {error}")
        return 2
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
