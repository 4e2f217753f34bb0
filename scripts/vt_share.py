#!/usr/bin/env python3
"""Cell counts of a synthesized netlist or a placed database: total, flops,
clock gates, macros, by unit and by threshold voltage, with the SLVT share.

Usage: vt_share.py [--name TOP] [--max-slvt PCT] NETLIST.v
       openroad -no_init -exit -python vt_share.py [--max-slvt PCT] DESIGN.odb
"""

import argparse
import collections
import re
import sys

VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
STD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(SL|L|R)$")


def netlist_cells(path, top):
    """(unit, master) of every leaf cell below top in a hierarchical netlist."""
    modules = {}
    current = None
    instance = re.compile(r"^\s*([A-Za-z_\\][^\s(]*)\s+(\\?[^\s(]+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            start = re.match(r"^\s*module\s+(\\\S+|\w+)", line)
            if start:
                current = modules.setdefault(start.group(1), [])
                continue
            if line.strip().startswith("endmodule"):
                current = None
                continue
            found = instance.match(line)
            if current is not None and found and found.group(1) not in (
                    "input", "output", "inout", "wire", "assign", "reg"):
                current.append((found.group(1), found.group(2)))
    if top not in modules:
        sys.exit(f"vt_share: no module {top} in {path}")

    cells = []

    def expand(module, unit):
        for master, name in modules[module]:
            if master in modules:
                expand(master, unit or name.lstrip("\\"))
            else:
                cells.append((unit or "(top)", master))

    expand(top, None)
    return cells


def database_cells(path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    cells = []
    for inst in database.getChip().getBlock().getInsts():
        name = inst.getName()
        unit = re.split(r"[/.]", name)[0] if re.search(r"[/.]", name) else "(top)"
        cells.append((unit, inst.getMaster().getName()))
    return cells


def kind(master):
    if master.startswith(("fakeram", "fakeregfile", "rdo_")):
        return "macro"
    base = STD_CELL.match(master)
    base = base.group(1) if base else master
    if base.startswith(PHYSICAL):
        return "physical"
    if base.startswith(("DFF", "SDF")):
        return "flop"
    if base.startswith("ICG"):
        return "clock gate"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design")
    parser.add_argument("--name", default="rdo_lane", help="top module of a netlist")
    parser.add_argument("--max-slvt", type=float, help="fail above this SLVT share, in percent")
    args = parser.parse_args()

    if args.design.endswith(".odb"):
        cells = database_cells(args.design)
    else:
        cells = netlist_cells(args.design, args.name)

    kinds = collections.Counter()
    vts = collections.Counter()
    units = collections.Counter()
    for unit, master in cells:
        what = kind(master)
        kinds[what] += 1
        if what in ("physical", "macro"):
            continue
        units[unit] += 1
        vt = STD_CELL.match(master)
        vts[VT_NAMES[vt.group(2)] if vt else "other"] += 1

    counted = sum(vts.values())
    print(f"{args.design}")
    print(f"{'cells (no macros, taps, fill)':32} {counted:8}")
    for what in ("flop", "clock gate", "logic", "macro", "physical"):
        print(f"{what + 's':32} {kinds[what]:8}")
    for vt in ("LVT", "RVT", "SLVT", "other"):
        share = 100.0 * vts[vt] / counted if counted else 0.0
        print(f"{vt:32} {vts[vt]:8} {share:6.1f}%")
    print("by unit")
    for unit, count in sorted(units.items()):
        print(f"  {unit:30} {count:8}")

    slvt = 100.0 * vts["SLVT"] / counted if counted else 0.0
    if args.max_slvt is not None and slvt > args.max_slvt:
        print(f"FAIL: SLVT share {slvt:.1f}% is over {args.max_slvt}%")
        sys.exit(1)


if __name__ == "__main__":
    main()
