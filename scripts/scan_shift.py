#!/usr/bin/env python3
"""Scan shift simulation through every chain of a gate-level netlist."""

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NLDM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
CELL_VTS = ("RVT", "LVT", "SLVT")

SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICGx")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)

# The kit's clock gate is a latch and an AND, which read_liberty does not model.
CLOCK_GATE_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def fail(message):
    print(f"scan_shift: FAIL: {message}")
    sys.exit(1)


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def net_list(text, width=1):
    """Nets of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text[1:-1].split(",")]
    if not text:
        return []
    name = net_name(text)
    if width > 1 and not name.endswith("]"):
        return [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]
    return [name]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.assigns = []

    def port_bits(self):
        bits = set()
        for port, (_, width) in self.ports.items():
            bits.update([port] if width == 1 else [f"{port}[{bit}]" for bit in range(width)])
        return bits


def database_netlist(path, folder):
    """Netlist of an OpenROAD database, written into the build folder."""
    netlist = folder / (Path(path).stem + ".v")
    script = folder / "write_netlist.tcl"
    script.write_text(f"read_db {Path(path).resolve()}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-exit", str(script)], "openroad", 900, folder / "write_netlist.log")
    if not netlist.exists():
        fail(f"openroad wrote no netlist from {path}")
    return netlist


def read_netlist(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    modules = {}
    for chunk in re.split(r"\bendmodule\b", text):
        header = re.search(r"\bmodule\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", chunk, re.S)
        if not header:
            continue
        module = Module(net_name(header.group(1)))
        modules[module.name] = module
        for statement in chunk[header.end():].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declared = DECLARATION.match(statement)
            if declared:
                direction, _, high, low, names = declared.groups()
                if direction != "wire":
                    width = int(high) - int(low) + 1 if high else 1
                    for name in names.split(","):
                        module.ports[net_name(name)] = (direction, width)
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                module.assigns.append((net_name(left), net_name(right)))
                continue
            found = INSTANCE.match(statement)
            if not found:
                fail(f"unparsed statement in {path}: {statement[:80]}")
            master, name, body = found.groups()
            pins = {pin: nets for pin, nets in CONNECTION.findall(body)}
            module.instances.append((master, net_name(name), pins))
    return modules


def port_table(modules):
    return lambda master: modules[master].ports if master in modules else {}


def loads_of(module, ports_of):
    """Map each net to the (instance, pin, bit) inputs on it, following assigns."""
    loads = {}
    for master, name, pins in module.instances:
        for pin, text in pins.items():
            width = ports_of(master).get(pin, ("input", 1))[1]
            for bit, net in enumerate(reversed(net_list(text, width))):
                loads.setdefault(net, []).append((master, name, pin, bit))
    for left, right in module.assigns:
        loads.setdefault(right, []).append(("assign", left, "", 0))
    return loads


def output_net(pins, pin):
    nets = net_list(pins.get(pin, ""))
    return nets[0] if nets else None


def trace_chains(module, ports_of, chain_lengths):
    """Follow each scan_in bit to its scan_out bit. chain_lengths gives the
    (length, parity) of the chains inside a hardened instance by master."""
    loads = loads_of(module, ports_of)
    port_bits = module.port_bits()
    by_name = {name: (master, pins) for master, name, pins in module.instances}
    chains = []
    seen = set()
    width = module.ports.get("scan_in", (None, 0))[1]
    if width == 0:
        fail(f"{module.name} has no scan_in port")
    for index in range(width):
        start = f"scan_in[{index}]" if width > 1 else "scan_in"
        net, length, inverters, end = start, 0, 0, None
        while end is None:
            targets = []
            pending = [(net, 0)]
            visited = set()
            while pending:
                current, odd = pending.pop()
                if current in visited:
                    continue
                visited.add(current)
                for master, name, pin, bit in loads.get(current, []):
                    if master == "assign":
                        if re.fullmatch(r"scan_out(\[\d+\])?", name):
                            targets.append(("port", name, odd))
                        else:
                            pending.append((name, odd))
                    elif pin == "SI" and SCAN_FLOP.match(master):
                        targets.append(("flop", name, odd))
                    elif pin == "scan_in" and master in chain_lengths:
                        targets.append(("block", (name, bit), odd))
                    elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                        following = output_net(by_name[name][1], "Y")
                        if following:
                            pending.append((following, odd ^ bool(INVERTER.match(master))))
                if re.fullmatch(r"scan_out(\[\d+\])?", current) and current in port_bits:
                    targets.append(("port", current, odd))
            targets = list(set(targets))
            if len(targets) != 1:
                what = "ends" if not targets else f"forks to {len(targets)} scan inputs"
                fail(f"chain {index} {what} after {length} flops (net {net})")
            kind, target, odd = targets[0]
            inverters += odd
            if kind == "port":
                end = target
            elif kind == "flop":
                if target in seen:
                    fail(f"chain {index} reaches {target} twice")
                seen.add(target)
                length += 1
                inverters += 1
                net = output_net(by_name[target][1], "QN")
            else:
                name, bit = target
                master, pins = by_name[name]
                inner_length, inner_parity = chain_lengths[master][bit]
                length += inner_length
                inverters += inner_parity
                outs = net_list(pins.get("scan_out", ""), ports_of(master)["scan_out"][1])
                net = list(reversed(outs))[bit]
            if net is None:
                fail(f"chain {index} has no net after {length} flops")
        if end != start.replace("scan_in", "scan_out"):
            fail(f"chain {index} starts at {start} and ends at {end}")
        chains.append((length, inverters % 2))
    total = sum(1 for master, _, _ in module.instances if SCAN_FLOP.match(master))
    if total != len(seen):
        fail(f"{total - len(seen)} of {total} scan flops of {module.name} are in no chain")
    return chains


def shift_holds(design):
    """Inputs held in shift mode, from the shift constraints."""
    holds = {}
    sdc = ROOT / "constraints" / f"{design}.shift.sdc"
    for line in sdc.read_text().splitlines():
        found = re.match(r"\s*set_case_analysis\s+(\d)\s+\[get_ports\s+\{?([\w\[\]]+)\}?\]", line)
        if found:
            holds[found.group(2)] = found.group(1)
    if "scan_en" not in holds:
        fail(f"{sdc} does not hold scan_en")
    return holds


def cell_models(masters, folder):
    libraries = []
    for group in LIBRARY_GROUPS:
        for vt in CELL_VTS:
            found = sorted(NLDM.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
            if not found:
                fail(f"no {group} {vt} SS library in {NLDM}")
            libraries.append(found[0])
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
    everything = folder / "liberty_cells.v"
    run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {everything}"], "yosys")
    models = {}
    for chunk in everything.read_text().split("endmodule"):
        found = re.search(r"module\s+(\S+)\(", chunk)
        if found:
            models[found.group(1)] = chunk.strip() + "\nendmodule\n"
    text = []
    for master in sorted(masters):
        if CLOCK_GATE.match(master):
            text.append(CLOCK_GATE_MODEL.format(name=master))
        elif master in models:
            text.append(models[master])
        else:
            fail(f"no model of cell {master}")
    path = folder / "cells.v"
    path.write_text("\n".join(text))
    return path


def lane_model(module, chains, folder):
    """A stand-in for a hardened block with only its scan path."""
    lines = [f"module {module.name} ("]
    lines.append(",\n".join(f"  {d} [{w - 1}:0] {p}" for p, (d, w) in module.ports.items()))
    lines.append(");")
    for port, (direction, width) in module.ports.items():
        if direction == "output" and port != "scan_out":
            lines.append(f"  assign {port} = '0;")
    for index, (length, parity) in enumerate(chains):
        lines.append(f"  reg [{length - 1}:0] chain{index};")
        lines.append(f"  always @(posedge clk) if (scan_en) chain{index} <= {{chain{index}, scan_in[{index}]}};")
        lines.append(f"  assign scan_out[{index}] = chain{index}[{length - 1}] ^ 1'b{parity};")
    lines.append("endmodule")
    path = folder / f"{module.name}_scan_model.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def wrapper(module, holds, clocks, resets, folder):
    connections = []
    for port, (direction, width) in module.ports.items():
        if direction != "input":
            if port == "scan_out":
                connections.append(f".{port}(scan_out)")
            continue
        if port in clocks:
            value = "clk"
        elif port == "scan_in":
            value = "scan_in"
        elif port in holds:
            value = f"{width}'d{holds[port]}"
        elif port in resets:
            value = f"{width}'d{resets[port]}"
        else:
            value = f"{width}'d0"
        connections.append(f".{port}({value})")
    width = module.ports["scan_in"][1]
    text = [
        "module scan_dut (input clk, input [%d:0] scan_in, output [%d:0] scan_out);" % (width - 1, width - 1),
        f"  {module.name} u_dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "endmodule",
    ]
    path = folder / "scan_dut.v"
    path.write_text("\n".join(text) + "\n")
    return path


def run(command, what, timeout=None, log=None):
    if shutil.which(command[0]) is None:
        fail(f"{command[0]} is not installed")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{what} timed out after {timeout} s")
    if log:
        Path(log).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        fail(f"{what} exited with {result.returncode}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate-level netlist written by OpenROAD, or its database")
    parser.add_argument("--level", required=True, choices=("lane", "top"))
    parser.add_argument("--lane-netlist", help="netlist or database of the hardened lane, for the top")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--simulator", default="verilator", choices=("verilator", "icarus"))
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    design = {"lane": "rdo_lane", "top": "rdo_top"}[args.level]
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if args.netlist.endswith(".odb"):
        args.netlist = str(database_netlist(args.netlist, work))
    if args.lane_netlist and args.lane_netlist.endswith(".odb"):
        lane_folder = work / "lane"
        lane_folder.mkdir(exist_ok=True)
        args.lane_netlist = str(database_netlist(args.lane_netlist, lane_folder))
    modules = read_netlist(args.netlist)
    if design not in modules:
        fail(f"no module {design} in {args.netlist}")
    top = modules[design]

    # Verilator took over 40 minutes to build the top with four lane netlists,
    # so each lane is a model of its chains, traced from the lane's netlist.
    chain_lengths = {}
    sources = []
    if args.level == "top":
        if not args.lane_netlist:
            fail("the top needs --lane-netlist")
        lane = read_netlist(args.lane_netlist)["rdo_lane"]
        lane_chains = trace_chains(lane, port_table({}), {})
        for index, (length, parity) in enumerate(lane_chains):
            print(f"lane chain {index}: {length} flops, parity {parity}")
        chain_lengths["rdo_lane"] = lane_chains
        modules["rdo_lane"] = lane
        sources.append(lane_model(lane, lane_chains, work))

    chains = trace_chains(top, port_table(modules), chain_lengths)

    masters = {master for master, _, _ in top.instances} - set(modules)
    macros = {master for master in masters if (ROOT / "models" / f"{master}.v").exists()}
    physical = {master for master, _, pins in top.instances if not pins}
    sources.append(cell_models(masters - macros - physical, work))
    sources += [ROOT / "models" / f"{master}.v" for master in sorted(macros)]
    empty = "".join(f"module {master} (); endmodule\n" for master in sorted(physical))
    (work / "physical.v").write_text(empty)
    sources.append(work / "physical.v")

    # Both clocks run at the shift period in phase. The resets are synchronous
    # and play no part in shift, so they are held inactive.
    holds = shift_holds(design)
    clocks = {"clk", "aclk"} & set(top.ports)
    resets = {port: 1 for port in ("rst_n", "aresetn") if port in top.ports}
    sources.append(wrapper(top, holds, clocks, resets, work))
    spec = work / "chains.hex"
    spec.write_text("".join(f"{length:08x}\n{parity:08x}\n" for length, parity in chains))
    bench = ROOT / "tb" / "checks" / "scan_shift_tb.sv"
    count = len(chains)
    netlist = Path(args.netlist).resolve()

    if args.simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--top-module", "scan_shift_tb", f"-GCHAINS={count}", "-j", str(args.jobs),
                   "--Mdir", str(work / "obj"), "-O1", "-CFLAGS", "-O1",
                   str(bench), str(netlist)] + [str(path) for path in sources]
        run(command, "verilator build", args.timeout, work / "build.log")
        binary = [str(work / "obj" / "Vscan_shift_tb")]
    else:
        command = ["iverilog", "-g2012", "-o", str(work / "scan.vvp"), "-s", "scan_shift_tb",
                   f"-Pscan_shift_tb.CHAINS={count}", str(bench), str(netlist)] + [str(path) for path in sources]
        run(command, "iverilog build", args.timeout, work / "build.log")
        binary = ["vvp", "-n", str(work / "scan.vvp")]
    output = run(binary + [f"+chains={spec}"], "simulation", args.timeout, work / "sim.log")

    results = {}
    for line in output.splitlines():
        found = re.match(r"chain (\d+) checked (\d+) mismatches (\d+) first (-?\d+)", line)
        if found:
            results[int(found.group(1))] = tuple(int(value) for value in found.groups()[1:])
    print(f"{design}: {len(chains)} chains")
    print("chain  length  parity  checked  mismatches  result")
    failures = 0
    for index, (length, parity) in enumerate(chains):
        if index not in results:
            print(f"{index:5d}  {length:6d}  {parity:6d}  no result from the simulation  FAIL")
            failures += 1
            continue
        checked, mismatches, first = results[index]
        good = checked > length and mismatches == 0
        failures += not good
        where = f" (first at cycle {first})" if mismatches else ""
        print(f"{index:5d}  {length:6d}  {parity:6d}  {checked:7d}  {mismatches:10d}  "
              f"{'PASS' if good else 'FAIL'}{where}")
    if failures:
        fail(f"{failures} of {len(chains)} chains")
    print("scan_shift: PASS")


if __name__ == "__main__":
    main()
