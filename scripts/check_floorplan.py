#!/usr/bin/env python3
"""Hold a placed lane or top to the floorplan and scan targets.

Usage: openroad -no_init -exit -python scripts/check_floorplan.py
           --level lane|top --config flow/LEVEL/config.mk DESIGN.odb
"""

import argparse
import re
import sys

import odb

# the specification's limits
LANE_UTILIZATION_TOLERANCE = 1.5   # percentage points, at global placement
MAX_CHANNEL_UM = 12.0
MAX_LAYER = {"lane": "M5", "top": "M7"}
LANE_ORIENT = {"u_lane0": "MY", "u_lane1": "R0", "u_lane2": "R0", "u_lane3": "MY"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

failures = []


def check(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def read_config(path):
    """The plain 'export NAME = value' settings of a config.mk."""
    settings = {}
    with open(path) as config:
        for line in config:
            found = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


class Design:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.die = self.box(self.block.getDieArea())
        self.core = self.box(self.block.getCoreArea())
        self.insts = list(self.block.getInsts())
        self.macros = [inst for inst in self.insts if inst.getMaster().isBlock()]
        self.rows = [self.box(row.getBBox()) for row in self.block.getRows()]

    def box(self, rect):
        return tuple(value / self.dbu for value in
                     (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

    def area(self, inst):
        master = inst.getMaster()
        return master.getWidth() * master.getHeight() / self.dbu ** 2

    def cells(self):
        return [inst for inst in self.insts if not inst.getMaster().isBlock()]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, x, y):
    return (box[0] - x, box[1] - y, box[2] + x, box[3] + y)


def pin_side(design, inst):
    """The edge of a placed macro that holds its signal pins."""
    box = design.box(inst.getBBox())
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        if found:
            xs.append(x / design.dbu)
    middle = sum(xs) / len(xs)
    return "west" if middle - box[0] < box[2] - middle else "east"


def check_macros(design, macros, halo_x, halo_y):
    for inst in macros:
        name = inst.getName()
        box = design.box(inst.getBBox())
        side = pin_side(design, inst)
        if side == "east":
            front = (box[2] + halo_x, box[1], box[2] + halo_x + 3.0, box[3])
        else:
            front = (box[0] - halo_x - 3.0, box[1], box[0] - halo_x, box[3])
        faces = any(overlaps(front, row) for row in design.rows)
        check(faces, f"macro_faces_rows/{name}", f"{inst.getOrient()}, pins on its {side} edge")
        kept = grow(box, halo_x - 0.01, halo_y - 0.01)
        clear = not any(overlaps(kept, row) for row in design.rows)
        check(clear, f"macro_halo/{name}", f"no row within {halo_x} x {halo_y} um")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED"),
              f"macro_fixed/{name}", inst.getPlacementStatus())


def check_scan(design):
    enable = design.block.findBTerm("scan_en")
    check(enable is not None, "scan/scan_en", "port present")
    enable = enable.getNet() if enable else None
    plain = [inst.getName() for inst in design.cells()
             if re.match(r"DFF|DHL|DLL", inst.getMaster().getName())]
    check(not plain, "scan/every_register_scan", f"{len(plain)} registers without scan {plain[:3]}")
    flops = [inst for inst in design.cells() if inst.getMaster().getName().startswith("SDF")]
    gates = [inst for inst in design.cells() if inst.getMaster().getName().startswith("ICG")]
    loose = [inst.getName() for inst in flops + gates
             if inst.findITerm("SE").getNet() is None
             or not reaches(inst.findITerm("SE").getNet(), enable)]
    check(not loose, "scan/enable", f"{len(flops)} scan flops, {len(gates)} clock gates, "
          f"{len(loose)} without scan_en {loose[:3]}")
    return flops


def reaches(net, root, depth=0):
    """Whether net is root or is driven from it through buffers."""
    if net is None or root is None or depth > 12:
        return False
    if net.getName() == root.getName():
        return True
    driver = net.getFirstOutput()
    if driver is None or not driver.getInst().getMaster().getName().startswith("BUF"):
        return False
    return reaches(driver.getInst().findITerm("A").getNet(), root, depth + 1)


def follow(net, seen):
    """The next scan input, scan_out port or macro scan_in pin below net."""
    for iterm in net.getITerms():
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        master = inst.getMaster().getName()
        if pin == "SI":
            return ("flop", inst)
        if inst.getMaster().isBlock() and pin.startswith("scan_in"):
            return ("macro", iterm)
        if pin == "A" and master.startswith("BUF") and inst.getName() not in seen:
            seen.add(inst.getName())
            found = follow(inst.findITerm("Y").getNet(), seen)
            if found:
                return found
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out"):
            return ("port", bterm)
    return None


def check_chains(design, flops):
    chained = set()
    ports = sorted(b.getName() for b in design.block.getBTerms() if b.getName().startswith("scan_in"))
    for port in ports:
        net = design.block.findBTerm(port).getNet()
        count = 0
        end = None
        while net is not None and count <= len(flops):
            found = follow(net, set())
            if found is None:
                break
            kind, item = found
            if kind == "port":
                end = item.getName()
                break
            if kind == "macro":
                inst = item.getInst()
                out = item.getMTerm().getName().replace("scan_in", "scan_out")
                net = inst.findITerm(out).getNet()
                continue
            chained.add(item.getName())
            count += 1
            net = item.findITerm("QN").getNet()
        check(end is not None, f"chain/{port}", f"{count} flops to {end}")
    missing = len(flops) - len(chained)
    check(missing == 0, "chain/coverage", f"{len(chained)} of {len(flops)} scan flops in chains")


def pin_boxes(design, bterm):
    boxes = []
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            boxes.append((shape.getTechLayer().getName(), design.box(shape)))
    return boxes


def check_layers(design, settings, level):
    wanted = MAX_LAYER[level]
    check(settings.get("MAX_ROUTING_LAYER") == wanted, "layers/setting",
          f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}, limit {wanted}")
    top = int(wanted[1:])
    high = []
    for bterm in design.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for layer, _ in pin_boxes(design, bterm):
            if int(layer[1:]) > top:
                high.append(bterm.getName())
    check(not high, "layers/pins", f"{len(high)} pins above {wanted} {high[:3]}")


def lane(design, settings):
    lx, ly, ux, uy = design.die
    window = float(settings["LANE_PORT_WINDOW"])
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])

    # utilization: cells, taps and macros over the core
    used = sum(design.area(inst) for inst in design.insts
               if not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
    core = (design.core[2] - design.core[0]) * (design.core[3] - design.core[1])
    target = float(settings["LANE_UTILIZATION"])
    share = 100.0 * used / core
    check(abs(share - target) <= LANE_UTILIZATION_TOLERANCE, "utilization",
          f"{share:.1f}% of {core:.0f} um2, target {target:.0f} +- {LANE_UTILIZATION_TOLERANCE}")

    # macro columns: west column mirrored, east column upright
    for inst in design.macros:
        box = design.box(inst.getBBox())
        column = "west" if box[0] - design.core[0] < design.core[2] - box[2] else "east"
        wanted = "MY" if column == "west" else "R0"
        side = pin_side(design, inst)
        check(inst.getOrient() == wanted and side != column, f"macro_orient/{inst.getName()}",
              f"{column} column, {inst.getOrient()}, pins on its {side} edge")
        if column == "west":
            check(box[3] <= uy - window + 1e-3, f"port_window/{inst.getName()}",
                  f"top at {box[3]:.2f} um, window from {uy - window:.2f} um")
    check_macros(design, design.macros, halo_x, halo_y)

    # keep-out strip in the port window
    strips = [design.box(b.getBBox()) for b in design.block.getBlockages()]
    covered = any(s[0] <= design.core[0] + 0.5 and s[2] >= design.core[0] + 1.0
                  and s[1] <= uy - window + 0.01 and s[3] >= design.core[3] - 0.01 for s in strips)
    check(covered, "keepout/port_window", f"{len(strips)} placement blockages")

    # pins: west edge upper window on M4, or north edge west end on M5
    wrong = []
    count = 0
    for bterm in design.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        for layer, (bx0, by0, bx1, by1) in pin_boxes(design, bterm) or [("none", (0, 0, 0, 0))]:
            west = layer == "M4" and abs(bx0 - lx) < 0.01 and by0 >= uy - window - 0.01
            north = layer == "M5" and abs(by1 - uy) < 0.01 and bx1 <= lx + window + 0.01
            if not (west or north):
                wrong.append(bterm.getName())
    check(not wrong, "pins/sides", f"{count} signal pins, {len(wrong)} outside the port window {wrong[:3]}")


def top(design, settings):
    lx, ly, ux, uy = design.die
    mid_x = (lx + ux) / 2
    mid_y = (ly + uy) / 2
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])

    lanes = {}
    for inst in design.macros:
        found = re.search(r"(u_lane\d)", inst.getName())
        if found and inst.getMaster().getName() == "rdo_lane":
            lanes[found.group(1)] = inst
    check(sorted(lanes) == sorted(LANE_ORIENT), "lanes", f"found {sorted(lanes)}")
    for name, inst in lanes.items():
        check(inst.getOrient() == LANE_ORIENT[name], f"lane_orient/{name}",
              f"{inst.getOrient()}, wanted {LANE_ORIENT[name]}")
    if len(lanes) != 4:
        return
    box = {name: design.box(inst.getBBox()) for name, inst in lanes.items()}

    # channels between neighbouring lanes, without rows
    for left, right in (("u_lane0", "u_lane1"), ("u_lane1", "u_lane2")):
        gap = box[right][0] - box[left][2]
        channel = (box[left][2], box[left][1], box[right][0], box[left][3])
        rows = sum(overlaps(channel, row) for row in design.rows)
        check(0 < gap <= MAX_CHANNEL_UM and rows == 0, f"channel/{left}_{right}",
              f"{gap:.2f} um, {rows} rows")
    gap = box["u_lane3"][1] - box["u_lane0"][3]
    channel = (lx, box["u_lane0"][3], ux, box["u_lane3"][1])
    rows = sum(overlaps(channel, row) for row in design.rows)
    check(0 < gap <= MAX_CHANNEL_UM and rows == 0, "channel/u_lane0_u_lane3", f"{gap:.2f} um, {rows} rows")

    # the notch holds no rows and no cells
    notch = (mid_x + 0.01, mid_y + 0.01, ux, uy)
    rows = sum(overlaps(notch, row) for row in design.rows)
    cells = sum(overlaps(notch, design.box(inst.getBBox())) for inst in design.insts)
    check(rows == 0 and cells == 0, "notch", f"{rows} rows, {cells} instances")

    # winner buffers in a column at the east edge of the top region
    winners = [inst for inst in design.macros if inst.getMaster().getName() == "fakeram_256x64"]
    check(len(winners) == 2, "winners", f"{len(winners)} winner buffers")
    for inst in winners:
        wbox = design.box(inst.getBBox())
        check(abs(wbox[2] - mid_x) < 3.0 and pin_side(design, inst) == "west",
              f"winner_column/{inst.getName()}", f"east edge {wbox[2]:.2f} um, notch edge {mid_x:.2f} um")
    check_macros(design, winners, halo_x, halo_y)

    # pins by interface
    lane0, lane1, lane3 = box["u_lane0"], box["u_lane1"], box["u_lane3"]
    rules = [
        ("res_", lambda x0, y0, x1, y1: abs(x0 - lx) < 0.01 and y0 >= lane3[1] and y1 <= lane3[3]),
        ("lvl_", lambda x0, y0, x1, y1: abs(x1 - mid_x) < 0.01 and y0 >= mid_y),
        ("rt_", lambda x0, y0, x1, y1: abs(x1 - mid_x) < 0.01 and mid_y <= y0 <= mid_y + 40),
        ("s_axi_", lambda x0, y0, x1, y1: abs(y0 - ly) < 0.01 and lane0[2] - 20 <= x0 <= lane1[0] + 20),
        ("scan_", lambda x0, y0, x1, y1: abs(y1 - uy) < 0.01 and lane3[2] <= x0 <= mid_x),
        ("", lambda x0, y0, x1, y1: abs(x1 - mid_x) + abs(y0 - mid_y) < 20 and x1 <= mid_x + 0.01
         and y0 >= mid_y - 0.01),
    ]
    for prefix, rule in rules:
        wrong = []
        count = 0
        for bterm in design.block.getBTerms():
            name = bterm.getName()
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            if prefix and not name.startswith(prefix):
                continue
            if not prefix and name not in ("clk", "aclk", "rst_n", "aresetn"):
                continue
            count += 1
            boxes = pin_boxes(design, bterm)
            if not boxes or not all(rule(*shape) for _, shape in boxes):
                wrong.append(name)
        check(count > 0 and not wrong, f"pins/{prefix or 'clocks_resets'}", f"{count} pins, {len(wrong)} misplaced {wrong[:3]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design")
    parser.add_argument("--level", choices=("lane", "top"), required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    settings = read_config(args.config)
    design = Design(args.design)
    print(f"{args.design}: die {design.die}, core {design.core}")
    if args.level == "lane":
        lane(design, settings)
    else:
        top(design, settings)
    check_layers(design, settings, args.level)
    flops = check_scan(design)
    check_chains(design, flops)

    print(f"{len(failures)} failed" if failures else "all passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
