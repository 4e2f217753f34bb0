#!/usr/bin/env python3
"""Register stages from each lane's cost outputs to the top's decision registers."""

import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NLDM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
COST_PINS = ("cost_valid", "cost_value", "cost_candidate", "cost_slot")

FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
LATCH = re.compile(r"^(DHL|DLL)")


def fail(message):
    print(f"cost_path: FAIL: {message}")
    sys.exit(1)


def netlist_json(netlist, top, work, blackboxes, flatten):
    """Yosys JSON of a netlist's top module, library cells and macros as black boxes."""
    if shutil.which("yosys") is None:
        fail("yosys is not installed")
    libraries = []
    for group in LIBRARY_GROUPS:
        for vt in ("RVT", "LVT", "SLVT"):
            found = sorted(NLDM.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
            if not found:
                fail(f"no {group} {vt} SS library in {NLDM}")
            libraries.append(found[0])
    script = [f"read_liberty -lib {path}" for path in libraries]
    script += [f"read_verilog -lib {path}" for path in sorted((ROOT / "models").glob("*.v"))]
    script += [f"read_verilog -lib {path}" for path in blackboxes]
    script += [f"read_verilog {netlist}", f"hierarchy -top {top}"]
    script += ["setattr -mod -unset keep_hierarchy", "flatten"] if flatten else []
    script += [f"select {top}", f"write_json -selected {work / (top + '.json')}"]
    env = dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp"))
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], capture_output=True, text=True, env=env)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail(f"yosys could not read {netlist}")
    design = json.loads((work / (top + ".json")).read_text())
    return design["modules"][top]


def lane_stub(lane_netlist, work):
    """Ports of rdo_lane, from the lane's own netlist."""
    text = Path(lane_netlist).read_text()
    start = re.search(r"^module\s+rdo_lane\s*\(", text, re.M)
    if not start:
        fail(f"no module rdo_lane in {lane_netlist}")
    body = text[start.start():text.index("endmodule", start.start())]
    header = body[:body.index(";") + 1]
    ports = re.findall(r"^\s*(?:input|output)\b[^;]*;", body, re.M)
    path = work / "rdo_lane_ports.v"
    path.write_text(header + "\n" + "\n".join(ports) + "\nendmodule\n")
    return path


class Graph:
    def __init__(self, module):
        self.cells = module["cells"]
        self.loads = collections.defaultdict(list)
        self.drivers = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if pin not in directions:
                    fail(f"cell {name} ({cell['type']}) has no direction for pin {pin}")
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if directions[pin] == "input":
                        self.loads[bit].append((name, pin))
                    else:
                        self.drivers[bit] = (name, pin)
        self.ports = module["ports"]

    def kind(self, name):
        kind = self.cells[name]["type"]
        if kind == "rdo_lane":
            return "block"
        if FLOP.match(kind) or not kind.endswith(("_R", "_L", "_SL")):
            return "register"
        if CLOCK_GATE.match(kind):
            return "gate"
        if LATCH.match(kind):
            return "latch"
        return "logic"

    def outputs(self, name):
        cell = self.cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                for bit in bits:
                    if not isinstance(bit, str):
                        yield bit


def stages_forward(graph, start_bits, is_target):
    """Fewest registers passed, the target included, from bits to a target.
    Logic and clock gates cost nothing and a register one (a 0-1 search)."""
    distance = {bit: 0 for bit in start_bits}
    frontier = collections.deque((bit, 0) for bit in start_bits)
    found = None
    while frontier:
        bit, stages = frontier.popleft()
        if stages > distance.get(bit, stages) or (found is not None and stages >= found):
            continue
        for name, _ in graph.loads.get(bit, []):
            kind = graph.kind(name)
            if kind == "latch":
                fail(f"latch {name} on the cost path")
            if kind == "block":
                continue
            step = 1 if kind == "register" else 0
            if kind == "register" and is_target(name):
                found = stages + 1 if found is None else min(found, stages + 1)
                continue
            for out in graph.outputs(name):
                if distance.get(out, stages + step + 1) > stages + step:
                    distance[out] = stages + step
                    if step:
                        frontier.append((out, stages + step))
                    else:
                        frontier.appendleft((out, stages))
    return found


def lane_port_sources(graph, port):
    """Registers and ports that drive a lane output through logic alone."""
    sources = set()
    for bit in graph.ports[port]["bits"]:
        pending = [bit]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen or isinstance(current, str):
                continue
            seen.add(current)
            if current not in graph.drivers:
                inputs = [name for name, info in graph.ports.items()
                          if info["direction"] == "input" and current in info["bits"]]
                sources.add(("port", inputs[0] if inputs else f"undriven bit {current}"))
                continue
            name, _ = graph.drivers[current]
            if graph.kind(name) == "register":
                sources.add(("register", name))
                continue
            cell = graph.cells[name]
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    pending.extend(bits)
    return sources


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized netlist of rdo_top, lanes as black boxes")
    parser.add_argument("--lane-netlist", required=True, help="netlist of rdo_lane")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--target", default=r"^u_decide\.slot_best\[",
                        help="names of the decision registers (regular expression)")
    parser.add_argument("--lane-register", default=r"^cost_",
                        help="names of the lane's cost registers (regular expression)")
    parser.add_argument("--grant-wait", type=int, default=0,
                        help="cycles a cost can wait for cost_ready, added to the stages")
    parser.add_argument("--limit", type=int, default=5)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # The lane adds no stage when each cost port comes from a cost register
    # through logic alone.
    lane = Graph(netlist_json(args.lane_netlist, "rdo_lane", work, [], flatten=False))
    lane_stages = 0
    for port in COST_PINS:
        if port not in lane.ports:
            fail(f"rdo_lane has no port {port}")
        sources = lane_port_sources(lane, port)
        others = sorted(name for kind, name in sources
                        if kind != "register" or not re.search(args.lane_register, name))
        if others:
            fail(f"lane {port} is driven by {', '.join(others[:4])}")
        print(f"lane {port}: driven by {len(sources)} registers through logic alone, 0 stages")

    # every lane instance's cost pins to the decision registers
    top = Graph(netlist_json(args.netlist, "rdo_top", work, [lane_stub(args.lane_netlist, work)], flatten=True))
    targets = {name for name in top.cells if re.search(args.target, name) and top.kind(name) == "register"}
    if not targets:
        fail(f"no register matches {args.target}")
    groups = sorted({re.sub(r"\[\d+\]", "", re.sub(r"\$.*", "", name)) for name in targets})
    print(f"decision registers: {len(targets)} ({', '.join(groups)})")
    lanes = sorted(name for name, cell in top.cells.items() if cell["type"] == "rdo_lane")
    if not lanes:
        fail("no rdo_lane instance in the top")

    worst = 0
    for name in lanes:
        connections = top.cells[name]["connections"]
        for pin in COST_PINS:
            bits = [bit for bit in connections.get(pin, []) if not isinstance(bit, str)]
            used = [bit for bit in bits if top.loads.get(bit)]
            if not used:
                print(f"{name} {pin}: not connected in the top")
                continue
            stages = [stages_forward(top, [bit], targets.__contains__) for bit in used]
            if None in stages:
                fail(f"{name} {pin}[{stages.index(None)}] reaches no decision register")
            print(f"{name} {pin}: {max(stages)} stages ({len(used)} bits)")
            worst = max(worst, max(stages))

    total = lane_stages + worst + args.grant_wait
    print(f"cost path: lane {lane_stages} + top {worst} + grant wait {args.grant_wait} = {total} cycles, limit {args.limit}")
    if total > args.limit:
        fail(f"{total} cycles is above the limit of {args.limit}")
    print("cost_path: PASS")


if __name__ == "__main__":
    main()
