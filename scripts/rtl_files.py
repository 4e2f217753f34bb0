#!/usr/bin/env python3
"""Print the RTL files of a module and everything it instantiates, package first.

Every module lives in rtl/NAME.sv, so the closure follows the rdo_ module
names instantiated in each file.
"""

import argparse
import re
from pathlib import Path

RTL = Path("rtl")
INSTANCE = re.compile(r"^\s*(rdo_\w+)\s+(?:#\s*\(|\w+\s*[(\[])", re.MULTILINE)


def closure(top):
    found = []
    pending = [top]
    while pending:
        name = pending.pop(0)
        path = RTL / f"{name}.sv"
        if name in found or not path.exists():
            continue
        found.append(name)
        text = re.sub(r"//.*", "", path.read_text())
        pending.extend(INSTANCE.findall(text))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("top")
    args = parser.parse_args()
    modules = closure(args.top)
    files = [str(RTL / "rdo_pkg.sv")] + sorted(str(RTL / f"{name}.sv") for name in modules)
    print(" ".join(files))


if __name__ == "__main__":
    main()
