Lane run 10: spread placement, M2 held back, chains restitched by leaf
=====================================================================

Run 10 took the lane from synthesis to global routing on a new machine with
an empty build folder, at 8 threads. It follows the causes that lane run 9
left: cells packed to 0.62 against 53% utilization, and M2 carrying 58% of
the global routes and two thirds of the first detailed-route violations.

Changes
-------

- Placement at a target density of 0.56 (``PLACE_DENSITY``, commit 29e2212).
- Global routing with M2 held back to 0.35 and M5 to 0.10, in the lane's own
  ``flow/rdo_lane/global_route.tcl`` (commit 29e2212).
- Scan chains stitched again after the tree, one leaf clock net after
  another (10b, commit ddbc3fe), each chain over a stripe of leaves that
  starts and ends at the west edge (10c, commit 0074110), and the chains'
  port buffers moved beside their ports (10d, commit 63f73b9).

Placement
---------

Synthesis gave the 130,306 cells of lane synthesis 7 again (21 min 25 s).
Global placement took 27 min 10 s. Its routability mode raised the target
from 0.56 to 0.58 and ended at an overflow of 0.195:

.. code-block:: text

   [INFO GPL-0110] Timing-driven: new target density: 0.57794285
   [INFO GPL-1005] Routability final weighted congestion: 1.0982
   [INFO GPL-1014] Final placement area: 18651.39 (+3.77%)

The project's floorplan check passed at global placement (53.0% of 36,877
um2, every macro, keep-out, pin side and chain). After detailed placement
the lane has 125,417 cells, 15,452 scan flops and 454 clock gates.

Clock tree
----------

The four variants share the placement above. 10b ran its tree step at 4
threads, the others at 8.

=========================  ============  ============  ============  ============
figure                     10a           10b           10c           10d
=========================  ============  ============  ============  ============
chains                     placement     by leaf net   by leaf net,  as 10c, port
                           order                       ends west     buffers moved
hold endpoints before      8,436         1,525         n/r           n/r
repair
hold buffers               13,646        3,634         3,589         3,589
setup / hold after repair  +5.1 / -13.5  +5.3 / +10.0  +5.3 / +10.0  +5.3 / +10.0
tree step                  about 10 min  7 min 37 s    n/r           9 min 17 s
=========================  ============  ============  ============  ============

In 10a the hold repair stopped at -13.5 ps on
``u_fwd/fetch_lane[1]``'s scan input, as run 9 did at -32.3 ps. A trial of
``clock_tree_synthesis -balance_levels`` on 10a's placement gave the same
13,646 buffers and the same slack, and was dropped. Restitching by leaf net
(``flow/lib/scan_leaf.tcl``) joins 1,399 leaf nets end to end, so a link
sees skew only between two leaves. The chains of 10c run:

.. code-block:: text

   chain scan_in[0] to scan_out[0]: 3877 flops ... from (7.6, 136.1) to (8.3, 105.6) um
   chain scan_in[1] to scan_out[1]: 3852 flops ... from (18.7, 97.7) to (18.8, 90.7) um
   chain scan_in[2] to scan_out[2]: 3872 flops ... from (21.9, 75.6) to (21.0, 36.5) um
   chain scan_in[3] to scan_out[3]: 3851 flops ... from (20.9, 28.9) to (24.0, 13.0) um

The lane views written after each tree (slow corner, first table entry)
show what the chain ends do to the scan ports' arcs from the clk pin:

.. code-block:: text

                  10a      10c      10d
   scan_out[0]    758.0   1021.3    639.6 ps
   scan_out[3]    920.7    959.1    771.2 ps

In 10c the chains ended beside the port window, but the ``scan_out``
buffers had stayed where the placement-ordered chains used to end. Chain 3
still ends 90 um below the window in 10d.

Global routing
--------------

10b's global routing needed 28 of its 30 extra iterations and ended with no
overflow (18 min 3 s of routing after 7 min 23 s of pin access). M2 carries
less than in run 9 and M4 and M5 more:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   (run 9)
   M2       728875    498153     68.35%    508758 of 870279, 58.46%
   M3      1210898    534256     44.12%    493015, 40.71%
   M4       928657    488654     52.62%    401130, 43.19%
   M5      1005829     78193      7.77%     38312,  4.29%
   Total wirelength: 1184473 um (run 9: 1081215 um)

After the repairs (1 h 06 min 38 s in all, 4.7 GB):

.. code-block:: text

   repair_design:  895 buffers in 508 nets (slew margin 25%)
   repair_timing:  981 setup endpoints, WNS +4.9 ps at the end of setup repair
   hold repair:    426 endpoints, 777 buffers, +10.0 ps
   worst slack max -15.1
   worst slack min 10.0
   tns max -164.2

Setup ends 20 ps below run 9's +4.7 ps: the spread placement made the wires
10% longer in all, and the hold repair and legalization that follow the
setup repair took back its last 20 ps.

10d, the variant that goes on, routed globally with no overflow after 16
extra iterations (11 min 42 s of routing, 1 h 10 min 56 s in all):

.. code-block:: text

   Layer   Resource   Demand   Usage (%)
   M2       728875    487020     66.82%
   M3      1210898    512658     42.34%
   M4       928657    500800     53.93%
   M5      1005829     68885      6.85%
   Total wirelength: 1154678 um
   repair_design: 638 buffers in 367 nets; setup repair ends at +4.5 ps;
   hold repair: 487 endpoints, 379 buffers
   worst slack max -33.9
   worst slack min 9.8
   tns max -238.6

Setup again loses its last margin to the hold repair and legalization that
follow the setup repair. Run 10e repeated 10d's global routing with one more
bounded setup pass, and its own incremental routing, at the end of
``flow/lib/route_repair.tcl`` (commit c9d838a). That pass found 23
endpoints, resized 12 cells, added 5 buffers and swapped 3 pins, and the
step ended met, 13 minutes later than 10d:

.. code-block:: text

   worst slack max 5.1
   worst slack min 9.8
   tns max 0.0
   Elapsed time: 1:24:10, peak 4.7 GB

The layout picture of the lane
(``doc/images/lane_placed.png``) is now drawn from 10d's global-route
database: the open patches of run 9 are gone.

Detailed routing
----------------

A detailed-route trial on 10b (6 threads, beside 10d's global routing and
a top run) reached half of its first iteration in 31 minutes with 12,120
violations found so far, against 62,138 for the whole first iteration in
run 9, and held 31.9 GB. It was stopped there, since the top's detailed
routing needed the memory, and 10d has not been detail-routed. Where the
whole first iteration of 10d ends, and how long the router takes on it, is
not known yet.

Run 10e: detailed routing, ECO and GDS
--------------------------------------

Run 10e's global-route database was detail-routed alone at 8 threads
(``make route-lane``, flow of commit c9d838a), then taken through the ECO
stage (one threshold-flavor round, no routing) and finishing to GDS.

.. code-block:: text

   iteration   violations   elapsed
   0           58,837       1:02:49
   1           11,572       1:30:02
   2           10,013       1:10:13
   3              924
   4              196
   5               84
   6               30
   12               0
   total: 5:16:36, peak 43.2 GB, wirelength 918,455 um

Most of the first iteration's violations were end-of-line keep-outs on M2
(20,214), as in run 9. The ECO stage's report with extracted parasitics
(``build/flow-lane/base/logs/5_4_eco.log``):

.. code-block:: text

   routed database, before the ECO: worst slack max -22.0, min 3.2, tns max -280.3
   eco: 8 of 8 drivers of slew misses swapped to SLVT
   after ECO round 1:               worst slack max 5.2, min 3.2, tns max 0.0
   max slew after the round: 187 pins over 320 ps, worst 470.5 ps
     (u_fwd/u_core/g_mac[3].u_mac/_5796_/A)

The slew misses are not cured by a flavor swap; they need a buffer and so
routing. The lane's sign-off run on this database and its views were
started after this record and are not part of it.
