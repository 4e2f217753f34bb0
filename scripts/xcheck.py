#!/usr/bin/env python3
"""Four-state simulation of rdo_top in Icarus: no control output unknown after reset."""

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import rtl_files  # noqa: E402


def fail(message):
    print(f"xcheck: FAIL: {message}")
    sys.exit(1)


def run(command, what, timeout, log):
    if shutil.which(command[0]) is None:
        fail(f"{command[0]} is not installed")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        fail(f"{what} timed out after {timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        fail(f"{what} exited with {result.returncode}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--replace", action="append", default=[],
                        help="use this file in place of the RTL file of the same name")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    os.chdir(ROOT)
    files = ["rtl/rdo_pkg.sv"] + sorted(f"rtl/{name}.sv" for name in rtl_files.closure("rdo_top"))
    for replacement in args.replace:
        path = Path(replacement).resolve()
        names = [Path(name).name for name in files]
        if path.name not in names:
            fail(f"{path.name} is not an RTL file of rdo_top")
        files[names.index(path.name)] = str(path)
        print(f"using {path} for rtl/{path.name}")
    files += sorted(str(path) for path in (ROOT / "models").glob("*.v"))
    files.append("tb/checks/xcheck_tb.sv")

    image = work / "xcheck.vvp"
    run(["iverilog", "-g2012", "-o", str(image), "-s", "xcheck_tb"] + files,
        "iverilog", args.timeout, work / "build.log")
    output = run(["vvp", "-n", str(image)], "simulation", args.timeout, work / "sim.log")
    print(output, end="")
    lines = output.splitlines()
    if "xcheck: PASS" not in lines or any(line.startswith("FAIL") for line in lines):
        fail("see the lines above")


if __name__ == "__main__":
    main()
