#!/usr/bin/env python3

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()]*?)\s*\)", re.S)
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    return re.sub(r"\s+", "", text)


def read_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro, pin = None, None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def read_functions(liberty_paths):
    functions = {}
    for path in liberty_paths:
        cell, pins, pin = None, {}, None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell, pins, pin = found.group(1), {}, None
                functions[cell] = pins
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found and cell:
                pin = found.group(1)
                continue
            found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if found and cell and pin:
                function = found.group(1).replace(" ", "")
                pins[pin] = re.sub(r"^!\((\w+)\)$", r"!\1", function)
    return functions


def read_netlist(path):
    text = open(path).read()
    header = re.search(r"\bmodule\s+(\w+)\s*\(", text)
    if not header:
        sys.exit(f"FAIL  no module in {path}")
    body = text[header.end():text.index("endmodule", header.end())]
    ports = {}
    instances = {}
    unparsed = []
    for statement in body.split(";")[1:]:
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            found = re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)\s*$", statement)
            if not found:
                unparsed.append(statement.strip())
                continue
            direction, name = found.group(1), net_name(found.group(5))
            if found.group(2):
                high, low = int(found.group(3)), int(found.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
            continue
        if words[0] == "wire" or words[0] == "assign":
            if words[0] == "assign":
                unparsed.append(statement.strip())
            continue
        found = STATEMENT.match(statement)
        if not found:
            unparsed.append(statement.strip())
            continue
        master, name = found.group(1), net_name(found.group(2))
        connections = {}
        for pin, value in CONNECTION.findall(found.group(3)):
            value = value.strip()
            if value.startswith("{"):
                connections[pin] = [net_name(item) for item in NET.findall(value[1:-1])]
            elif value:
                connections[pin] = [net_name(value)]
            else:
                connections[pin] = []
        instances[name] = (master, connections)
    return ports, instances, unparsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", help="file for the testbench's +length_N and +invert_N arguments")
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    functions = read_functions(arguments.liberty)
    ports, instances, unparsed = read_netlist(arguments.netlist)
    failures = []
    for statement in unparsed:
        failures.append(f"unparsed statement: {statement[:120]}")

    # DRIVERS OF EACH NET
    drivers = {}
    scan_flops = set()
    for name, (master, connections) in instances.items():
        if master not in directions:
            failures.append(f"no LEF for {master} ({name})")
            continue
        if "SCD" in connections:
            scan_flops.add(name)
        for pin, nets in connections.items():
            if directions[master].get(pin) == "OUTPUT":
                for net in nets:
                    drivers.setdefault(net, []).append((name, pin))
    for port, direction in ports.items():
        if direction == "input":
            drivers.setdefault(port, []).append((None, port))

    # TRACE
    lengths, inversions = [], []
    on_chain = set()
    for chain in range(arguments.chains):
        net = f"scan_out[{chain}]"
        members, inverting, problem = [], 0, None
        seen = set()
        while True:
            if net in seen:
                problem = f"loop at net {net}"
                break
            seen.add(net)
            sources = drivers.get(net, [])
            if len(sources) != 1:
                problem = f"net {net} has {len(sources)} drivers"
                break
            name, pin = sources[0]
            if name is None:
                if pin != f"scan_in[{chain}]":
                    problem = f"reaches input {pin}, not scan_in[{chain}]"
                break
            master, connections = instances[name]
            if name in scan_flops and pin == "Q":
                if name in on_chain:
                    problem = f"flop {name} is on two chains"
                    break
                members.append(name)
                on_chain.add(name)
                net = (connections.get("SCD") or [""])[0]
                continue
            inputs = [p for p in connections if directions[master].get(p) == "INPUT"]
            function = functions.get(master, {}).get(pin)
            if len(inputs) != 1 or function not in (inputs[0], "!" + inputs[0]):
                problem = f"{master} {name} on the path is neither a buffer nor an inverter"
                break
            if function.startswith("!"):
                inverting += 1
            net = (connections[inputs[0]] or [""])[0]
        if problem:
            failures.append(f"chain {chain}: {problem}")
        lengths.append(len(members))
        inversions.append(inverting)
        print(f"chain {chain}: {len(members)} flops, {inverting} inverters, "
              f"{'inverting' if inverting % 2 else 'non-inverting'}")

    # BALANCE
    # Every pattern shifts as long as the longest chain, so the chains stay within one flop of each other.
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one flop")

    # COVERAGE
    for name in sorted(scan_flops - on_chain):
        failures.append(f"scan flop {name} is on no chain")
    print(f"scan flops: {len(scan_flops)}, on chains: {len(on_chain)}")

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as output:
            for chain in range(arguments.chains):
                output.write(f"+length_{chain}={lengths[chain]}\n+invert_{chain}={inversions[chain] % 2}\n")

    for failure in failures[:20]:
        print(f"FAIL  {failure}")
    if len(failures) > 20:
        print(f"FAIL  and {len(failures) - 20} more")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
