#!/usr/bin/env python3
"""Boundary nets for flat timing: each top net that meets a lane pin, joined to that lane's port net."""

# OpenSTA keeps the parasitics of a net that crosses a lane's edge as two
# networks, the top's from read_spef and the lane's from read_spef -path,
# and never joins them. The driver then sees neither the wire nor the loads
# on the far side. This writes each such net as one network, read last.

import argparse
import re
import sys

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
HEADER = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
          "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER") + UNITS


def sections(path):
    """Yield ('header', lines) once, then (net name, lines) for each *D_NET."""
    names = {}
    ports = set()
    header = []
    keyword = None
    net = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if net is not None:
                net.append(words)
                if words and words[0] == "*END":
                    yield net[0][1], net
                    net = None
                continue
            if not words:
                continue
            if words[0] == "*D_NET":
                if header is not None:
                    yield "header", (header, names, ports)
                    header = None
                words[1] = resolve(words[1], names)
                net = [words]
                continue
            if keyword == "*NAME_MAP" and words[0][1:].isdigit():
                names[words[0]] = words[1]
                continue
            if keyword == "*PORTS" and (not words[0].startswith("*") or words[0][1:].isdigit()):
                ports.add(resolve(words[0], names))
                continue
            if words[0].startswith("*"):
                keyword = words[0]
            if header is not None:
                header.append(line)


def resolve(name, names):
    """A name with its *N index, if any, taken from the name map."""
    if not name.startswith("*"):
        return name
    index, colon, rest = name.partition(":")
    return names.get(index, index) + colon + rest


def escape(name):
    return re.sub(r"(?<!\\)/", r"\\/", name)


def parts(lines):
    """The *CONN, *CAP and *RES lines of a net."""
    found = {"*CONN": [], "*CAP": [], "*RES": []}
    current = None
    for words in lines[1:]:
        if words and words[0] in found:
            current = found[words[0]]
        elif words and words[0] != "*END" and current is not None:
            current.append(words)
    return found


def units(header):
    return {words[0]: tuple(words[1:]) for words in (line.split() for line in header) if words and words[0] in UNITS}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's SPEF")
    parser.add_argument("--lane", required=True, help="the lane's SPEF")
    parser.add_argument("--instances", nargs="+", required=True, help="the lane instances in the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # lane port nets
    lane_ports = {}
    lane_units = None
    lane_names = {}
    for name, lines in sections(args.lane):
        if name == "header":
            lane_units = units(lines[0])
            lane_names = lines[1]
            all_ports = lines[2]
            continue
        net = parts(lines)
        net_ports = [resolve(words[1], lane_names) for words in net["*CONN"] if words[0] == "*P"]
        for port in net_ports:
            lane_ports[port] = (float(lines[0][2]), net, set(net_ports))
    if not lane_ports:
        sys.exit(f"flat_spef: {args.lane} has no port nets")

    # top nets at a lane pin
    instances = set(args.instances)
    joined = []
    top_header = None
    seen = set()
    for name, lines in sections(args.top):
        if name == "header":
            top_header = lines[0]
            top_units = units(lines[0])
            top_names = lines[1]
            if top_units != lane_units:
                sys.exit(f"flat_spef: units differ, top {top_units}, lane {lane_units}")
            continue
        net = parts(lines)
        pins = []
        for words in net["*CONN"]:
            if words[0] != "*I":
                continue
            instance, _, pin = resolve(words[1], top_names).partition(":")
            if instance in instances:
                pins.append((instance, pin))
        if pins:
            joined.append(join(name, float(lines[0][2]), net, top_names, pins, lane_ports, lane_names, all_ports))
            seen.update(instance for instance, _ in pins)
    missing = instances - seen
    if missing:
        sys.exit(f"flat_spef: no top net meets {' '.join(sorted(missing))}")

    with open(args.out, "w") as out:
        for line in top_header:
            if line.split()[0] in HEADER:
                out.write(line)
        out.write("\n")
        for text in joined:
            out.write(text)
    print(f"flat_spef: {len(joined)} boundary nets joined across {len(seen)} lanes into {args.out}")


def join(top_net, top_total, net, top_names, pins, lane_ports, lane_names, all_ports):
    """One *D_NET under the top's name, which OpenSTA looks up for a driver on either side."""
    lane_pins = {f"{instance}:{pin}" for instance, pin in pins}
    conn = []
    caps = []
    resistors = []
    total = top_total

    def top(word):
        return resolve(word, top_names)

    for words in net["*CONN"]:
        if top(words[1]) not in lane_pins:
            conn.append([words[0], top(words[1])] + words[2:])
    for words in net["*CAP"]:
        caps.append([top(word) for word in words[1:-1]] + [words[-1]])
    for words in net["*RES"]:
        resistors.append([top(words[1]), top(words[2]), words[3]])

    for instance, pin in pins:
        if pin not in all_ports:
            sys.exit(f"flat_spef: {instance}:{pin} is no port of the lane")
        # a port that nothing inside the lane uses has no net there
        if pin not in lane_ports:
            continue
        lane_total, lane, ports = lane_ports[pin]
        total += lane_total

        # Lane nodes take the instance's path, with any divider in the lane's
        # own flat names escaped. The port node becomes the lane pin, which
        # is the node that the top's part ends on.
        def rename(word):
            word = resolve(word, lane_names)
            if word in ports:
                return f"{instance}:{word}"
            return f"{instance}/{escape(word)}"

        for words in lane["*CONN"]:
            if words[0] != "*P":
                conn.append([words[0], rename(words[1])] + words[2:])
        for words in lane["*CAP"]:
            caps.append([rename(word) for word in words[1:-1]] + [words[-1]])
        for words in lane["*RES"]:
            resistors.append([rename(words[1]), rename(words[2]), words[3]])

    text = [f"*D_NET {top_net} {total:g}", "*CONN"]
    text += [" ".join(words) for words in conn]
    text.append("*CAP")
    text += [f"{index} {' '.join(words)}" for index, words in enumerate(caps, 1)]
    text.append("*RES")
    text += [f"{index} {' '.join(words)}" for index, words in enumerate(resistors, 1)]
    text.append("*END")
    return "\n".join(text) + "\n\n"


if __name__ == "__main__":
    main()
