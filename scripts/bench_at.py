#!/usr/bin/env python3
"""Build the project's testbench (designs/rdo_top.json) with Verilator at
another MULTIPLIERS setting and run some of its runs.

Each run must end with BENCH PASS as its last line (before Verilator's own
report), with no BENCH FAIL; a missing tool, a failed build, a crash or a
time-out fails the check. A run listed in the pending file (a row
'bench-mM:test=NAME,seed=N  reason') is run and printed, and its failure is
shown as open; a listed run that passes fails the check, so that its row is
removed.

    bench_at.py --multipliers 6 --work build/bench-m6 --pending tb/pending "+test=workload +seed=5"
"""
import argparse
import json
import os
import shlex
import signal
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--multipliers", type=int, required=True)
    parser.add_argument("--design", default="designs/rdo_top.json")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run may take")
    # The C++ of the testbench is one file that takes about 8 minutes to
    # compile on its own at -Os, and more beside other jobs.
    parser.add_argument("--build-timeout", type=int, default=3600, help="seconds the build may take")
    parser.add_argument("--pending", help="file of open rows, one 'KEY reason' a line")
    parser.add_argument("runs", nargs="+", help="plusargs of one run each")
    args = parser.parse_args()

    if not 3 <= args.multipliers <= 6:
        sys.exit("FAIL: MULTIPLIERS must be 3 to 6")
    with open(args.design) as handle:
        design = json.load(handle)
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    files = design["files"] + bench["files"]
    includes = design.get("inc", []) + bench.get("inc", [])
    os.makedirs(args.work, exist_ok=True)

    pending = {}
    if args.pending:
        with open(args.pending) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    key, _, reason = line.strip().partition(" ")
                    pending[key] = reason.strip()

    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             f"-j", str(args.jobs), "--top-module", bench["top"], "--Mdir", args.work,
             f"+define+RDO_MULTIPLIERS={args.multipliers}"]
    build += [f"-I{path}" for path in includes] + files
    print("build:", " ".join(shlex.quote(word) for word in build), flush=True)
    # In a session of its own, so that a time-out also ends the compilers
    # that Verilator's make started.
    try:
        process = subprocess.Popen(build, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
    except OSError as error:
        sys.exit(f"FAIL: Verilator did not start: {error}")
    try:
        output, _ = process.communicate(timeout=args.build_timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        sys.exit(f"FAIL: Verilator did not build the bench in {args.build_timeout} s")
    if process.returncode != 0:
        print(output[-4000:])
        sys.exit(f"FAIL: Verilator exited with {process.returncode}")

    binary = os.path.join(args.work, "V" + bench["top"])
    failed = 0
    opened = 0
    for plusargs in args.runs:
        key = f"bench-m{args.multipliers}:" + ",".join(word.lstrip("+") for word in shlex.split(plusargs))
        command = [binary] + shlex.split(plusargs) + [f"+period_ns={period}"]
        try:
            run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                 timeout=args.timeout)
            lines = run.stdout.splitlines()
            status = run.returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            lines = [str(error)]
            status = -1
        for line in lines:
            if line.startswith(("FIGURE", "BENCH", "test ")) or "cycles" in line:
                print(f"  {line}")
        # Verilator's own report after $finish starts with '- '
        own = [line.strip() for line in lines if line.strip() and not line.startswith("- ")]
        passed = (status == 0 and own and own[-1] == "BENCH PASS"
                  and not any("BENCH FAIL" in line for line in lines))
        if key in pending:
            if passed:
                print(f"FAIL: M={args.multipliers} {plusargs} passes, so its row {key} must leave the pending file")
                failed += 1
            else:
                print(f"OPEN: M={args.multipliers} {plusargs} fails, listed as {key}: {pending[key]}")
                opened += 1
            continue
        print(f"{'PASS' if passed else 'FAIL'}: M={args.multipliers} {plusargs}", flush=True)
        if not passed:
            failed += 1
            for line in lines[-20:]:
                print(f"    {line}")
    if failed:
        sys.exit(f"FAIL: {failed} of {len(args.runs)} runs at MULTIPLIERS = {args.multipliers}")
    if opened:
        print(f"OPEN: {len(args.runs) - opened} runs pass and {opened} fail as listed at MULTIPLIERS = {args.multipliers}")
    else:
        print(f"PASS: {len(args.runs)} runs at MULTIPLIERS = {args.multipliers}")


if __name__ == "__main__":
    main()
