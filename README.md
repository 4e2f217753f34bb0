# Jackstay-RDO

Jackstay-RDO is the rate-distortion candidate evaluator of an HEVC encoder
core, built in ASAP7 for 1.1 GHz. After SATD pre-selection the prediction
engine sends the surviving candidates of each transform unit as residuals.
Four identical lanes transform, quantize with RDOQ, reconstruct and measure
them, and the top keeps the levels of the cheapest candidate of each TU and
streams them to the entropy coder. The lane (`rdo_lane`) is hardened once and
placed four times in the L-shaped top (`rdo_top`).

![The top after its clock tree: four lanes in an L, the top region and its two winner macros](doc/images/top_placed.png)

*The top after its clock tree in run 4 (attempt e, flow of commit 6be396c), 824.3 x 295.9 um with the notch cut away: lanes 0, 1 and 2 along the bottom, lane 3 and the top region above, the winner macros along the notch. Drawn by `scripts/layout_picture.py`. The placed lane of run 3 (commit 44c75a9) is in [doc/images/lane_placed.png](doc/images/lane_placed.png).*

The design is described in [doc/specification.rst](doc/specification.rst)
(the specification, with its floorplan and clocking),
[doc/interface.rst](doc/interface.rst) (ports, registers and protocols) and
[doc/design_review.rst](doc/design_review.rst) (review findings and the tests
that cover them). Runs are recorded in [runs/](runs/README.rst).

## Targets and results

Figures are from the runs named, on the commits given (up to commit
6be396c for the layout, 66c60e2 for CI). The lane has been taken through its
clock tree and global routing and the top through its clock tree; no level
has been through detailed routing and sign-off, so the block is not signed
off.

| target | specification | measured | run, commit |
|---|---|---|---|
| 8x8 candidates per lane | 96 cycles at MULTIPLIERS = 4 | 96 cycles (`FIGURE cycles_per_8x8`) | bench `+test=workload`, 6ea8b08 |
| candidate bus | 8 beats per 8x8 | 8 beats, 8 cycles | bench `+test=workload`, 6ea8b08 |
| lane cells | about 26,000, ceiling 52,000 | 127,053 at synthesis, 142,861 after global route (missed) | lane runs 3 and 4 |
| top cells of its own | about 12,000, ceiling 24,000 | 14,359 at synthesis, 15,194 placed | top run 3, 0cec87a |
| placed setup at SS, 909 ps | WNS no worse than -45 ps | lane -7.2 ps; top -67.1 ps on three lane 2 scan ports (missed) | lane run 3, 44c75a9; top run 3, 0cec87a |
| setup and hold after the tree (flow) | met, 5% OCV, 27 and 8 ps uncertainty | lane -3.1 and -4.1 ps at global route; top hold met, setup -241 ps on lane 2 scan outputs | lane run 4, be75f4f; top run 4, 6be396c |
| lane clock tree | port registers within 30 ps of the mean, slew 60 ps at TT | -15.8 to +29.7 ps at SS, insertion 301 ps, slew 30.0 ps at TT | lane run 4, `scripts/clock_tree.tcl` |
| cost path | within 5 cycles | 3 register stages and a 2-cycle grant wait: 5 | `scripts/cost_path.py`, 0cec87a |
| lane utilization | 53% | 51.7% at global placement (band 53 +- 1.5) | lane run 3, 44c75a9 |
| plain channels | at most 12 um | 10.37 and 10.80 um, no rows | top runs 2 to 4 |
| SLVT share | at most 35% of cells | lane 15.4%, top 15.4% at placement | lane run 3, top run 3 |
| scan | every register a scan flop, every chain shifts | lane 15,497 scan flops in 4 chains; all 4 lane and 18 top chains shift (placed databases) | `scripts/scan_shift.py`, lane run 3, top run 2 |
| four-state reset | no control output unknown after reset | none (Icarus, 1,484 cycles) | `scripts/xcheck.py` |
| coverage | 90% of lines and branches | top 99.90% and 99.27%, lane 99.86% and 98.96% | `signoff --only coverage`, 6ea8b08 |
| mutants | 26 of 30, 14 of 20 in control | lane PASS; top 29 of 30 and 20 of 20 | `make ci` from a clean clone, 66c60e2 |
| routing, GDS, IR drop, DRC, LVS, flat timing | see `doc/specification.rst` | not run to the end | |

## Status

The RTL is complete at full size: the lane's forward and inverse partial
butterfly engines, RDOQ with its one-cycle c1 loop, the cost unit and the
level buffer, and the top's dispatch with its registered residual port, the
rate-table loader, the decision, the winner ring and the AXI4-Lite
registers. It matches the bit-exact reference model in all twelve testbench
runs, and the sustained 8x8 workload reaches the locked goal of 96 cycles a
candidate. Both levels have their constraints by mode. The flow takes the
lane through its clock tree and global routing with no overflow and the top
through its clock tree, with the SRAMs clocked from the register tree and the
top's clk and aclk roots balanced against the lanes' registers
(`doc/specification.rst`, Clocking). The RTL is not frozen.

Open items, each with its figure in `runs/`:

- The lane is five times the planned size (127,053 cells at synthesis against
  an estimate of 26,000). The transform engines are 100,000 of it: their
  shared core holds a 4 x 32 input buffer so that the 32x32 column pass writes
  in place, and 32-wide term and butterfly registers. The lane outline is
  therefore 268 um wide, not 90 um, the top 824 um, and the top's
  lane-to-top wires exceed the 250 um behind the lane port budgets.
- The scan outputs of lane 2 miss their 300 ps budget at the top by 241 ps
  (`runs/top-clock-4.rst`): the lane sizes its port buffers for the
  specification's 10 fF, and lane 2's ports face a channel without rows, so
  they drive about 36 fF of wire to the top's first buffer. The lane's flow
  constraints need to size its outputs for the top's wires.
- Detailed routing of the lane has not finished (`runs/lane-route-4.rst`):
  it needs about 40 GB at 8 threads and must run alone on the machine, and
  the three starts of this run were stopped or ran out of memory. The top's
  global routing with the lane views after the tree was still running. GDS,
  the final lane views, power, IR drop, flat timing, DRC, LVS and the
  sign-off runs in both modes follow that.
- One mutant at the top survives (`runs/coverage-1.rst`): a bit of an event
  counter's saturation compare, which needs 65,528 events on one counter.
  The lane's four survivors are those of `runs/mutants-1.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rdo_pkg.sv` holds `MULTIPLIERS` |
| `models/` | behavioural models of the three SRAM macros |
| `model/` | bit-exact Python reference model and its tests; `gen_cases.py` writes `tests/cases/` |
| `tb/` | self-checking top-level testbench; `tb/checks/` the benches of the scan and four-state checks |
| `constraints/` | SDC for each level and mode |
| `flow/` | ORFS configuration and Tcl scripts per level, and the shared Tcl library |
| `scripts/` | the project's own checks: floorplan, constraints, Vt share, scan shift, four-state reset, cost path, clock tree, flat timing, bump points |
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
lock,design,bench,coverage,mutants` at both levels, the lane's flow through
global placement with `scripts/check_floorplan.py` and the constraint check,
the top's synthesis, the four-state and cost-path checks, and `signoff run
--early` at both levels. The later stages run with `make finish-lane`,
`make views-lane` and `make finish-top`, and the project's own checks of the
finished layout with `make check-own clock-tree-lane clock-tree-top
flat-timing`.
