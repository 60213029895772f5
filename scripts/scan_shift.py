#!/usr/bin/env python3
import argparse
import re
import sys

CHAIN_CLOCKS = ["clk"] * 8 + ["pclk"]
KEYWORDS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}
DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*)")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


class TraceError(Exception):
    pass


def strip_comments(text):
    return re.sub(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", " ", text, flags=re.S)


def statements(text):
    text = re.sub(r"\bendmodule\b", ";endmodule;", strip_comments(text))
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if statement:
            yield statement


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return text.replace(" ", "")


def expand_bits(range_match, names):
    for name in names:
        name = name.strip()
        if not name:
            continue
        if range_match:
            high, low = int(range_match[0]), int(range_match[1])
            for bit in range(min(high, low), max(high, low) + 1):
                yield f"{name}[{bit}]"
        else:
            yield name


def pin_directions(model_files):
    """Direction of every pin of every cell and macro model, by module and pin."""
    directions = {}
    for path in model_files:
        with open(path) as models:
            text = strip_comments(models.read())
        for header in re.finditer(r"\bmodule\s+(\S+?)\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
            module = header.group(1)
            pins = directions.setdefault(module, {})
            for part in (header.group(3), header.group(4)):
                for declaration in re.split(r"[;,](?=\s*(?:input|output|inout)\b)|;", part):
                    match = DECLARATION.search(declaration)
                    if match:
                        for name in re.split(r"[,\s]+", match.group(5)):
                            if re.fullmatch(r"\w+", name or ""):
                                pins[name] = match.group(1)
    return directions


def read_netlist(path, directions):
    ports = {}
    drivers = {}
    instances = {}
    top = None
    with open(path) as netlist:
        text = netlist.read()
    for statement in statements(text):
        first = statement.split()[0]
        if first == "module":
            if top is not None:
                raise TraceError("the netlist must be flat, with one module")
            top = statement.split()[1].split("(")[0]
        elif first == "endmodule":
            continue
        elif first in ("input", "output", "inout"):
            match = DECLARATION.match(statement)
            bits = (match.group(3), match.group(4)) if match.group(2) else None
            for name in expand_bits(bits, match.group(5).split(",")):
                ports[name] = first
                if first == "input":
                    drivers[name] = ("port", name)
        elif first in KEYWORDS:
            continue
        elif first == "assign":
            match = re.fullmatch(r"assign (.+?) = (.+)", statement)
            if not match:
                raise TraceError(f"unparsed assignment: {statement[:80]}")
            drivers[net_name(match.group(1))] = ("assign", net_name(match.group(2)))
        else:
            match = re.match(r"(\S+) (\\\S+|[\w$\[\]]+) ?\((.*)\)$", statement)
            if not match:
                raise TraceError(f"unparsed statement: {statement[:80]}")
            cell, name, body = match.groups()
            if cell not in directions:
                raise TraceError(f"no model for cell {cell}")
            pins = {}
            for pin, net in CONNECTION.findall(body):
                if not net:
                    continue
                net = net_name(net)
                pins[pin] = net
                direction = directions[cell].get(pin)
                if direction is None:
                    raise TraceError(f"{cell} has no pin {pin}")
                if direction == "output":
                    drivers[net] = ("cell", name, pin)
            instances[name] = (cell, pins)
    if top is None:
        raise TraceError("no module in the netlist")
    return ports, drivers, instances


def driver(drivers, net):
    if net not in drivers:
        raise TraceError(f"net {net} has no driver")
    return drivers[net]


def clock_source(drivers, instances, net):
    seen = set()
    while net not in seen:
        seen.add(net)
        kind, *where = driver(drivers, net)
        if kind == "port":
            return where[0]
        if kind == "assign":
            net = where[0]
            continue
        cell, pins = instances[where[0]]
        if cell.startswith("ICG"):
            net = pins.get("CLK")
        elif re.match(r"(BUF|HB|INV|CKINV)", cell):
            net = pins.get("A")
        else:
            return f"{cell} {where[0]}"
        if net is None:
            return "an unconnected pin"
    return "a loop"


def trace_chain(chain, drivers, instances):
    """Flops from scan_in to scan_out, and whether the chain inverts."""
    flops = []
    inverted = False
    net = f"scan_out[{chain}]"
    seen = set()
    while True:
        if net in seen:
            raise TraceError(f"chain {chain} loops at net {net}")
        seen.add(net)
        kind, *where = driver(drivers, net)
        if kind == "port":
            if where[0] != f"scan_in[{chain}]":
                raise TraceError(f"chain {chain} starts at port {where[0]}")
            break
        if kind == "assign":
            net = where[0]
            if re.fullmatch(r"\d*'[bhd][0-9a-fA-FxXzZ]+", net):
                raise TraceError(f"chain {chain} is tied to {net}")
            continue
        name, pin = where
        cell, pins = instances[name]
        if re.match(r"SDFH", cell) and pin in ("QN", "Q"):
            flops.append(name)
            inverted ^= pin == "QN"
            net = pins.get("SI")
        elif re.match(r"(BUF|HB)", cell):
            net = pins.get("A")
        elif re.match(r"(INV|CKINV)", cell):
            inverted = not inverted
            net = pins.get("A")
        else:
            raise TraceError(f"chain {chain} is cut: net {net} is driven by {cell} {name} pin {pin}")
        if net is None:
            raise TraceError(f"chain {chain} is cut: {name} has an unconnected input")
    flops.reverse()
    return flops, inverted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("plusargs", help="file for the simulation's chain lengths and inversions")
    parser.add_argument("--models", nargs="+", required=True)
    arguments = parser.parse_args()

    try:
        directions = pin_directions(arguments.models)
        _, drivers, instances = read_netlist(arguments.netlist, directions)
        chains = []
        problems = []
        for chain, expected in enumerate(CHAIN_CLOCKS):
            flops, inverted = trace_chain(chain, drivers, instances)
            if not flops:
                problems.append(f"chain {chain} holds no flop")
            clocks = {clock_source(drivers, instances, instances[flop][1].get("CLK")) for flop in flops}
            if len(clocks) > 1:
                problems.append(f"chain {chain} mixes clocks: {', '.join(sorted(clocks))}")
            elif flops and clocks != {expected}:
                problems.append(f"chain {chain} is clocked by {clocks.pop()}, not {expected}")
            chains.append((flops, inverted))
            print(f"chain {chain}  {len(flops):5d} flops  {'inverting' if inverted else 'non-inverting':13s}  {expected}")
    except TraceError as error:
        print(f"scan_shift: {error}", file=sys.stderr)
        return 1

    chained = {flop for flops, _ in chains for flop in flops}
    scan_flops = {name for name, (cell, _) in instances.items() if cell.startswith("SDF")}
    if len(chained) != sum(len(flops) for flops, _ in chains):
        problems.append("a flop sits on more than one chain")
    unchained = sorted(scan_flops - chained)
    if unchained:
        problems.append(f"{len(unchained)} scan flops are on no chain, the first {unchained[0]}")
    plain = [name for name, (cell, _) in instances.items() if cell.startswith("DFF")]
    if plain:
        problems.append(f"{len(plain)} flops have no scan, the first {plain[0]}")

    for problem in problems:
        print(f"scan_shift: {problem}", file=sys.stderr)
    if problems:
        return 1

    with open(arguments.plusargs, "w") as output:
        for chain, (flops, inverted) in enumerate(chains):
            output.write(f"+length{chain}={len(flops)} +invert{chain}={int(inverted)}\n")
    print(f"traced {len(chained)} of {len(scan_flops)} scan flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
