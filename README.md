# Jackstay-RDO

Jackstay-RDO is the rate-distortion candidate evaluator of an HEVC encoder
core, built in ASAP7 for 1.1 GHz. After SATD pre-selection the prediction
engine sends the surviving candidates of each transform unit as residuals.
Four identical lanes transform, quantize with RDOQ, reconstruct and measure
them, and the top keeps the levels of the cheapest candidate of each TU and
streams them to the entropy coder. The lane (`rdo_lane`) is hardened once and
placed four times in the L-shaped top (`rdo_top`).

![The top after its clock tree: four lanes in an L, the top region and its two winner macros](doc/images/top_placed.png)

*The top after its clock tree in run 4 (attempt e, flow of commit 6be396c), 824.3 x 295.9 um with the notch cut away: lanes 0, 1 and 2 along the bottom, lane 3 and the top region above, the winner macros along the notch. Drawn by `scripts/layout_picture.py`. The lane of run 9 after global routing (commit 13dbe42), 264.8 x 142.6 um, is in [doc/images/lane_placed.png](doc/images/lane_placed.png).*

The design is described in [doc/specification.rst](doc/specification.rst)
(the specification, with its floorplan and clocking),
[doc/interface.rst](doc/interface.rst) (ports, registers and protocols) and
[doc/design_review.rst](doc/design_review.rst) (review findings and the tests
that cover them). Runs are recorded in [runs/](runs/README.rst).

## Targets and results

Figures are from the runs named, on the commits given (e9c561f for CI; a
run's commit of "record" is the commit that adds its record). The lane
has been routed to GDS and run twice through the whole sign-off
(`runs/lane-signoff-1.rst`), and once through an ECO round
(`runs/lane-eco-6.rst`), all before synthesis mapped arrays to flops
(`runs/lane-synth-7.rst`). From that synthesis the lane has been laid out
again with no overflow and timing met at global routing, detail-routed
with no violation and written to GDS (`runs/lane-route-10.rst`, run 10e);
its sign-off on that database has not been recorded yet. The top has been
detailed-routed with the final lane views of the earlier netlist
(`runs/top-route-9.rst`), and taken to global routing and detailed routing
again with views after the new lane's tree (`runs/top-route-13.rst`), but
not finished or signed off. The block is not signed off.

| target | specification | measured | run, commit |
|---|---|---|---|
| 8x8 candidates per lane | 96 cycles at MULTIPLIERS = 4 | 96 cycles (`FIGURE cycles_per_8x8`) | bench `+test=workload`, 6ea8b08 |
| candidate bus | 8 beats per 8x8 | 8 beats, 8 cycles | bench `+test=workload`, 6ea8b08 |
| lane cells | about 26,000, ceiling 52,000 | 130,306 at synthesis (127,053 before the array mapping), 125,262 placed, 142,861 routed before the array mapping (missed) | lane synthesis 7; lane runs 9 and 5 |
| top cells of its own | about 12,000, ceiling 24,000 | 14,312 at synthesis, 15,229 placed | lane synthesis 7; top run 11 |
| placed setup at SS, 909 ps | WNS no worse than -45 ps | lane -7.2 ps; top -67.1 ps on three lane 2 scan ports (missed) | lane run 3, 44c75a9; top run 3, 0cec87a |
| setup and hold, routed lane (sign-off) | met at SS and FF, 5% OCV | setup -60.8 ps at SS (117 endpoints), hold met (missed); after one ECO flavor round internal +5.1 ps, `scan_out[3]` -258.7 ps against the ECO's 580 ps budget (ECO report, not sign-off) | `runs/lane-signoff-1.rst`, f5a3b4a; `runs/lane-eco-6.rst` |
| slew, routed lane (sign-off) | 320 ps at SS | 314 pins over, worst 405.5 ps (missed); 436 ps after the ECO round | `runs/lane-signoff-1.rst`, f5a3b4a; `runs/lane-eco-6.rst` |
| lane after global route (flow) | met | setup +5.1 ps, TNS 0, hold +9.8 ps with the 10 ps margin, no overflow (placement at density 0.56, chains by leaf net) | lane run 10e, c9d838a |
| top after global route (flow) | met | setup -29.2 ps after repair (TNS -0.136 ns), hold +0.9 ps, from -35.3 ps before it (missed) | top run 18, 1697b44 |
| top routed, extracted (ECO stage report) | met | setup -95.5 ps, hold +1.2 ps, 2 router violations | top run 9, 41a3941 |
| lane detailed route | no violation | 0 violations after 13 iterations, 5 h 17 min, 43.2 GB (run 10e); 0 after 22 iterations, 4 h 06 min (run 5) | `runs/lane-route-10.rst`, c9d838a; lane run 5, f5a3b4a |
| routed lane, extracted (ECO stage report) | met, slew 320 ps | setup +5.2 ps (-22.0 ps before the flavor round), hold +3.2 ps, 187 pins over the slew limit, worst 470.5 ps (missed) | lane run 10e, c9d838a |
| lane DRC and LVS | no class of error beyond a stock block's | no rule beyond the stock set (81 of 405 windows), GDS and database agree | `runs/lane-signoff-1.rst`, second run, 41a3941 |
| lane clock tree | port registers within 30 ps of the mean, slew 60 ps at TT | -15.8 to +29.7 ps at SS, insertion 301 ps, slew 30.0 ps at TT (global route) | lane run 4, `scripts/clock_tree.tcl` |
| cost path | within 5 cycles | 3 register stages and a 2-cycle grant wait: 5 | `scripts/cost_path.py`, 0cec87a |
| lane utilization | 53% | 53.0% of 36,877 um2 at global placement (band 53 +- 1.5) | lane run 10, 29e2212 |
| plain channels | at most 12 um | 10.37 and 10.80 um, no rows | top runs 2 to 8 |
| SLVT share | at most 35% of cells | lane 15.7% placed (run 10), 13.9% routed (run 5); top 16.2% placed (run 15) | lane runs 10 and 5, top run 15 |
| scan | every register a scan flop, every chain shifts | lane 15,497 scan flops in 4 chains; all 4 lane and 18 top chains shift (placed databases) | `scripts/scan_shift.py`, lane run 3, top run 2 |
| four-state reset | no control output unknown after reset | none (Icarus, 1,484 cycles) | `scripts/xcheck.py` |
| coverage | 90% of lines and branches | top 99.90% and 99.27%, lane 99.86% and 98.96%; lane PASS again in its sign-off run | `signoff --only coverage`, 6ea8b08; `runs/lane-signoff-1.rst` |
| mutants | 26 of 30, 14 of 20 in control | lane PASS; top 29 of 30 and 20 of 20 | `make ci` from a clean clone, 66c60e2 |
| IR drop, flat timing, top DRC and LVS | see `doc/specification.rst` | not measured: the lane's power and IR-drop checks stopped on the SPEF's names | `runs/lane-signoff-1.rst` |

## Status

The RTL is complete at full size and frozen at commit 0cec87a, its last
change: from here an RTL change needs a reason from a report, a review or a
failing test. It
matches the bit-exact reference model in all twelve testbench runs, and the
sustained 8x8 workload reaches the locked goal of 96 cycles a candidate.

The lane has been routed with no router violation, written to GDS and run
through the whole sign-off. Its testbench, gate-level runs, coverage,
mutants, equivalence of the final and synthesized netlists, crossings,
placement, grid, routing, DRC, LVS, macros and constraint checks pass. The top's flow reaches global routing with no
overflow, and an ECO stage (`flow/lib/eco.tcl`) now runs on the routed
database of each level before finishing.

Open items, each with its figure and cause in `runs/` and a row in
`signoff/pending`:

- The lane is five times the planned size (130,306 cells at synthesis
  against an estimate of 26,000), mostly the transform engines' input buffer
  and 32-wide registers. The lane outline is about 265 um wide, not 90 um.
- The routed lane missed setup by 60.8 ps and the slew limit on 314 pins in
  its sign-off. One ECO round of threshold swaps met every internal endpoint
  (+5.1 ps) but left slews of up to 436 ps, which need buffers and so
  routing; an ECO round with detailed routing needs over 40 GB on the lane
  (`runs/lane-eco-6.rst`).
- Lane 3's scan output `scan_out[3]` reads -258.7 ps against the ECO's
  580 ps output delay (`flow/rdo_lane/eco.sdc`); against the sign-off's
  300 ps budget this is estimated at about +21 ps, not yet run.
- The scan stitch gave nets and buffers bracketed names
  (`scan_out[0]_chain`), which the extracted SPEF escapes, so power and IR
  drop could not be analysed. The ECO stage now renames them before
  extraction; the sign-off has not run again on such a database.
- The rtl check could not pair 5,808 registers with the RTL, because
  synthesis read small unpacked arrays as memories and renamed them.
  Synthesis now maps arrays to flops on entry (`runs/lane-synth-7.rst`); a
  trial netlist passed the check alone, and the lane has been laid out again
  from it to global routing, but not yet routed or signed off.
- The lane's detailed routing took 4 h 06 min and 43.9 GB in lane run 5,
  mostly on M2. With the new netlist, run 9's first iteration took 1 h 10
  min and left 62,138 violations, two thirds on M2. Lane run 10 spreads
  the placement (target density 0.56), holds back M2 to 0.35 in global
  routing (M2 66.8%, M5 6.9%, no overflow) and restitches the chains by
  leaf net, which cut the tree step's hold buffers from 13,646 to 3,589
  (`runs/lane-route-10.rst`). A trial found 12,120 violations in the first
  half of its first iteration; run 10d has not been detail-routed, since
  the router needs about 35 GB and several hours with nothing beside it.
  Run 10e, with one more setup pass after the hold repair, meets setup and
  hold at global routing.
- The top misses setup on its long crossings, by less than before. The
  residual registers take a later clock (`flow/rdo_top/clock_inputs.tcl`),
  which cuts what the 5% derates take between the mean arrival and these
  registers from about 115 ps to 44 ps; the lane's chains start and end
  beside its port window with their port buffers at the ports; and the
  top's global routing is resistance-aware, which keeps the crossings on
  M6 and M7. With the global router's parasitics, 11 endpoints failed
  before repair in top run 15 (worst -268.7 ps, two residual wires run on
  M2 and M3) and three in run 16 (worst -28.5 ps at two residual header
  bits). The flow's repair made that worse (-72.9 ps) by removing buffers on
  crossings; without buffer removal it ends at -29.2 ps, TNS -0.136 ns
  (top run 18, `runs/top-route-13.rst`). Extracted figures for the new lane views, the
  top's ECO, GDS and sign-off, and flat timing on final netlists have not
  been run.
- One mutant at the top survives (`runs/coverage-1.rst`): a bit of an event
  counter's saturation compare, which needs 65,528 events on one counter.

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
