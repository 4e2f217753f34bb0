Top runs 5 to 8: global routing and the repair after it
=======================================================

These runs took the top from its floorplan to global routing with the lane
views written after the lane's tree (``LANE_VIEWS=build/flow-lane/base/views-4_cts``,
6 threads, beside the lane's detailed routing). They decided how the top is
routed. Run 8 is the flow of commit a35ac46.

Repair after global routing
---------------------------

In run 4 and again in run 5, the repair after global routing did not end.
``repair_design`` had gone through 17,000 of 19,000 nets in two hours, and
in run 5 hold repair inserted about one buffer a minute. A stack sample
showed every buffer waiting on the global router:

.. code-block:: text

   #1 grt::FastRouteCore::getOverflow2Dmaze(int*, int*) ()
   #4 grt::GlobalRouter::updateDirtyRoutes(bool) ()
   #5 est::EstimateParasitics::updateParasitics() ()
   #6 rsz::RepairHold::makeHoldDelay(...)

With global-route parasitics the resizer routes each changed net again at
once. The top's repair (``flow/rdo_top/route_repair.tcl``) now writes the
global-route parasitics out, reads them back over placement estimates and
routes the changed nets once at the end. ``repair_design`` is left out.
Run 8 then repaired in 24 s:

.. code-block:: text

   worst slack max -249.9      (global route, before repair)
   worst slack min -24.9
   [INFO RSZ-0032] Inserted 207 hold buffers.
   worst slack max -246.8      (global route again, after repair)
   worst slack min -8.9

The changed nets were estimated during the repair, so hold ends 8.9 ps
short of the margin. That is left to the routed database's ECO.

Congestion
----------

Run 5's global routing needed 25 extra iterations. The overflow lay beside
the 154 residual pins on lane 3's west edge, which has only M6 for wires
across the lane, and where the lanes' wires enter T at its lower right
corner. In run 6 the pins stood at every fourth track, and the clock nets
were held to M6 and M7: the overflow moved to the corner, where T's own
clock tree then competed for M6 and M7, and 20 extra iterations left 158
overflowing cells. From run 7 the pins stand at every twelfth track over
most of the lane's edge, the clock nets use M5 and up, and M6 and M7 lose
10% of their tracks to the router's adjustment instead of 25%
(``flow/rdo_top/fastroute.tcl``).

=======  ==========================================  ===============  ==========
run      change                                      extra iterations  GRT time
=======  ==========================================  ===============  ==========
4        (commit 6be396c)                            25                9:40
5        residual pins every 4th track               25                4:46
6        and clock nets on M6-M7                     over 20, stopped  n/a
7        pins every 12th track, clocks M5 and up,    12                2:24
         M6/M7 adjustment 0.10
8        7 with the new repair                       12                2:25
=======  ==========================================  ===============  ==========

Every finished run ended with no overflow. Run 8's wire length is
470,046 um.

Clock wires to the lanes
------------------------

A timing session of run 5's tree database, before and after global routing
(SS), showed lane 2's clock pin 60 ps later once routed. The tree step had
balanced the lanes with clock wires estimated at M5's resistance, and the
router had put the long wire to lane 2 partly on M4 and lower:

.. code-block:: text

                placement   global route
   u_lane0/clk    287.1 ps     300.5 ps
   u_lane1/clk    281.6 ps     294.7 ps
   u_lane2/clk    299.6 ps     359.2 ps
   u_lane3/clk    284.8 ps     297.6 ps
   worst hold       +4.1 ps     -48.9 ps at u_lane2/rtw_data[9]

The top's clock nets now route on M5 and up (``MIN_CLK_ROUTING_LAYER``).
Run 8's hold before repair (-24.9 ps) is half of run 5's.

The grid at the die's edge
--------------------------

The global router warned 482 times that VDD had wires outside the die. 554
stripes and 258 pin shapes on M1 to M9 reached up to 23 nm past it, the M1
and M2 rails of the row along the top edge among them. That row goes, and a
hook after the grid (``flow/rdo_top/pdn_clip.tcl``) cuts every stripe and
pin back to the die, and fails if a cut would leave a shape narrower than
its layer's minimum.

What is left
------------

Setup misses by about 247 ps on lane 2's scan outputs, as in run 4, since
these runs read the lane views of run 4. The lane's ECO sizes its outputs
for the top's wires and holds its scan outputs to 302 ps
(``flow/rdo_lane/eco.sdc``). Run 8's detailed routing was started beside the
lane's and stopped when memory ran short, so the top has not been through
detailed routing or its ECO.
