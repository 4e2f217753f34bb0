Top run 11: wide rule on the long crossings only, and lane views by stage
=========================================================================

Run 11 took the top from its synthesis (14,312 cells, unchanged from
``runs/lane-synth-7.rst``) to global routing three times, at 8 threads,
beside the lane's run 9. The flow was that of the commit of this record.

Why
---

In top run 10 the wide rule for residual and scan nets (0.16 um on M6 and
M7, 0.072 um spacing) went to all 186 of them and congested the residual
pins. Most of those nets were thought to be short, so the rule now goes
only to nets whose pins span ``CROSSING_MIN_SPAN`` um or more.

What happened
-------------

The spans, from ``flow/rdo_top/global_route.tcl``'s own count on the placed
top (lane views after the lane's tree):

.. code-block:: text

   nets spanning  50 um or more: 178
   nets spanning 100 um or more: 172
   nets spanning 150 um or more: 165
   nets spanning 250 um or more: 156
   nets spanning 300 um or more: 2

So nearly every residual and scan net is a long crossing, and a span
threshold does not thin the set. With 165 nets on the rule, global routing
stopped in its first extra iteration:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
   (463, 311) usage=65439 limit=3300

A usage of 65,439 on an edge of 3,300 is a count that has run below zero,
which points at the router's handling of the rule, not at the layout. The
wide rule is therefore left off (``CROSSING_MIN_SPAN`` empty) and no net
takes it.

The first of the three tries used lane views written from the placed lane
(``LANE_VIEW_SOURCE=3_place``). Those carry no clock tree, so a lane's clk
pin loads about 15,000 clock pins. The top's balancing then read lane 2's
registers at 12.1 ns, inserted hundreds of delay buffers, and the tree step
ended at -5.4 ns of setup and -5.9 ns of hold. Views from the placed lane
serve the top's floorplan and placement only; from the clock tree on the top
needs views from the lane's tree (``LANE_VIEW_SOURCE=4_cts``) or later.

With the views after the lane's tree and no wide rule the top reached
global routing as in runs 8 and 9:

===========================  =================  ====================
figure                       value              from
===========================  =================  ====================
cells placed                 15,229 (LVT 34.4%)  placement
setup / hold after the tree  -147.4 / +10.0 ps  tree step
global route                 0 overflow, 5 min  7.3% of resources
setup / hold, global route   -229.9 / -3.7 ps   after repair, 220
                                                hold buffers
TNS                          -0.827 ns          after repair
===========================  =================  ====================

The worst paths are the ones of run 9: the residual registers of the
dispatch (``u_dispatch/port_data[38]``, -292.5 ps before repair) and the
scan inputs of lane 2. The wire to ``u_lane2/scan_in[0]`` carries 75.8 fF
from its last buffer and reaches the lane pin with a slew of 990 ps after
328 ps on the wire.

Wide wires at detailed routing
------------------------------

A fourth try set the rule after global routing, for the detailed router
alone (a ``PRE_DETAIL_ROUTE_TCL`` hook on run 11's global-route database, 4
threads). The router stopped in its first iteration on ``res_header[16]``
(DRT-0255, no path in a worker 0.66 um high along the die's top edge). The
guides show why:

.. code-block:: text

   res_header[0] M4 0 295260 266760 295920
   res_data[40]  M4 570 294690 265620 295260

Global routing had run these residual wires on M4, in the 1 um strip along
lane 3's top edge that the lane's abstract leaves open. Its obstructions on
M1 to M5 are the lane's occupied area (y 1.057 to 141.576 um), so the strip
holds no lane shape and the wires there are legal, but a rule on M6 and M7
does not reach them. The hook was not kept. Top run 12 tried the lanes
blocked to their outline.

Next
----

Three attempts at the long crossings have now missed: spreading the
residual pins (run 5), the wide rule on every crossing (run 10) and on the
long ones (this run, in global and in detailed routing). Each crossing runs
about 270 um over a lane, and the plain channels hold no repeater. What is
left is in the clock: the residual inputs lose about 115 ps between the
reference register's late arrival and the dispatch registers' early one
(top run 12), so a later clock on those registers, or a shorter lane tree,
would give the wires that time.
