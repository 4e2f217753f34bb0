#!/usr/bin/env python3
"""Fit per-layer wire resistance and capacitance to an extraction.

Reads the net RC table that OpenROAD-flow-scripts' write_net_rc.tcl writes
(write_rc_csv: for each net the global-route estimate of its wire
resistance and capacitance, the extracted values, and its global-route
length on each layer or its via count on each cut layer). It fits

    extracted resistance  = sum over layers of r_layer * length
                          + sum over cut layers of r_via * vias
    extracted capacitance = sum over layers of c_layer * length

by least squares over the signal nets, with no negative value, and writes
set_layer_rc commands for the fitted layers. The estimates that use them
then match the extraction of the routed database that the table came from.
"""
import argparse
import re
import sys

import numpy as np

HEADER = re.compile(r"^([^(]+)\((.+)\)$")


def read_table(path):
    stack = []
    nets = []
    with open(path) as f:
        for line in f:
            if line.startswith("# stack:"):
                for item in line.split(":", 1)[1].split():
                    m = HEADER.match(item)
                    if m:
                        stack.append((m.group(1), m.group(2) == "routing"))
                    else:
                        stack.append((item, False))
                continue
            if line.startswith("#") or not line.strip():
                continue
            tokens = line.strip().split(",")
            if len(tokens) != 6 + len(stack):
                sys.exit(f"fit_layer_rc: unparsed line: {line.strip()[:120]}")
            nets.append({
                "name": tokens[0],
                "type": tokens[1],
                "grt_res": float(tokens[2]),
                "grt_cap": float(tokens[3]),
                "rcx_res": float(tokens[4]),
                "rcx_cap": float(tokens[5]),
                "lengths": [float(t) for t in tokens[6:]],
            })
    if not stack:
        sys.exit("fit_layer_rc: no '# stack:' line")
    return stack, nets


def nonnegative_fit(a, b):
    """Least squares with columns that fit negative left out, in turn."""
    keep = list(range(a.shape[1]))
    while keep:
        x, *_ = np.linalg.lstsq(a[:, keep], b, rcond=None)
        if (x >= 0).all():
            out = np.zeros(a.shape[1])
            out[keep] = x
            return out
        keep.pop(int(np.argmin(x)))
    return np.zeros(a.shape[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table")
    parser.add_argument("--layers", nargs="+", required=True, help="routing layers to fit")
    parser.add_argument("--vias", nargs="+", required=True, help="cut layers to fit")
    parser.add_argument("--min-length", type=float, default=10.0,
                        help="nets shorter than this on the global routes (um) are left out")
    parser.add_argument("--note", default="", help="line for the output's header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    stack, nets = read_table(args.table)
    names = [name for name, _ in stack]
    for layer in args.layers + args.vias:
        if layer not in names:
            sys.exit(f"fit_layer_rc: layer {layer} not in the table's stack")
    li = [names.index(layer) for layer in args.layers]
    vi = [names.index(via) for via in args.vias]
    routing = [i for i, (_, is_routing) in enumerate(stack) if is_routing]

    rows = []
    for net in nets:
        if net["type"] != "signal" or net["rcx_res"] <= 0 or net["rcx_cap"] <= 0:
            continue
        length = sum(net["lengths"][i] for i in routing)
        if length < args.min_length:
            continue
        if any(net["lengths"][i] > 0 for i in routing if i not in li):
            continue
        rows.append(net)
    if len(rows) < 100:
        sys.exit(f"fit_layer_rc: only {len(rows)} nets to fit")

    lengths = np.array([[n["lengths"][i] for i in li] for n in rows])
    vias = np.array([[n["lengths"][i] for i in vi] for n in rows])
    rcx_res = np.array([n["rcx_res"] for n in rows])
    rcx_cap = np.array([n["rcx_cap"] for n in rows])
    grt_res = np.array([n["grt_res"] for n in rows])
    grt_cap = np.array([n["grt_cap"] for n in rows])

    # ohm and farad in the table; kohm/um, kohm and fF/um out (the units of
    # the platform's setRC.tcl)
    res = nonnegative_fit(np.hstack([lengths, vias]), rcx_res)
    cap = nonnegative_fit(lengths, rcx_cap)
    fit_res = np.hstack([lengths, vias]) @ res
    fit_cap = lengths @ cap

    def ratio(a, b):
        return f"{a.sum() / b.sum():.3f}" if b.sum() > 0 else "not in the table"

    total = lengths.sum(axis=1)
    long = total >= 60
    report = [
        f"nets fitted: {len(rows)} signal nets of {args.min_length:g} um or more on "
        + " ".join(args.layers),
        f"resistance, extracted / estimated: {ratio(rcx_res, grt_res)} before, "
        f"{ratio(rcx_res, fit_res)} with the fit, "
        f"{ratio(rcx_res[long], fit_res[long])} on the {int(long.sum())} nets of 60 um or more",
        f"capacitance, extracted / estimated: {ratio(rcx_cap, grt_cap)} before "
        f"({ratio(rcx_cap[long], grt_cap[long])} on nets of 60 um or more), "
        f"{ratio(rcx_cap, fit_cap)} with the fit ({ratio(rcx_cap[long], fit_cap[long])})",
    ]
    for line in report:
        print(line)

    with open(args.out, "w") as out:
        out.write("# Generated by scripts/fit_layer_rc.py; do not edit.\n")
        if args.note:
            out.write(f"# {args.note}\n")
        for line in report:
            out.write(f"# {line}\n")
        for layer, r, c in zip(args.layers, res[:len(li)], cap):
            if r <= 0 or c <= 0:
                sys.exit(f"fit_layer_rc: {layer} fitted to zero")
            out.write(f"set_layer_rc -layer {layer} -resistance {r / 1e3:.5e} "
                      f"-capacitance {c * 1e15:.5e}\n")
        for via, r in zip(args.vias, res[len(li):]):
            if r <= 0:
                out.write(f"# {via}: fitted to zero, the platform's value stands\n")
                continue
            out.write(f"set_layer_rc -via {via} -resistance {r / 1e3:.5e}\n")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
