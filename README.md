# Jackstay-RDO

Jackstay-RDO is the rate-distortion candidate evaluator of an HEVC encoder
core, built in ASAP7 for 1.1 GHz. After SATD pre-selection the prediction
engine sends the surviving candidates of each transform unit as residuals.
Four identical lanes transform, quantize with RDOQ, reconstruct and measure
them, and the top keeps the levels of the cheapest candidate of each TU and
streams them to the entropy coder. The lane (`rdo_lane`) is hardened once and
placed four times in the L-shaped top (`rdo_top`).

![The finished top: four lanes in an L, the top region and its two winner macros](doc/images/top_routed.png)

*The top of run 24 as finished (flow of commit 63bc7fb), 815.2 x 295.9 um with the notch cut away: lanes 0, 1 and 2 along the bottom, lane 3 and the top region with its cells and fill above, the winner macros along the notch. Drawn by `scripts/layout_picture.py`. The lane of run 12 as finished after its second ECO (RTL of 204daaa, flow of commit e3040dd to detailed routing and cbbbc79 for the ECO), 265.7 x 142.6 um with its eight macros on the short edges, is in [doc/images/lane_routed.png](doc/images/lane_routed.png); the top after its clock tree in run 4 in [doc/images/top_placed.png](doc/images/top_placed.png).*

The design is described in [doc/specification.rst](doc/specification.rst)
(the specification, with its floorplan and clocking),
[doc/interface.rst](doc/interface.rst) (ports, registers and protocols) and
[doc/design_review.rst](doc/design_review.rst) (review findings and the tests
that cover them). Runs are recorded in [runs/](runs/README.rst).

## Targets and results

The RTL changed at commits 214890d and 204daaa: a TU is finished across a
failed refresh burst (the block hung after a one-word burst inside a TU),
STATUS.busy counts a first beat waiting inside the block, RDOQ prices blocks
back to back with no setup cycle, and at MULTIPLIERS = 6 the forward engine
holds eight result words a macro (its logic at 4 is unchanged). The
testbench, coverage and mutant figures below are of that RTL.

Lane run 12 (`runs/lane-route-12.rst`) has laid the lane out on it to
GDS and views twice from one detailed route (flow of e3040dd). Its first
ECO swapped threshold flavors only; lane sign-off 7 (in part) read setup
-20.9 ps at SS and one clock pin at 160.5 ps of slew at TT against 60 ps.
Its second ECO (flow of cbbbc79) repaired on the extracted routing, routed
every net again and swapped flavors; lane sign-off 8 reads `SIGNOFF FAIL`:
setup -40.4 ps at SS on 20 endpoints in the inverse transform, and size
open. Its other 26 checks pass, among them clock pins, hold (+7.6 ps at
FF), slew and load, DRC, LVS, routing, IR drop, power, equivalence,
gate-level runs, mutants, placement, grid, coverage and the testbench. Top run 25 (`runs/top-route-18.rst`, flow of 519673c)
has laid the top out on the views of the first ECO through detailed routing
and one ECO round: 0 router violations, setup -3.2 ps on one lane 2
candidate input and hold +6.2 ps, extracted. Its second ECO round stopped
on a tool error, so it has no GDS and no sign-off. Lane run 13
(`runs/lane-route-13.rst`, flow of 9a1ec70) lays the lane out again from
run 12's clock tree, with the estimates after global routing fitted to run
12's extraction and a 30 ps setup margin there; its route fix ends at
-1.6 ps of setup on the fitted estimate, hold +10.0 ps and clock pin slew
58.3 ps; its detailed routing ended with no violation (22 iterations,
4 h 33 min, 45.3 GB). After its flavor round every register endpoint
meets setup on the extracted routing (+3.5 ps worst), and the output port
`scan_out[3]` misses its scan budget by 38.4 ps and seven endpoints miss
hold by up to 3.5 ps (ECO report); its finishing and sign-off have not
ended at this commit. The lane's and the top's sign-off figures in the
table are therefore of the RTL frozen at 0cec87a (lane run 11, top run 24)
except where a row names lane run 12 or top run 25.

Figures are from the runs named, on the commits given (a run's commit of
"record" is the commit that adds its record). Lane run 11 comes from the
flow of commit 1fbe37c, lane run 12 from e3040dd up to detailed routing,
its first ECO and finish from the same flow and its second ECO, finish and
views from cbbbc79, lane run 13 from 9a1ec70. Top run 24 comes from the flow of commit 63bc7fb, on
the views of lane run 11, with the lanes' GDS merged in; top run 22 (flow
of 2ce9b07) is kept where later runs were not measured; top run 25 comes
from the flow of 519673c. The figures of this README come from runs on
commits up to cbbbc79: the testbench, rate and top coverage and mutant
figures from 204daaa, the lane's coverage and mutant figures from the CI
dry run of ba0cb5b (same RTL, with the lane's own testbench), and the other
layout and sign-off figures from the commits named. A CI dry run from a clean clone with an empty HOME passed on 4e81c2f
(exit 0 in 3,279 s); the commits after it change the lane's flow from
global routing on, which CI does not run, and documents and run records.
Lane run 11 was routed to GDS and run through the whole sign-off: sign-off
6 read `SIGNOFF OPEN` with 28 checks passed and size alone open
(`runs/lane-route-11.rst`). Top run 24 was routed to GDS with that lane's
final views and run through the whole sign-off: sign-off 5 read `SIGNOFF
OPEN` with slew over the lanes, the port skew of the residual capture
registers and the lane's size (through the level check) open
(`runs/top-route-17.rst`). The block is not signed off.

| target | specification | measured | run, commit |
|---|---|---|---|
| 8x8 candidates per lane | 96 cycles at MULTIPLIERS = 4 | 96 cycles (`FIGURE cycles_per_8x8`) in TUs of four candidates; TUs of fewer candidates take more (open) | bench `+test=workload`, 204daaa |
| 8x8 candidates per lane at MULTIPLIERS = 6 | 64 cycles | 64.01 cycles in TUs of sixteen, 64.06 in TUs of four | `make bench-multipliers`, 204daaa, `runs/bench-rates.rst` |
| candidate bus | 8 beats per 8x8 | 8 beats, 8 cycles | bench `+test=workload`, 6ea8b08 |
| lane cells | about 26,000, ceiling 52,000 | 130,306 at synthesis (127,053 before the array mapping), 125,262 placed, 142,861 routed before the array mapping (missed); lane run 12: 130,625 at synthesis, 136,495 final after the first ECO and 136,622 after the second (no macros, taps or fill), 119,340 without buffers and ties in sign-offs 7 and 8 (missed) | lane synthesis 7; lane runs 9 and 5 |; lane run 12, `runs/lane-route-12.rst`
| top cells of its own | about 12,000, ceiling 24,000 | 14,312 at synthesis, 18,767 final (run 24; 18,639 in run 23); size passes in sign-off; run 25 (RTL of 204daaa): 14,192 at synthesis, 15,511 placed | lane synthesis 7; top run 24, `runs/top-route-17.rst` |; top run 25
| placed setup at SS, 909 ps | WNS no worse than -45 ps | lane -7.2 ps; top -67.1 ps on three lane 2 scan ports (missed) | lane run 3, 44c75a9; top run 3, 0cec87a |
| setup and hold, routed lane (sign-off) | met at SS and FF, 5% OCV | met: 36 of 36 items at SS, TT and FF in both modes, setup +5.3 ps at SS, hold +1.2 ps at FF (lane run 11). Lane run 12, first ECO: setup -20.9 ps at SS in func mode, 12 of 32,218 endpoints (TNS -167.8 ps), hold +0.1 ps at FF (sign-off 7). Second ECO: setup -40.4 ps at SS in func mode, 20 of 32,218 endpoints (TNS -438.3 ps), all in the inverse transform, behind a 12-load net whose routed wire gives 139 ps and a launch clock 37.0 ps after the capture clock; +124.5 ps at TT and +177.1 ps at FF; hold +25.7, +16.2 and +7.6 ps at SS, TT and FF; shift mode met (missed) | `runs/lane-route-11.rst`, sign-off 5, 1fbe37c |; sign-off 7 (in part) and sign-off 8, lane run 12, e3040dd and cbbbc79
| slew and load, routed lane (sign-off) | 320 ps at SS | no pin over, worst 310.9 ps at SS; capacitance worst 17.8 of 23.04 fF (lane run 11); run 10e had 172 pins over; lane run 12: no pin over, worst 311.2 ps, capacitance worst 16.4 fF (first ECO), worst 300.1 ps and 19.8 fF (second ECO) | `runs/lane-route-11.rst`, sign-off 5, 1fbe37c |; sign-offs 7 and 8, lane run 12
| lane after global route (flow) | met | setup +5.0 ps, TNS 0, hold +9.7 ps with the 10 ps margin, no slew violator, worst clock pin 50.3 ps at TT, after the route fix; incremental routes with congestion reported (GRT-0115) | lane run 11, 2e63380 |
| top after global route (flow) | met | setup -7.1 ps after repair (TNS -18.4 ps), hold -5.0 ps, no overflow (run 24; missed there, met after the ECO); run 23 read -0.3 and -4.4 ps; run 25: -11.3 and -2.5 ps after repair, no overflow | top run 24, `runs/top-route-17.rst`; top run 23, `runs/top-route-16.rst` |; top run 25, `runs/top-route-18.rst`
| top routed, extracted (ECO stage report) | met | setup +14.0 ps, hold +6.9 ps after one round, 0 router violations (run 24); run 23 read -68.2 and -2.6 ps; run 25: -16.9 and -6.5 ps before the ECO, -3.2 ps (one lane 2 candidate input) and +6.2 ps after its first round; its second round stopped on EST-0104 (missed, no GDS) | top run 24, `runs/top-route-17.rst` |; top run 25, `runs/top-route-18.rst`
| top sign-off | `SIGNOFF PASS` | OPEN (sign-off 5): 131 pins over the 320 ps slew limit at SS, worst 753.0 ps, on 130 nets of which 129 cross a lane (138 pins in sign-off 3); port registers 81.5 ps from the mean at SS (limit 45.45 ps), from the later clock of the residual capture registers; the lane's size, through the level check. DRC, LVS, IR drop, setup and hold at SS, TT and FF in both modes (+14.0 and +6.9 ps), clock pin slew, routing, equivalence, gate-level runs, mutants and power pass | top run 24, sign-offs 4 and 5, `runs/top-route-17.rst` |
| lane detailed route | no violation | 0 violations after 12 iterations, 3 h 13 min at 10 threads, 44.4 GB (run 11); 5 h 17 min at 8 threads on an earlier machine (run 10e); 0 violations after 17 iterations, 3 h 42 min at 10 threads, 44.6 GB (run 12); every net again in run 12's second ECO: 0 violations after 17 iterations, 3 h 35 min, 43.5 GB | `runs/lane-route-11.rst`, 2e63380; `runs/lane-route-10.rst`, c9d838a |; `runs/lane-route-12.rst`, e3040dd and cbbbc79
| routed lane, extracted (ECO stage report) | met, slew 320 ps | setup +5.3 ps (-17.2 ps before the flavor round), hold +1.2 ps, no pin over the slew limit, 2 clock pins at 62.6 ps with SS and FF loaded (run 11); run 10e read 187 slew pins over; run 12: setup -59.9 ps before and -20.9 ps after the flavor round, hold +0.1 ps, no pin over the slew limit, 10 clock pins over 60 ps with SS and FF loaded (worst 167.3 ps); second ECO: -76.7 ps after the round with routing, -36.6 ps after its flavor round, hold +7.6 ps, no clock pin over 60 ps (worst 58.0 ps) (missed) | `runs/lane-route-11.rst`, 1fbe37c |; `runs/lane-route-12.rst`, e3040dd and cbbbc79
| lane DRC and LVS | no class of error beyond a stock block's | DRC PASS 3 of 3 (258 rules), LVS PASS 7 of 7, 0 of 137,134 nets open (lane run 11); lane run 12 after its second ECO: DRC PASS 3 of 3, LVS PASS 7 of 7, routing PASS 5 of 5 | `runs/lane-route-11.rst`, sign-off 5, 1fbe37c; sign-off 8, lane run 12, cbbbc79 |
| lane clock tree | port registers within 5% of the period or 30 ps of the mean, slew 60 ps at TT | sign-off (limit 45.45 ps): port registers at most +31.7 ps at SS, slew 51.24 ps at TT; the project's script, which holds port registers to the stricter 30 ps, reads -18.6 to +31.7 ps at SS (one register over), -14.7 to +26.6 ps at TT, mean insertion 427.5 ps at SS; lane run 12, sign-off 7 (first ECO): one of 15,554 clock pins at 160.5 ps of slew at TT (`u_inv/u_core/g_inverse_results.placing_value[317]`, the single far sink of a leaf); sign-off 8 (second ECO, that sink buffered): clocks pass, 10 of 10 items | sign-off 5 and `scripts/clock_tree.tcl`, lane run 11, 1fbe37c |; sign-offs 7 and 8, lane run 12
| top clock tree | lane clk pins early by the lane's insertion delay; port registers as for the lane; slew 60 ps at TT | lane clk pins early by 313.5 to 326.1 ps at TT against the lane's mean insertion of 321.9 ps; port registers up to +60.1 ps at TT, +81.5 ps at SS and +47.3 ps at FF (residual capture registers, later clock); 115.8 ps of slew at lane 2's clk pin at TT (missed) | `scripts/clock_tree.tcl` (`make clock-tree-top`), top run 24 |
| cost path | within 5 cycles | 3 register stages and a 2-cycle grant wait: 5 | `scripts/cost_path.py`, 0cec87a |
| lane utilization | 53% | 53.0% of 36,877 um2 at global placement (band 53 +- 1.5) | lane run 10, 29e2212 |
| plain channels | at most 12 um | 10.37 and 10.80 um, no rows | top runs 2 to 8 |
| SLVT share | at most 35% of cells | lane 16.1% routed (run 11); top 13.7% final (run 24); lane 16.2% final (run 12, both ECOs); top 14.7% placed (run 25) | lane run 11, top run 24 |; lane run 12, top run 25
| scan | every register a scan flop, every chain shifts | all 18 top chains shift through the final netlists, the 16 that pass through the lanes included (143 to 3,886 flops a chain, 3,950 cycles each, no mismatch) | `make check-scan-top` (`scripts/scan_shift.py`), lane run 11 and top run 24 |
| four-state reset | no control output unknown after reset | none (Icarus, 1,484 cycles) | `scripts/xcheck.py` |
| coverage | 90% of lines and branches | top 99.90% of lines and 99.28% of branches, lane 99.85% and 98.97% | `signoff run --only lock,design,bench,coverage,mutants`, 204daaa |
| mutants | 26 of 30, 14 of 20 in control | top 29 of 30 and 20 of 20 in control; lane 29 of 30 and 18 of 20 with the lane's own testbench as an extra bench (28 of 30, 93.3%, by the top's testbench alone), three survivors: two proved to change no level or rate (`make formal-mutants`), one open (`runs/mutants-2.rst`) | `signoff run --only lock,design,bench,coverage,mutants` in the CI dry run of ba0cb5b (RTL of 204daaa) |
| chroma ECO | a late ECO, laid out and signed off | not done | |
| lane power and IR drop (sign-off) | IR drop at most 1% | 94.83 mW at TT on the workload; drop 0.56% on VDD and 0.58% on VSS (lane run 11); lane run 12 after its second ECO: 95.04 mW, IR drop passes | `runs/lane-route-11.rst`, sign-off 5, 1fbe37c; sign-off 8, lane run 12, cbbbc79 |
| top power and IR drop (sign-off) | IR drop at most 2% | 400.1 mW at TT on the workload; drop 1.41% on VDD and 1.45% on VSS at the bump points of `signoff/rdo_top.bumps.toml` (6.48% and 6.66% in run 22) | top run 24, sign-off 4, `runs/top-route-17.rst` |
| flat timing | met in both modes at SS and FF | setup -142.0 ps at SS (func) on lane 2's candidate inputs from dispatch, TNS -2,314.7 ps; hold -20.5 ps at SS in the top's own residual paths (both modes); FF passes in both modes, func +176.0 and +1.2 ps (missed) | `make flat-timing`, lane run 11 and top run 24, `runs/top-route-17.rst` |

## Status

The RTL is complete at full size and frozen: an RTL change needs a reason
from a report, a review or a failing test. Its last changes, at commits
214890d and 204daaa, mend three failing tests (a refresh burst that hung the
block, a STATUS.busy that read 0, 65 cycles an 8x8 at MULTIPLIERS = 6).
It matches the bit-exact reference model in all twelve testbench runs, and
the sustained 8x8 workload reaches the locked goal of 96 cycles a candidate.
The RTL of 204daaa is laid out in lane run 12 (to GDS and views, two
ECOs; sign-off 7 in part, sign-off 8 whole) and top run 25 (on the views of the lane's
first ECO, through one ECO round, no GDS); the next paragraph is of the RTL
of commit 0cec87a.

On the RTL of 0cec87a, the lane (run 11, flow of commit 1fbe37c) has been routed with no router
violation, written to GDS and run through the whole sign-off, which reads
`SIGNOFF OPEN` with size alone open (sign-off 6, `runs/lane-route-11.rst`).
Its testbench, gate-level runs, coverage, mutants, equivalence, crossings,
placement, grid, routing, DRC, LVS, parasitics, setup and hold at every
corner and mode, slew and load, clocks, power, IR drop, macros and
constraint checks pass. The slew and clock-slew misses of run 10e sat
behind resistive wires, and the flow now prevents them before detailed
routing: design repair has a fanout limit of 32, and a step on the global
routes (`flow/lib/route_fix.tcl`) splits clock leaves over 60 ps and
repairs slew and timing again. The top (run 24) has been routed with no
router violation on the views of that lane, written to GDS with the lanes
merged in, and signed off; its DRC, LVS, IR drop, setup and hold, routing,
equivalence, gate-level runs, mutants and power pass. Its grid is strongest
across the middle of each lane, where sign-off's IR analysis feeds a lane's
current into its supply straps (`runs/top-route-16.rst`). An ECO stage
(`flow/lib/eco.tcl`) runs on the routed database of each level before
finishing, with a second round at the top if the first leaves a miss. The
lane's ECO is a round of threshold-flavor swaps on the extracted routing;
a round that repairs on the extracted routing and routes every net again
(`ECO_REPAIR_ROUTED = 1`, 3 h 35 min and 43.5 GB in run 12) stays in the
flow but is off, since on run 12 it read worse than the swaps alone. After
global routing, the lane's estimates use layer RC fitted to the
extraction of run 12 (`flow/rdo_lane/route_rc.tcl`, written by
`make lane-route-rc` with `scripts/fit_layer_rc.py`), and its repairs there
keep a setup margin of 30 ps (`runs/lane-route-13.rst`).

Open items, each with its figure and cause in `runs/`. Those that a check
reports are rows of `signoff/pending` or `tb/pending`:

- The lane is five times the planned size (130,306 cells at synthesis and
  118,965 without buffers and ties in sign-off, against an estimate of
  26,000 and a limit of 78,000). The two transform engines' own logic holds
  57,055 of them, mostly their two-slot term buffers and the multiplexers
  that fill and read them, and their butterflies, MACs and schedules
  another 38,464 (lane run 11). The lane outline is about 265 um wide, not 90 um.
- The lane's detailed routing takes 5 h 17 min and 43.2 GB at 8 threads
  (run 10e, 13 iterations), and the router in an ECO round of the lane
  about as much memory, so neither can share the machine with another
  large run. Lane run 11's detailed routing took 3 h 13 min and 44.4 GB
  at 10 threads on a faster machine.
- The top's nets that cross a lane carry no buffer over it, so their
  wires set their slew: 131 pins on 130 nets over the 320 ps limit at SS
  (worst 753.0 ps) in run 24. 93 nets are driven by lane 2's outputs,
  whose buffers are sized for the limits' 10 fF port load, 36 are residual
  inputs over lane 3, and one is a net in T behind a BUFx2 (328.1 ps). The
  wide crossing rule that would lower the wires' resistance stopped global
  routing in top run 11 and is not in the flow.
- The residual capture registers take a later clock
  (`flow/rdo_top/clock_inputs.tcl`), which gives the residual inputs their
  setup across lane 3 and puts the port registers 81.5 ps from the mean at
  SS against 45.45 ps. The residual ports must enter on the west edge,
  which lane 3 fills above the lane 0 / lane 3 channel, so each crosses
  about 267 um of lane.
- The project's clock-tree script reads 115.8 ps of slew at lane 2's clk
  pin at TT against 60 ps (108.9 ps in run 22).
- Flat timing misses setup by 142.0 ps at SS on lane 2's candidate inputs
  (98.1 ps in run 22), where sign-off of the top through the lane's
  Liberty view passes. The view's setup and hold at the lane's inputs are
  scalars, so the slow transition at the end of a crossing does not slow
  the lane's first buffer there (a hold buffer, 575.6 ps on the worst path)
  as it does in flat timing. Each candidate bit is one top net to three
  lanes, and larger drivers in T gained only 21 ps in a probe
  (`runs/top-route-17.rst`). Hold misses by 20.5 ps at SS in the top's own
  residual paths, where flat timing's mean clock arrival, taken over the
  lanes' registers as well, lies earlier than sign-off's.
- Lane run 12, the lane on the RTL of 214890d and 204daaa, misses setup
  at SS in func mode: by 20.9 ps after its first ECO (flavor swaps,
  sign-off 7) and by 40.4 ps after its second (repair on the extracted
  routing, every net routed again, flavor swaps; sign-off 8), on 20
  endpoints in the inverse transform. The second ECO's repair read +11.7 ps
  on placement estimates for the nets it changed, and the new routing read
  -76.7 ps extracted. On the worst path a net of 12 loads spread over
  91 x 35 um, driven from one end by a buffer that the repair added, has
  33.5 fF of routed wire where the placement estimate gave 24.4 fF, and
  its far loads see 139 ps; the launch registers' clock (six delay buffers
  ahead of their clock gate) arrives 37.0 ps after the capture registers'
  (`runs/lane-route-12.rst`). The first ECO's clock pin at 160.5 ps is
  buffered in the second, where clocks pass. Lane run 13 repairs on
  estimates fitted to run 12's extraction, to a 30 ps setup margin, before
  detailed routing. After its flavor ECO the registers meet setup
  extracted (+3.5 ps), `scan_out[3]` misses its scan budget by 38.4 ps and
  seven endpoints miss hold by up to 3.5 ps; its sign-off has not run at
  this commit (`runs/lane-route-13.rst`).
- Lane sign-off 7, on the first ECO of run 12, did not end its drc,
  mutants, goals, levels and record checks; sign-off 8, on the second ECO,
  ran every check (`runs/lane-route-12.rst`).
- Top run 25 (the top on the views of lane run 12's first ECO) has no GDS:
  its second ECO round stopped on EST-0104 (6b35a94 mends the cause, not
  yet run). After its first round it misses setup by 3.2 ps on one lane 2
  candidate input. The top's sign-off on the new RTL has not run.
- TUs of fewer than four 8x8 candidates take more than 96 cycles a
  candidate a lane at MULTIPLIERS = 4, since eight open TUs do not cover a
  TU's time in the block: 210.6, 139.4 and 102.5 cycles for TUs of one,
  two and three candidates (`runs/bench-rates.rst`).
- The chroma ECO (context-set base 0 for chroma, as in the standard) is not
  done. Its expected levels are in `tests/cases/eco/`.
- One mutant at the top survives (`runs/coverage-1.rst`): a bit of the
  compare that prepares an event counter's carry into its upper half, which
  needs 65,528 events on one counter.
- Four mutants of the lane survived the sign-off draw on 204daaa, and three survive it with the lane's own testbench (`runs/mutants-2.rst`).
  Two of them are proved to change no level or rate by
  `make formal-mutants`: `valid` of `rdo_quant_decide` stuck at 1, and the
  gt1 prefetch's `stage_valid[1]` stuck at 1. The other two change the lane
  only in states that the top never produces, so the top-level testbench
  cannot catch them. The level buffer's room count (`count_next`) with its
  first-write term inverted matters only when a lane holds 15 or 16
  candidates, and the top's decision lets a lane hold about nine. The lane's
  own testbench (`tb/rdo_lane_tb.sv`, an `[[extra_bench]]` of
  `signoff/rdo_lane.toml`) holds 16 and fails on this mutant in both its
  runs, and the sign-off draw of the CI dry run of ba0cb5b counts it as
  caught. `stage_p[7] >= 11`
  read as `>= 10` gives position 10 of group (0, 0) the register copy of its
  own pattern-3 `sig` entry, which differs from the macro only if the table
  is written during a block. The specification now rules that out at the
  lane's ports (writes on `rtw_` only while `stat_rdoq_idle` is high, as the
  rate-table loader ensures), so no testbench within the contract can catch
  it and it stays open.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rdo_pkg.sv` holds `MULTIPLIERS` |
| `models/` | behavioural models of the three SRAM macros |
| `model/` | bit-exact Python reference model and its tests; `gen_cases.py` writes `tests/cases/` |
| `tb/` | self-checking top-level testbench; `rdo_lane_tb.sv` the lane's own testbench; `tb/checks/` the benches of the scan and four-state checks; `tb/pending` the testbench runs that miss |
| `constraints/` | SDC for each level and mode |
| `flow/` | ORFS configuration and Tcl scripts per level, and the shared Tcl library |
| `scripts/` | the project's own checks: floorplan, constraints, Vt share, scan shift, four-state reset, cost path, clock tree, flat timing, bump points |
| `signoff/` | sign-off configuration with the specification's limits, and the pending list |
| `designs/` | design descriptions read by `signoff` |
| `tests/` | `cases/` the model's cases for the testbench; `formal/` the proofs of two lane mutants |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the tools installed on the ASAP7 machine image: Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator,
Icarus Verilog, SymbiYosys with Yices (`make formal-mutants`), Python 3
with pytest, and the `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` from `signoff run` counts as signed
off.

## Test command

CI runs `bash .ci/run`, which installs pytest and runs:

```
make ci
```

This runs the reference model's tests and the proofs of two lane mutants
(`make formal-mutants`), then side by side: the testbench at
MULTIPLIERS = 6 (`make bench-multipliers`; a run that misses would be a row
of `tb/pending`; its Verilator build took 8 min 18 s at `--jobs 8` on an idle
machine, almost all of it one compile of the testbench's C++, so the build
may take up to an hour and each run ten minutes),
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane's flow through
global placement with `scripts/check_floorplan.py` and the constraint check,
the top's synthesis, the four-state and cost-path checks, and `signoff run
--early` at both levels. The later stages run with `make finish-lane`,
`make views-lane` and `make finish-top`, and the project's own checks of the
finished layout with `make check-own clock-tree-lane clock-tree-top
flat-timing`. The proofs of two lane mutants (`make formal-mutants`) take
under two minutes.
