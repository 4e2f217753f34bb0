# Jackstay-RDO

Jackstay-RDO is the rate-distortion candidate evaluator of an HEVC encoder
core, built in ASAP7 for 1.1 GHz. After SATD pre-selection the prediction
engine sends the surviving candidates of each transform unit as residuals.
Four identical lanes transform, quantize with RDOQ, reconstruct and measure
them, and the top keeps the levels of the cheapest candidate of each TU and
streams them to the entropy coder. The lane (`rdo_lane`) is hardened once and
placed four times in the L-shaped top (`rdo_top`).

LAYOUT_PICTURE

The design is described in [doc/specification.rst](doc/specification.rst)
(the specification, with its floorplan and clocking),
[doc/interface.rst](doc/interface.rst) (ports, registers and protocols) and
[doc/design_review.rst](doc/design_review.rst) (review findings and the tests
that cover them). Runs are recorded in [runs/](runs/README.rst).

## Targets and results

TARGETS_TABLE

## Status

STATUS_TEXT

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rdo_pkg.sv` holds `MULTIPLIERS` |
| `models/` | behavioural models of the three SRAM macros |
| `model/` | bit-exact Python reference model and its tests; `gen_cases.py` writes `tests/cases/` |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for each level and mode |
| `flow/` | ORFS configuration and Tcl scripts per level, and the shared Tcl library |
| `scripts/` | the project's own checks (floorplan, constraints, Vt share) |
| `signoff/` | sign-off configuration with the specification's limits, and the pending list |
| `designs/` | design descriptions read by `signoff` |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the tools installed on the ASAP7 machine image: Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator,
Icarus Verilog, Python 3 with pytest, and the `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` from `signoff run` counts as signed
off.

## Test command

CI runs `bash .ci/run`, which installs pytest and runs:

```
make ci
```

This runs the reference model's tests, `signoff run --only
lock,design,bench,mutants` at both levels, the lane's flow through global
placement with `scripts/check_floorplan.py` and the constraint check, the
top's synthesis, and `signoff run --early` at both levels.
