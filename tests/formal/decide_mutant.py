#!/usr/bin/env python3
"""Prove that a mutant of RDOQ's decision inputs changes no level or rate.

A copy of rdo_quant holds rdo_quant_decide twice, as written (u_decide) and
with one input connection mutated (u_mutant), both fed by the same slots.
Each decision output is used only at stage 14 and only for a valid slot, so
the two must agree whenever stage_valid[14] is high. The quantizer, the
dequantizer and both rate tables are cut out and their outputs left free.

    decide_mutant.py --work build/formal decide-valid prefetch-valid
"""
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# name: (decide port, connection as written, connection in the mutant, lemmas)
MUTATIONS = {
    "decide-valid": ("valid", "stage_valid[11]", "1'b1", "held_valid"),
    "prefetch-valid": ("prefetch_valid", "stage_valid[1] && stage_p[1][3]", "1'b1 && stage_p[1][3]", "gap_prefetch"),
    # not equivalent, so the proof must fail on them
    "decide-valid-low": ("valid", "stage_valid[11]", "1'b0", "held_valid"),
    "prefetch-low-half": ("prefetch_valid", "stage_valid[1] && stage_p[1][3]", "stage_valid[1] && 1'b1", "gap_prefetch"),
}

# decide outputs and their widths
OUTPUTS = {
    "pick_level": 1,
    "pick_lower": 1,
    "use_pattern": 1,
    "gt1_lower": 14,
    "gt1_level": 14,
    "coded": 1,
}

SOURCES = ["rtl/rdo_pkg.sv", "rtl/rdo_quant_cost.sv", "rtl/rdo_quant_ctx.sv", "rtl/rdo_quant_decide.sv",
           "rtl/rdo_quant_dequant.sv", "rtl/rdo_quant_pick.sv", "rtl/rdo_quant_scan.sv", "rtl/rdo_sram_1p64x28.sv",
           "models/fakeram7_64x28.v"]

# outputs of the quantizer, the dequantizer and the rate tables, free in every cycle
CUT = ["level_s11", "level_zero_s11", "level_one_s11", "level_two_s11", "level_many_s11", "escape_level_s11",
       "escape_lower_s11", "distortion_zero", "distortion_big", "lower_cost", "level_cost", "error_s16",
       "sig_data", "gt1_data"]


def pipeline_lemmas():
    """Slots of a block follow each other with no gap, p counting down."""
    lines = [
        "if (u_scan.waiting) assert (!issue_valid && issue_p == 4'd15 && issue_first_group);",
        "if (!issue_valid && !u_scan.waiting) assert (issue_p == 4'd0);",
        "if (issue_valid && !stage_valid[1]) assert (issue_block_first);",
        "if (!issue_valid && stage_valid[1]) assert (stage_block_last[1]);",
        "if (issue_valid && stage_valid[1] && !issue_block_first) assert (issue_p == stage_p[1] - 4'd1);",
        "assert (u_decide.valid_s12 == stage_valid[12]);",
        "assert (u_decide.valid_s13 == stage_valid[13]);",
    ]
    for k in range(1, 17):
        lines += [
            f"if (stage_block_first[{k}]) assert (stage_valid[{k}] && stage_p[{k}] == 4'd15);",
            f"if (stage_block_last[{k}]) assert (stage_valid[{k}] && stage_p[{k}] == 4'd0);",
        ]
    for k in range(1, 12):
        lines.append(f"if (stage_block_first[{k}]) assert (stage_first_group[{k}]);")
    for k in range(1, 16):
        lines += [
            f"if (stage_valid[{k}] && !stage_valid[{k + 1}]) assert (stage_block_first[{k}]);",
            f"if (!stage_valid[{k}] && stage_valid[{k + 1}]) assert (stage_block_last[{k + 1}]);",
            f"if (stage_valid[{k}] && stage_valid[{k + 1}] && !stage_block_first[{k}]) "
            f"assert (stage_p[{k}] == stage_p[{k + 1}] - 4'd1);",
        ]
    return lines


def same(*names):
    return [f"assert (u_mutant.{name} == u_decide.{name});" for name in names]


STAGE12 = ["first_s12", "second_s12", "first_group_s12", "alternate_s12", "lower_read_s12", "lower_pattern_s12",
           "level_read_s12", "level_pattern_s12", "pair_s12", "zero_s12", "one_s12", "two_s12", "many_s12",
           "rdoq_s12"]
STAGE13 = ["variant_pick_level", "variant_pick_lower", "variant_above_one", "variant_equal_one", "first_s13",
           "alternate_s13", "pattern_s13"] + [f"variant_{name}_bin[{v}]" for name in ("lower", "level")
                                               for v in range(4)]


def held_valid():
    """valid stuck high: the loop runs on in gaps, and a waiting block's first slot reloads compare_set."""
    lines = same(*[f"next_set[{i}]" for i in range(8)], *STAGE12)
    lines += [f"if (stage_valid[12]) {line}" for line in same(*[f"compare_set[{v}]" for v in range(4)])]
    lines += [f"if (stage_valid[13]) {line}" for line in same(*STAGE13)]
    lines += [f"if (stage_valid[13] && !stage_block_first[13]) {line}"
              for line in same("c1_state", "c1_zero", "coded")]
    return lines


def gap_prefetch():
    """prefetch_valid without stage_valid[1]: a gap with p of 8 or more writes entry ~p."""
    lines = same(*[f"compare_set[{v}]" for v in range(4)], *STAGE12, *STAGE13, "c1_state", "c1_zero", "coded",
                 "valid_s12", "valid_s13", "pick_level", "pick_lower", "use_pattern", "gt1_lower", "gt1_level")
    # Entry i is written by p = 15 - i at stage 1 and read by p = 15 and 14
    # up to stage 12, so it must agree once its own group has written it.
    for i in range(8):
        for k in range(1, 13):
            fresh = []
            if k >= i + 2:
                fresh.append(f"stage_p[{k}] == 4'd15")
            if k >= i + 1:
                fresh.append(f"stage_p[{k}] == 4'd14")
            if fresh:
                lines.append(f"if (stage_valid[{k}] && ({' || '.join(fresh)})) "
                             f"assert (u_mutant.next_set[{i}] == u_decide.next_set[{i}]);")
    return lines


LEMMAS = {"held_valid": held_valid, "gap_prefetch": gap_prefetch}


def harness(text, port, written, mutated, lemmas):
    start = text.find("  rdo_quant_decide u_decide (")
    end = text.find("  );\n", start)
    if start < 0 or end < 0:
        sys.exit("FAIL: u_decide not found in rdo_quant.sv")
    end += len("  );\n")
    instance = text[start:end].replace("u_decide", "u_mutant", 1)

    # the one mutated connection
    pattern = re.compile(r"(\.%s\s*\()%s(\))" % (re.escape(port), re.escape(written)))
    instance, count = pattern.subn(lambda match: match.group(1) + mutated + match.group(2), instance)
    if count != 1:
        sys.exit(f"FAIL: connection .{port} ({written}) found {count} times in u_decide")

    declarations = ""
    checks = []
    for name, width in OUTPUTS.items():
        instance, count = re.subn(r"(\.%s\s*\()%s(\))" % (name, name), r"\1mutant_%s\2" % name, instance)
        if count != 1:
            sys.exit(f"FAIL: output .{name} not connected to {name} in u_decide")
        vector = f"[{width - 1}:0] " if width > 1 else ""
        declarations += f"  logic {vector}mutant_{name};\n"
        checks.append(f"if (stage_valid[14]) assert (mutant_{name} == {name});")

    # The lemmas only shorten the induction and are proved with the rest.
    if lemmas:
        checks += pipeline_lemmas() + LEMMAS[lemmas]()
    block = (declarations + "\n" + instance + "\n"
             + "  always_comb begin\n"
             + "".join(f"    {line}\n" for line in checks)
             + "  end\n\n")
    text = text[:end] + "\n" + block + text[end:]
    return text.replace("module rdo_quant\n", "module rdo_quant_mutant\n", 1)


def sby_file(depth, files):
    names = " ".join(os.path.basename(path) for path in files)
    cut = " ".join(f"w:{name}" for name in CUT)
    found = "\n".join(f"select -assert-any w:{name}" for name in CUT)
    return f"""[options]
mode prove
depth {depth}

[engines]
smtbmc yices

[script]
read_slang --top rdo_quant_mutant {names}
hierarchy -top rdo_quant_mutant
proc
memory_map
{found}
cutpoint {cut}
delete -output o:*
opt_clean
zinit -all

[files]
{chr(10).join(files)}
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", required=True)
    parser.add_argument("--depth", type=int, default=20, help="induction length in cycles")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds a proof may take")
    parser.add_argument("--outputs-only", action="store_true",
                        help="check the six outputs alone, to see where a mutant first changes one")
    parser.add_argument("mutants", nargs="+", choices=sorted(MUTATIONS))
    args = parser.parse_args()

    failed = 0
    for name in args.mutants:
        port, written, mutated, lemmas = MUTATIONS[name]
        work = os.path.abspath(os.path.join(args.work, name))
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)

        with open(os.path.join(ROOT, "rtl", "rdo_quant.sv")) as handle:
            text = handle.read()
        copy = os.path.join(work, "rdo_quant_mutant.sv")
        with open(copy, "w") as handle:
            handle.write(harness(text, port, written, mutated, None if args.outputs_only else lemmas))
        files = [os.path.join(ROOT, path) for path in SOURCES] + [copy]
        config = os.path.join(work, "proof.sby")
        with open(config, "w") as handle:
            handle.write(sby_file(args.depth, files))

        # In a session of its own, so that a time-out also ends the solvers.
        command = ["sby", "-f", "-d", os.path.join(work, "proof"), config]
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       start_new_session=True)
        except OSError as error:
            sys.exit(f"FAIL: sby did not start: {error}")
        try:
            output, _ = process.communicate(timeout=args.timeout)
            lines = output.splitlines()
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.communicate()
            lines = [f"sby did not finish in {args.timeout} s"]

        # an undecided proof (UNKNOWN), an error or a time-out fails
        status = next((line.split("DONE (")[1].split(",")[0] for line in lines if "DONE (" in line), "ERROR")
        for line in lines:
            if "summary" in line or "DONE" in line:
                print(f"  {line}")
        if status == "PASS":
            print(f"PASS: {name}: {port} ({mutated}) changes no output of the decision at a valid slot", flush=True)
        else:
            print(f"FAIL: {name}: {status}", flush=True)
            for line in lines[-15:]:
                print(f"    {line}")
            failed += 1
    if failed:
        sys.exit(f"FAIL: {failed} of {len(args.mutants)} proofs")


if __name__ == "__main__":
    main()
