#!/usr/bin/env python3
import argparse
import collections
import os
import re
import shutil
import subprocess
import sys
import tempfile

CELL = re.compile(r"^([A-Za-z0-9]+?)(x[0-9p]+[a-z]*)?_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
            "assign", "supply0", "supply1", "tri", "parameter", "defparam"}
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")


def fail(message):
    print(f"vt_share: {message}", file=sys.stderr)
    print("CHECK vt_share FAIL error")
    sys.exit(1)


def masters_from_database(path):
    import odb

    # the flow may rewrite its database meanwhile, so a copy is read
    with tempfile.TemporaryDirectory() as folder:
        copy = shutil.copy(path, folder)
        database = odb.read_db(odb.dbDatabase.create(), copy)
    if database is None or database.getChip() is None:
        fail(f"{path} holds no design")
    return [inst.getMaster().getName() for inst in database.getChip().getBlock().getInsts()]


def masters_from_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", " ", text, flags=re.S)
    text = re.sub(r"\bendmodule\b", ";endmodule;", text)

    modules = {}
    current = None
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        first = statement.split()[0]
        if first == "module":
            current = MODULE.match(statement).group(1)
            modules[current] = []
        elif current is None:
            fail(f"text outside a module: {statement[:60]}")
        elif first == "endmodule":
            current = None
        elif first not in KEYWORDS:
            instance = INSTANCE.match(statement)
            if not instance:
                fail(f"unparsed statement: {statement[:80]}")
            modules[current].append(instance.group(1))
    if current is not None:
        fail(f"module {current} has no end")

    instantiated = {cell for cells in modules.values() for cell in cells}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        fail(f"expected one top module, found {len(tops)}")

    def expand(name, depth):
        if depth > 64:
            fail(f"module nesting too deep at {name}")
        for cell in modules[name]:
            if cell in modules:
                yield from expand(cell, depth + 1)
            else:
                yield cell

    return list(expand(tops[0], 0))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="an OpenROAD database (.odb) or a mapped Verilog netlist")
    parser.add_argument("--limit", type=float, default=32.0, help="highest SLVT share in percent")
    parser.add_argument("--macros", default="fakeram_256x64,fakeregfile_32x46")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.design):
        fail(f"{arguments.design} not found")

    # a database is read by OpenROAD's own Python, which this script runs under
    if arguments.design.endswith(".odb"):
        try:
            masters = masters_from_database(arguments.design)
        except ImportError:
            command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            print("\n".join(line for line in result.stdout.splitlines() if "ORD-0039" not in line))
            sys.exit(1 if result.returncode else 0)
    else:
        masters = masters_from_netlist(arguments.design)

    macros = set(arguments.macros.split(","))
    flavours = collections.Counter()
    physical = collections.Counter()
    macro_count = 0
    for master in masters:
        if master in macros:
            macro_count += 1
            continue
        cell = CELL.match(master)
        if not cell:
            fail(f"cell {master} is neither a kit cell nor a listed macro")
        if cell.group(1).startswith(PHYSICAL):
            physical[cell.group(1)] += 1
            continue
        flavours[FLAVOURS[cell.group(3)]] += 1

    cells = sum(flavours.values())
    if cells == 0:
        fail(f"no standard cells in {arguments.design}")
    share = 100.0 * flavours["SLVT"] / cells
    with_physical = 100.0 * flavours["SLVT"] / (cells + sum(physical.values()))

    print(f"design            {arguments.design}")
    print(f"macros            {macro_count} (left out)")
    print(f"tap, fill, decap  {sum(physical.values())} (left out)")
    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        if flavours[flavour]:
            print(f"{flavour:<17} {flavours[flavour]:>6}  {100.0 * flavours[flavour] / cells:5.1f}%")
    print(f"standard cells    {cells:>6}")
    print(f"SLVT share {share:.2f}% of standard cells, limit {arguments.limit:g}% "
          f"({with_physical:.2f}% if tap, fill and decap cells were counted)")

    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"CHECK vt_share {verdict} {share:.2f}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
