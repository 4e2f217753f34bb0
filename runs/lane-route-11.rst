Lane run 11: fanout limit, and leaves split on the global routes
================================================================

Run 11 took the lane from synthesis to global routing on a new machine with
an empty build folder (``make RUN=base global-route-lane``, 8 threads,
commit 3e76ae6), then through a new step between global and detailed
routing (commit 2e63380). It follows lane sign-off 4, which left two misses
set by wires rather than drivers: 172 pins over the 320 ps slew limit at SS
on five nets of placement-time resizer buffers, and one clock leaf at
118 ps at TT against 60 ps.

Changes
-------

- A fanout limit of 32 for design repair (``MAX_FANOUT``, set by
  ``flow/lib/fanout.tcl`` before the placement repair and in the repair after
  global routing).
- Sink clusters of at most 25 um in the clock tree (``CTS_CLUSTER_DIAMETER``,
  50 um by default).
- ``flow/lib/route_fix.tcl``, run on the global-route database
  (``5_1_0_grt.odb`` to ``5_1_grt.odb``), described below.

Synthesis to global routing
---------------------------

Synthesis gave the 130,306 cells of lane synthesis 7 again, with the same
outline of 264.816 x 142.560 um. On this machine the stages ran faster than
in run 10: global placement took 15 min 30 s (27 min 10 s in run 10), the
tree step 8 min and global routing with its repairs 1 h 02 min (4.8 GB).

.. code-block:: text

   [INFO GPL-0110] Timing-driven: new target density: 0.57838964
   [INFO GPL-1014] Final placement area: 18722.94 (+4.17%)
   placement repair: [INFO RSZ-0035] Found 976 fanout violations.
                     [INFO RSZ-0038] Inserted 1395 buffers in 983 nets.
   cells at placement (no macros, taps, fill): 127,123
   after the tree: 3,495 hold buffers, worst slack max 4.7, min 10.0

The tree builder did not keep the 25 um limit on the largest gated nets. For
the 679 registers behind one clock gate in ``u_inv`` it reported:

.. code-block:: text

   [INFO CTS-0204] A clustering solution was found from clustering size of 30 and clustering diameter of 25.

and left leaves strung along a row. One of them,
``clknet_leaf_16_u_inv/u_core/_28597_``, drives 30 flops at y = 38 um from
x = 121 to 212 um with 40.8 fF of wire. Global routing ended with no
overflow (1,216,868 um; M2 69.6%, M3 46.8%, M4 53.6%, M5 8.2% of
resources), and its repair ended with hold unmet:

.. code-block:: text

   repair_design: 902 slew, 48 fanout, 8 load violations; 1,436 buffers in 772 nets
   setup repair:  stopped at -30.8 ps, 154 endpoints
   hold repair:   821 endpoints, stopped at -49.9 ps (u_inv placing_value[430])
   after the last setup pass: worst slack max 3.7, min -18.3, tns max 0.0

The hold miss is that leaf. At FF the capture clock of
``placing_value[412]`` arrives with 134.8 ps of wire delay and 405 ps of
slew after its BUFx12f. A probe at TT on the global-route estimate
(OpenSTA, the platform's TT libraries) counted 45 clock pins over 60 ps on
seven leaves, worst 409.9 ps, and 39 signal pins over 320 ps, worst
507.1 ps at ``u_inv/u_core/place15888/A``, a BUFx5 net of 13 loads over
92 x 14 um.

Route fix
---------

Before this run, such nets were left to an ECO round on the routed lane,
whose detailed routing needs the whole machine (``runs/lane-eco-11.rst``).
The new step does the same repairs on the global routes, where they cost
only incremental global routing:

1. clock leaves whose sinks read over 60 ps at SS are split, up to three
   passes (``flow/lib/clock_split.tcl``, the ECO round's split moved to a
   file of its own);
2. ``repair_design`` with the stage's slew margin of 25%;
3. setup, hold and setup repair again, each followed by legalization and
   incremental global routing.

Four trials on the same database:

.. code-block:: text

   trial  outcome
   a      insert_buffer crashed in dpl::Opendp::pointOffMacro: the placer's
          grid was not built in the session; a detailed_placement first
   b      GRT-0116 in the incremental route after hold repair, without the
          stage's layer settings; global_route.tcl sourced
   c      GRT-0116 again; a full global route at the end instead gave setup
          -532.6 ps, TNS -112,068 ps and slews up to 1,229 ps, since the
          new routes detoured nets that the repairs had sized for the old
   d      incremental routes with congestion allowed (GRT-0115 twice), kept

Trial d split ten leaves in the first pass and four in the second, and found
none in the third:

.. code-block:: text

   [INFO FLW-0968] clock net clknet_leaf_16_u_inv/u_core/_28597_ split, 7 sinks to a BUFx12f_ASAP7_75t_L at (194.0, 38.1)
   [INFO FLW-0969] 10 clock nets split
   [INFO FLW-0969] 4 clock nets split
   [INFO FLW-0969] 0 clock nets split
   repair_design: 37 slew violations, 1 fanout violation
   worst slack max 5.0
   worst slack min 9.7
   tns max 0.0
   no slew or load violator at SS and FF
   [INFO FLW-0974] worst clock pin slew 59.1 ps

The TT probe on the result found no clock pin over 60 ps (worst 50.3 ps)
and no signal pin over 320 ps, at TT and at SS.

=====================================  ===============  ===============
figure, global-route estimate          before the fix   after the fix
=====================================  ===============  ===============
setup (ps, SS)                         +3.7             +5.0
hold (ps, FF)                          -18.3            +9.7
clock pins over 60 ps at TT            45 (7 leaves)    0
worst clock pin slew at TT (ps)        409.9            50.3
signal pins over 320 ps at TT          39               0
=====================================  ===============  ===============

Detailed routing, ECO and GDS
-----------------------------

The route-fix database was detail-routed alone at 10 threads
(``make RUN=base NUM_CORES=10 route-lane``, commit 2e63380), then taken
through the ECO stage (one threshold-flavor round, commit 1fbe37c) and
finishing to GDS, and its views were written one corner a session.

.. code-block:: text

   iteration   violations   elapsed    (run 10e at 8 threads)
   0           60,359       0:33:39    58,837   1:02:49
   1           13,102       0:50:30    11,572   1:30:02
   2           10,660       0:38:51    10,013   1:10:13
   3              940       0:23:23       924
   4 to 11     201, 71, 64, 64, 5, 1, 1, 0
   total: 3:13:04, peak 44.4 GB, wirelength 966,019 um

The ECO stage's report with extracted parasitics
(``build/flow-lane/base/logs/5_4_eco.log``):

.. code-block:: text

   routed database, before the ECO: worst slack max -17.2, min 1.2, tns max -236.5
   [INFO FLW-0970] eco: 2 clock pins over 60 ps, worst 62.6 ps at u_inv/u_core/queue_data[0][45]$_DFFE_PP_/CLK
   [INFO FLW-0954] eco: 0 of 0 drivers of slew misses swapped to SLVT
   after ECO round 1:               worst slack max 5.3, min 1.2, tns max 0.0
   [INFO FLW-0965] eco swaps: 43 cells swapped, every signal net routed

Against run 10e, whose ECO report read 187 pins over the slew limit
(worst 470.5 ps) and a clock leaf at 118 ps at TT, the extracted lane has
no slew miss at SS and FF, and two clock pins at 62.6 ps with both corners
loaded, where the ECO report takes the larger. The finished lane has
137,026 cells (no macros, taps or fill), 16.1% of them SLVT.

=====================================  ===============  ===============
figure, extracted (ECO report)         run 10e          run 11
=====================================  ===============  ===============
setup before / after the ECO (ps)      -22.0 / +5.2     -17.2 / +5.3
hold (ps)                              +3.2             +1.2
slew pins over 320 ps                  187              0
worst clock pin slew (ps)              118 at TT        62.6, SS or FF
detailed routing                       5:16:36, 8 thr.  3:13:04, 10 thr.
=====================================  ===============  ===============

Lane sign-offs 5 and 6 ran on this database after this record was
written (below).

Not checked yet
---------------

The incremental router warned of congestion (GRT-0115) at the last two
legalizations of the route fix, around hold buffers at macro pins, and the
size of that congestion was not measured. Whether the 25 um cluster limit
helped at all is not separated from the split.

Lane sign-off 5
---------------

``signoff run signoff/rdo_lane.toml -j 8 --record`` on this database gave
``SIGNOFF FAIL rdo_lane (not signed off): 25 passed; failed: clocks,
electrical; open: size``. The clocks and electrical checks failed only
because their pending rows were stale ("nothing fails under the pending
row"). Slew, load and clock slew pass, so both rows are removed. Size stays
open at 118,965 cells against 78,000. Every other check passes, among them
slack 36 of 36, drc, lvs, routing, ir, power and mutants.

Lane sign-off 6
---------------

With the stale rows gone, ``signoff run signoff/rdo_lane.toml -j 6`` on
the same database (commit 8eaabd1) gave ``SIGNOFF OPEN rdo_lane (not
signed off): 28 passed; open: size`` in 46 minutes. Setup is +5.3 ps at SS
and hold +1.2 ps at FF, as in sign-off 5. Port registers sit at most
31.7 ps from the mean clock arrival at SS, within sign-off's 45.45 ps.
``scripts/clock_tree.tcl`` holds them to the stricter 30 ps of the two
readings of the limit, and reads one register (``cfg_lambda_q[3]``) at
+31.7 ps at SS, so it fails at SS and passes at TT (+26.6 ps) and FF
(+23.8 ps). Its worst clock-pin slew is 51.2 ps at TT.
