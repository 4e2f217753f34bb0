Lane run 12: the RTL of 204daaa, to detailed routing
====================================================

Run 12 lays out the lane on the RTL of commits 214890d and 204daaa (RDOQ
with no setup slot and the pattern-3 entries of group (0, 0) in
registers), with the flow of lane run 11 unchanged up to global routing
(``make RUN=base NUM_CORES=10``). Synthesis, placement and the clock tree
ran on commit 204daaa, global routing on e3040dd and the route fix and
detailed routing on the same flow.

Synthesis to the clock tree
---------------------------

=====================================  ===============  ===============
figure                                 run 11           run 12
=====================================  ===============  ===============
cells at synthesis                     130,306          130,625
outline (um)                           264.816 wide     265.680 wide
cells at placement                     127,123          127,827
SLVT at placement                      not recorded     15.4%
hold buffers after the tree            3,495            4,074
setup / hold after the tree (ps)       +4.7 / +10.0     +5.1 / +10.0
=====================================  ===============  ===============

The tree step took 1 h 13 min, of which its setup and hold repair took
4,244 s.

Global routing
--------------

With the layer adjustments of run 11 (M2 0.35, M3 and M4 0.25, M5 0.10),
global routing did not converge. The counts of gcells over capacity in the
congestion reports, at every fifth extra iteration, followed the same course
in a second round after the router dropped a clock net's non-default rule:

.. code-block:: text

   round 1, iterations 5 to 25:   1039, 240, 165, 129, 106
   round 2, iterations 5 to 15:    651, 243, 186   (stopped)

   violation type: Horizontal congestion
   comment: capacity:12 usage:13 overflow:1
   bbox = (191.5200, 87.7800) - (192.0900, 88.3500) on Layer -

Every miss was one horizontal track over the transform engines, between
x = 185 and 197 um. M4 had used 53.6% of its resources in run 11 and routed
clean, while M2 carried most of the detailed router's violations in run 9,
so M4's adjustment went from 0.25 to 0.15 and M2 kept its own
(``flow/rdo_lane/global_route.tcl``, e3040dd). The second attempt had 509,
35, 32 and 12 gcells over at iterations 5 to 20 and none after 27, in
17 min of routing:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              730159        508172           69.60%             0 /  0 /  0
   M3             1213964        564354           46.49%             0 /  0 /  0
   M4             1040005        549638           52.85%             0 /  0 /  0
   M5             1008607         79737            7.91%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1249678 um

The repair on the global routes (``flow/lib/route_repair.tcl``) found 861
slew, 54 fanout and 3 capacitance violations and put in 1,347 buffers. Setup
then read -198.1 ps at a clock gate's enable in the inverse engine, with
2,859 endpoints failing, against -30.8 ps left after repair in run 11. The
bounded setup repair brought it to -9.2 ps (89 endpoints), hold repair and
legalization took it back to -31.0 ps, and the last setup pass met it:

.. code-block:: text

   worst slack max 3.9
   worst slack min 6.3
   tns max 0.0

The stage took 57 min 31 s at a peak of 4.8 GB.

Route fix
---------

``flow/lib/route_fix.tcl`` split 14, 7 and 6 clock leaves in its three
passes, where run 11 needed 10, 4 and 0, and two leaves were left because
only one sink lay on their far side:

.. code-block:: text

   [WARNING FLW-0967] clock net clknet_leaf_91_clk has one sink on its far side, left as it is
   [WARNING FLW-0967] clock net clknet_leaf_9_u_inv/u_core/_28719_ has one sink on its far side, left as it is
   worst slack max 5.0
   worst slack min 10.0
   tns max 0.0
   [INFO FLW-0974] worst clock pin slew 161.2 ps

No signal pin was over its slew or load limit at SS and FF. The worst clock
pin slew, with SS and FF loaded, is 161.2 ps against 59.1 ps in run 11. The
sign-off's limit is 60 ps at TT, which was not measured on this database, so
the clock slew of the two leaves above is an open item for the ECO stage.

Detailed routing
----------------

Detailed routing (``make RUN=base NUM_CORES=10 route-lane``) ended with no
violation after 17 iterations, in 3 h 41 min 59 s at a peak of 44.6 GB:

.. code-block:: text

   iteration    0       1       2       3      4    5    6    7    8 to 16
   violations   66,669  17,080  14,755  2,041  717  353  210  154  65, 50, 33, 27, 17, 15, 11, 11, 0
   Total wire length = 992408 um.
   Total number of vias = 1689593.

Run 11 took 3 h 13 min over 12 iterations for 966,019 um.

ECO stage
---------

The ECO stage (``make RUN=base NUM_CORES=10 eco-lane``, one round of
threshold-flavor swaps, no new routing) read the routed lane with extracted
parasitics (``build/flow-lane/base/logs/5_4_eco.log``):

.. code-block:: text

   eco: routed database, before the ECO
   worst slack max -59.9
   worst slack min 0.1
   tns max -4360.5
   [INFO FLW-0970] eco: 10 clock pins over 60 ps, worst 167.3 ps at u_inv/u_core/g_inverse_results.placing_value[317]$_DFFE_PP_/CLK
   eco: after ECO round 1
   worst slack max -20.9
   worst slack min 0.1
   tns max -167.8
   [INFO FLW-0957] eco: 263 flavor swaps applied to the routed database

=====================================  ===============  ===============
figure, extracted (ECO report)         run 11           run 12
=====================================  ===============  ===============
setup before / after the ECO (ps)      -17.2 / +5.3     -59.9 / -20.9
hold (ps)                              +1.2             +0.1
clock pins over 60 ps, SS or FF        2 (62.6 ps)      10 (167.3 ps)
=====================================  ===============  ===============

The lane misses setup by 20.9 ps after the flavor round, and ten clock pins
are over 60 ps, so the swaps alone do not close run 12. The next step is a
round with buffers and routing (``ECO_REPAIR_ROUTED = 1``, which splits
clock leaves over ``ECO_CLOCK_SLEW`` and repairs setup), or a route fix that
also buffers a leaf's single far sink, followed by a new detailed route.

A round with routing (trials, not kept)
---------------------------------------

A round with routing (``ECO_REPAIR_ROUTED = 1``) was tried on the same
routed database, with one addition to ``flow/lib/eco.tcl``: a clock sink
still over ``ECO_CLOCK_SLEW`` after the leaf split gets a buffer of its
driver's cell halfway to its driver, which the split refuses for a far side
of one sink. The round with routing and that addition are not committed;
the setup repair's two options of trial b are, for every ECO round, in
519673c.

.. code-block:: text

   trial  outcome
   a      repair_timing -setup stopped the session after about 267 moves:
          [ERROR GRT-0703] No segment was found in the routing that
          connects to the pin position (incremental global routes read
          back from the routed database)
   b      buffer removal and pin swaps left out of the setup repair; the
          repair phase completed in 20 min:
            2 leaves split (9 and 10 sinks), 2 far sinks buffered
            (44.0 and 42.0 um from their drivers, BUFx12f)
            setup -59.9 -> +5.1 ps (placement estimates for changed nets),
            145 cells resized, 13 buffers; hold -27.3 -> +7.9 ps with 43
            hold buffers
            251 cells new or changed, 11,819 nets to route again (11,218
            of them beside changed cells, ECO_NEIGHBOUR_UM = 1)
          detailed routing, in a session of its own at 10 threads, read
          all 1,463,716 guides, assigned tracks to every net and stopped
          6 min into iteration 0 (33.3 GB):
            [ERROR DRT-1231] Pin u_fwd/u_core/buffer\[3\]\[188\]$_DFFE_PP_/SE
            does not have access point
          no cell within 3 um of that flop was new, moved or resized, and
          its scan-enable net (net19441) kept its wires

Since the router works over the whole lane again (lane ECO 11's first
iteration took 65 minutes), a round with routing costs about as much as a
new detailed route. The lane's setup and clock slew are therefore left as
the flavor round has them (below), and the layout goes on to GDS, views and
sign-off on that database.

Finishing and views
-------------------

``make RUN=base NUM_CORES=10 finish-lane views-lane`` on the database of
the flavor round took 16 minutes: fill, GDS merge and the final report,
then the LEF and one Liberty view a corner, each corner in a session of its
own (``build/flow-lane/base/views-6_final``). The final lane
(``reports/cells_final.txt``):

.. code-block:: text

   cells (no macros, taps, fill)      136495
   flops                               15554
   clock gates                           458
   LVT 21.9%   RVT 61.9%   SLVT 16.2%
   by unit: u_inv 51,318, u_fwd 47,964, u_quant 19,977, u_cost 7,691,
            u_lvbuf 1,964, the lane's own 5,960

The picture of the finished lane is ``doc/images/lane_routed.png``.

Lane sign-off 7
---------------

``signoff run signoff/rdo_lane.toml -j 4 --record --out
build/signoff/rdo_lane-7``. The first two runs were stopped by the
machine's memory limit, which took the sign-off process (13.5 GB) while the
top's detailed route and ECO ran beside it, after the sdc check and after
coverage. A third run, beside the CI dry run of a6443d8, gave:

.. code-block:: text

   PASS lock, design, structure, placement, equiv, crossings, lvs, grid,
        coverage, bench, electrical, parasitics, corners, power, macros,
        rtl, ir, exceptions, constrained, sdc, gatesim, routing
   OPEN size: 119,340 cells without buffers and ties (at most 78,000)
   FAIL slack: setup/func/SS -20.9 ps, u_inv/u_core/butterfly_level[1] to
        u_inv/u_core/butterfly_in[138]; 12 of 32,218 endpoints miss, by
        167.8 ps in all
   FAIL clocks: slew/func/TT and slew/shift/TT 160.52 ps at
        u_inv/u_core/g_inverse_results.placing_value[317]/CLK, 1 of 15,554
        pins over 60 ps
   not ended when this record was written (4,904 s in): drc, mutants,
        goals, levels, record

Worst figures at each corner (first run, ``timing/MODE/CORNER``): setup
-20.9 ps at SS, +133.3 ps at TT, +186.1 ps at FF; hold +19.9 ps at SS,
+10.8 ps at TT, +0.1 ps at FF; slew worst 311.2 ps of 320 ps at SS;
capacitance worst 16.4 of 23.04 fF.

The worst setup path runs from ``butterfly_level[1]`` through a BUFx6f
(``u_inv/u_core/u_butterfly/place14768``) that drives 12 loads and 44.3 fF;
the OA211x2 at the end of that wire takes 201.2 ps, nearly all of it the
wire. The global-route estimate had this lane at +5.0 ps, so the routed
wire is far longer or more resistive than its estimate. The clock pin is
the single far sink of a leaf, 42 um from its driver.

ECO with routing
----------------

The second ECO of run 12 ran the round with routing on the same routed
database (``5_3_fillcell.odb``), with the flow of 1ca6705: repair on the
extracted routing, every net routed again from the global routes, then a
flavor round. The route fix and detailed routing above stay those of the
flow of e3040dd; ``flow/lib/clock_split.tcl`` changed after them (a6443d8),
so their stamps were renewed by hand and ``make RUN=base NUM_CORES=10
eco-lane`` ran the ECO stage alone. The repair phase took 7 min:

.. code-block:: text

   [INFO FLW-0967] clock net clknet_leaf_91_clk has one sink on its far side, buffered by a BUFx12f_ASAP7_75t_L at (156.9, 23.1)
   [INFO FLW-0967] clock net clknet_leaf_9_u_inv/u_core/_28719_ has one sink on its far side, buffered by a BUFx12f_ASAP7_75t_L at (175.0, 46.7)
   [INFO FLW-0968] clock net clknet_2_3_0_u_inv/u_core/_28583_ split, 9 sinks to a BUFx8_ASAP7_75t_L at (181.2, 36.5)
   [INFO FLW-0968] clock net clknet_2_1_0_u_inv/u_core/_28697_ split, 10 sinks to a BUFx8_ASAP7_75t_L at (130.2, 33.6)
   setup repair, final: 279 resized, 32 inserted, WNS +11.7 ps (estimates for changed nets), 2 endpoints under the 15 ps margin
   hold repair, final: 43 buffers, +7.9 ps
   [INFO FLW-0950] eco: 396 cells new or changed, 17355 nets to route again, 17228 wires removed

Detailed routing (``flow/lib/eco_route.tcl``) removed all 119,298 signal
wires and routed from the global routes: no violation after 17 iterations,
in 3 h 35 min 27 s at a peak of 43.5 GB (10 threads), 993,093 um and
1,691,130 vias; the first route of run 12 took 3 h 42 min for 992,408 um.

.. code-block:: text

   iteration    0       1       2       3      4    5    6    7   8 to 16
   violations   66,329  17,156  14,955  2,136  618  304  125  89  83, 83, 63, 45, 35, 14, 6, 6, 0

The report phase (``5_4_eco_report.log``) read the new routing extracted:

.. code-block:: text

   eco: after the routed repair round
   worst slack max -76.7
   worst slack min 7.6
   tns max -2591.0
   [INFO FLW-0970] eco: 0 clock pins over 60 ps, worst 58.0 ps at u_fwd/u_core/g_forward_terms.next_low[88]$_DFFE_PP_/CLK

Its flavor round then stopped when the swaps were applied to the routed
database: ``[ERROR FLW-0962] eco swaps: BUFx12f_ASAP7_75t_SL does not fit
the place of u_inv/u_core/u_butterfly/fanout19693``, a BUFx10 in SLVT that
the swap sequence had sized up (that try read -21.7 ps with such resizes
counted). cbbbc79 undoes each resize that changes a cell's width, holds the
cell and swaps again; the report phase then ran again alone on the same
routed database:

.. code-block:: text

   [INFO FLW-0981] eco: swap pass 1, 9 resizes that change a cell's width undone
   [INFO FLW-0981] eco: swap pass 2, 1 resizes that change a cell's width undone
   [INFO FLW-0981] eco: swap pass 3, 0 resizes that change a cell's width undone
   eco: after flavor round 1
   worst slack max -36.6
   worst slack min 7.6
   tns max -242.1
   [INFO FLW-0957] eco: 135 flavor swaps applied to the routed database

Read again from the written database and its extraction alone (a probe, not
part of the flow), setup is -40.4 ps; the round's own figure counts the
swapped cells' nets with estimates. The worst path:

.. code-block:: text

   launch clock at butterfly_level[1]      470.4 ps  (six delay buffers of the tree,
                                                      delaybuf_29_clk to _34, and
                                                      clock gate _55553_)
   capture clock at placing_value[164]     396.9 ps  (clock gate _55552_ and a BUFx8
                                                      with 12 loads, 48.2 fF)
   wire27040 (BUFx24, new in the repair)   12 loads, 44.0 fF
   place14761/Y                            139.4 ps, nearly all of it the wire from wire27040
   slack                                   -40.4 ps (36.5 ps of pessimism removal credited)

Two causes add up on these paths. The net behind ``wire27040``, a buffer
that the repair put in, has 12 loads spread over 91 x 35 um and its driver
at the west end; extraction gives it 33.5 fF of wire, where the placement
estimate that the repair used for a changed net gave 24.4 fF (a second
probe on the same database, reading both), and its far loads see 139 ps.
Under placement estimates the same database's worst path is another one
(``scan_out[2]``, -14.1 ps). And the launch registers' clock arrives 73.5 ps after the capture
registers' (37.0 ps once the common path's pessimism is removed), since the
tree builder balanced the clock gate of ``butterfly_level`` with six delay
buffers. Routing every net again also
moved slack elsewhere: the repair's +11.7 ps estimate became -76.7 ps
extracted, against -59.9 ps before the round.

=====================================  ===============  ===============
figure, extracted (ECO report)         flavor round     routed round
                                       (first ECO)      and flavor round
=====================================  ===============  ===============
setup after the ECO (ps)               -20.9            -36.6
hold (ps)                              +0.1             +7.6
clock pins over 60 ps, SS or FF        10 (167.3 ps)    0 (58.0 ps)
=====================================  ===============  ===============

Finishing and views (``make RUN=base NUM_CORES=10 finish-lane
views-lane``) took 16 min. The final lane: 136,622 cells without macros,
taps and fill, 15,554 flops, 458 clock gates; LVT 21.9%, RVT 61.9%, SLVT
16.2% (``reports/cells_final.txt``).

Lane sign-off 8
---------------

``signoff run signoff/rdo_lane.toml -j 4 --record --out
build/signoff/rdo_lane-8`` on the database of the second ECO, beside a CI
dry run. It took 5,060 s and read ``SIGNOFF FAIL rdo_lane (not signed off):
26 passed; failed: slack; open: size``:

.. code-block:: text

   PASS lock, design, structure, equiv, crossings, lvs, placement, grid,
        electrical, parasitics, corners, coverage, rtl, bench, exceptions,
        constrained, clocks, sdc, macros, power (95.04 mW), routing,
        gatesim, ir, drc (3 of 3), mutants, goals
   OPEN size: 1.1934e+05 cells without buffers and ties (at most 78,000)
   FAIL slack: setup/func/SS -40.4 ps, u_inv/u_core/butterfly_level[1] to
        u_inv/u_core/g_inverse_results.placing_value[164]; 20 of 32,218
        endpoints miss, by 438.3 ps in all
   N/A  frozen, antenna, rebuilt, levels, faults, record (17 figures
        written to runs/signoff.csv)

Worst figures at each corner (``timing/MODE/CORNER``): setup -40.4 ps at
SS, +124.5 ps at TT, +177.1 ps at FF in func mode, over 9 ns in shift
mode; hold +25.7 ps at SS, +16.2 ps at TT, +7.6 ps at FF in both modes;
slew worst 300.1 ps of 320 ps at SS; capacitance worst 19.8 of 23.04 fF.
The clock check, which failed in sign-off 7 on one pin at 160.5 ps, passes.

Estimates against extraction
----------------------------

Two probes (not part of the flow) read the database that the second ECO's
repair wrote (``5_4_eco_grt.odb``, before its detailed routing) three ways,
against the extraction of the routing that followed:

.. code-block:: text

   parasitics                         WNS (ps)   TNS (ps)   wire fF, 300 largest nets   net27039
   placement estimate                 -14.1      n/r        6,060                       24.4 fF
   global-route estimate              -43.6      -684.8     7,028                       32.7 fF
   extracted after detailed routing   -76.7      -2,593.9   7,220                       33.5 fF

The repair read the old routing's extraction for nets it left and placement
estimates for those it changed, and aimed at +15 ps. Global-route
estimates follow the wire capacitance within 3% over those 300 nets, yet
still read 33 ps better than the new routing. A trial of the repair round
with global-route estimates under the extraction stopped at once on
``[ERROR RSZ-0074] Failed to build tree from global routes for pin
'u_inv/u_core/u_butterfly/_10131_/Y' and net
'u_inv/u_core/butterfly_out\[444\]' ... found route to 2 pins, expected
3``: the global routes read back from the routed database do not reach
every pin of every net.

Next run
--------

A repair on estimates, followed by a new detailed route, does not hold
setup on these paths: both routes of run 12 read 65 and 88 ps worse
extracted than their last estimate (+5.0 to -59.9 ps, +11.7 to -76.7 ps).
The next lane run needs, before detailed routing, the clock skew of the
inverse engine's butterfly paths taken out (the delay buffers ahead of
clock gate ``_55553_``, or a later capture clock at ``placing_value`` and
``butterfly_in``), nets of many loads spread over 90 um buffered by
location rather than from one end, and a setup margin at global routing
that covers the 33 ps between the global-route estimate and the routed
lane measured above.
