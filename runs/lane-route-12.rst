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

Not run yet
-----------

Finishing to GDS, the lane's views and its sign-off have not run on this
database, and the top has not been laid out on the RTL of 214890d.
