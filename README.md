# Jackstay-RDO

Jackstay-RDO is the rate-distortion candidate evaluator of an HEVC encoder
core, built in ASAP7 for 1.1 GHz. After SATD pre-selection the prediction
engine sends the surviving candidates of each transform unit as residuals.
Four identical lanes transform, quantize with RDOQ, reconstruct and measure
them, and the top keeps the levels of the cheapest candidate of each TU and
streams them to the entropy coder. The lane (`rdo_lane`) is hardened once and
placed four times in the L-shaped top (`rdo_top`).

![The placed top: four lanes in an L, the top region and its two winner macros](doc/images/top_placed.png)

*The placed top of run 2 (commit 3f27ed4), 824.3 x 295.9 um with the notch cut away: lanes 0, 1 and 2 along the bottom, lane 3 and the top region above, the winner macros along the notch. The placed lane of run 3 (commit 44c75a9) is in [doc/images/lane_placed.png](doc/images/lane_placed.png).*

The design is described in [doc/specification.rst](doc/specification.rst)
(the specification, with its floorplan and clocking),
[doc/interface.rst](doc/interface.rst) (ports, registers and protocols) and
[doc/design_review.rst](doc/design_review.rst) (review findings and the tests
that cover them). Runs are recorded in [runs/](runs/README.rst).

## Targets and results

Figures are from the runs named, on the commits given. Nothing has been
routed yet, so no figure here is from sign-off, and the block is not signed
off.

| target | specification | measured | run, commit |
|---|---|---|---|
| 8x8 candidates per lane | 96 cycles at MULTIPLIERS = 4 | 96 cycles (`FIGURE cycles_per_8x8`) | bench `+test=workload`, 44c75a9 |
| candidate bus | 8 beats per 8x8 | 8 beats, 8 cycles | bench `+test=workload`, 44c75a9 |
| lane cells | about 26,000, ceiling 52,000 | 127,053 at synthesis (missed) | lane run 3, 44c75a9 |
| top cells of its own | about 12,000, ceiling 24,000 | 13,071 at synthesis, 14,785 placed | run 2, 3f27ed4 |
| placed setup at SS, 909 ps | WNS no worse than -45 ps | lane -7.2 ps; top -471.1 ps (missed) | lane run 3, 44c75a9; top run 2, 3f27ed4 |
| lane utilization | 53% | 51.7% at global placement (band 53 +- 1.5) | lane run 3, 44c75a9 |
| plain channels | at most 12 um | 10.37 and 10.80 um, no rows | run 2, 3f27ed4 |
| SLVT share | at most 35% of cells | lane 15.4%, top 20.6% at placement | lane run 3, top run 2 |
| scan | every register a scan flop | lane 15,497 scan flops in 4 chains, 455 clock gates with SE on `scan_en`; top 2,439 | lane run 3, top run 2 |
| constraints | the specification's limits | `signoff run --early` PARTIAL at both levels, sdc, constrained, exceptions and taps passing | `make ci` from a clean clone, 44c75a9 |
| mutants | 85% of 30, 70% of 20 in control | lane PASS; top 86.7% and 100%, PASS | `make ci` from a clean clone, 44c75a9 |
| routing, IR drop, DRC, LVS, flat timing | see `doc/specification.rst` | not run | |

## Status

The RTL is complete at full size: the lane's forward and inverse partial
butterfly engines, RDOQ with its one-cycle c1 loop, the cost unit and the
level buffer, and the top's dispatch, rate-table loader, decision, winner
ring and AXI4-Lite registers. It matches the bit-exact reference model in all
twelve testbench runs, and the sustained 8x8 workload reaches the locked goal
of 96 cycles a candidate. Both levels have their constraints by mode, and the
flow takes the lane through placement with its floorplan, power grid, scan
swap and chains, held to the floorplan and scan targets by
`scripts/check_floorplan.py`.

Open items, each with its figure in `runs/` and `signoff/pending`:

- The lane is five times the planned size (127,053 cells at synthesis against
  an estimate of 26,000). The transform engines are 100,000 of it: their
  shared core holds a 4 x 32 input buffer so that the 32x32 column pass writes
  in place, and 32-wide term and butterfly registers. The lane outline is
  therefore 268 um wide, not 90 um, the top 824 um, and the top's
  lane-to-top wires exceed the 250 um behind the lane port budgets.
- Placed setup: the lane with the pipelined engines misses by 7.2 ps on one
  endpoint in RDOQ (`runs/lane-place-3.rst`), within the -45 ps allowed at
  placement. The top misses by 471 ps, from the `res_` inputs through
  dispatch, which takes the header before any register (`runs/place-2.rst`),
  and has not been placed again with the new lane.
- Eleven mutants survive at the two levels (`runs/mutants-1.rst`), and the
  top passes its draw by one. They need better tests.
- Clock trees, routing, GDS, the lane views for the top, power, IR drop,
  flat timing, DRC and LVS have not been run.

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
