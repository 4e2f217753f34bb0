Top runs 13 to 18: residual registers on a later clock, crossings by resistance
===============================================================================

Runs 13 to 15 took the top from synthesis to global routing at 4 threads,
beside the lane's run 10, with lane views written after the lane's tree
(``LANE_VIEW_SOURCE=4_cts``): run 13 with those of lane run 10a, whose
chains are in placement order, run 14 with those of 10c, whose chains are
stitched again by leaf net, and run 15 with those of 10d, whose chain port
buffers stand at the ports. All three used the flow of commit 61da8bf.

Why
---

In top run 12 the worst paths were the residual inputs. Their input delay
counts from the registers' mean clock arrival at its late derate, and the
dispatch registers capture at their early derate, about 115 ps apart with
800 ps of latency. Their wires cross lane 3, which has no row for a
repeater. ``flow/rdo_top/clock_inputs.tcl`` now finds the registers that
take the residual ports (through at most eight cells) after the trees are
balanced, and puts delay buffers ahead of their leaf nets until they arrive
at 1.05 / 0.95 times the mean at SS.

.. code-block:: text

   clock: 153 residual registers on 29 leaf nets, mean 723.4 ps, target 799.5 ps, 29 delay buffers added
   clock: 153 residual registers on 29 leaf nets, mean 724.2 ps, target 800.5 ps, 3 delay buffers added
   clock: 153 residual registers on 29 leaf nets, mean 724.4 ps, target 800.6 ps, 0 delay buffers added

A first try followed the ports through four cells only and found 20 of the
153 registers, since each port passes an input buffer and up to four
placement buffers.

Results
-------

==============================  =================  =================  =================
figure                          run 13             run 14             run 15
==============================  =================  =================  =================
setup / hold after the tree     -245.1 / +10.0 ps  -343.7 / +10.0 ps  -80.8 / +10.0 ps
hold buffers in the tree step   2,108              1,885              n/r
global route                    0 overflow, 6 min  0 overflow, 10 min  0 overflow
setup / hold after repair       -282.9 / -8.3 ps   -384.2 / -8.4 ps   -269.3 / +2.3 ps
TNS after repair                -0.93 ns           -1.51 ns           -1.06 ns
==============================  =================  =================  =================

A separate timing session on the global-route databases of runs 13 and 14
with placement parasitics (slow corner) lists the endpoints. There the
residual registers meet: the worst of them, ``u_dispatch/port_data[31]``,
has +35.0 ps in run 13. What fails is every path to and from lane 2's scan
ports and a few of its candidate inputs:

.. code-block:: text

   run 13                                   run 14
   scan_out[13]         -205.4              scan_out[10]         -298.9
   u_lane2/scan_in[1]   -187.8              scan_out[11]         -247.1
   scan_out[5]          -118.3              scan_out[13]         -211.5
   u_lane2/scan_in[3]   -108.0              ...
   u_lane2/cand_data[68] -43.0              u_lane2/scan_in[0]    -64.9
                                            u_lane2/cand_header[5] -23.1

In run 13 lane 2's ``scan_out[3]`` arrives 1,028 ps after its clk pin,
about 548 ps after its registers' clock, and the top's wire to the port
above T takes another 308 ps. The lane's part should be well under the
302 ps that the specification leaves it. In run 14 the lane's arc grew to
1,138 ps: the restitched chains end beside the port window, but the chain's
``scan_out`` buffer had stayed where the placement-ordered chain used to end,
so the wire crossed the lane twice. Commit 63f73b9 moves the port buffers
beside their ports in the restitch, and lane run 10d carries it.

Run 15 with global-route parasitics
-----------------------------------

Placement parasitics flatter the crossings. A timing session on run 15's
global-route database with the global router's own parasitics (the SPEF
that ``flow/rdo_top/route_repair.tcl`` writes before its repair) finds 11
failing endpoints:

.. code-block:: text

   u_dispatch/port_data[38]/D     -268.7
   u_dispatch/port_data[36]/D     -263.1
   u_dispatch/port_header[23]/D   -114.7
   scan_out[13]                   -110.4
   u_dispatch/port_header[19]/D    -99.2
   u_lane2/scan_in[2]              -39.6
   port_header[11], [8], [7]       -35.6 to -27.4
   scan_out[12], scan_out[10]      -24.4, -2.6

The worst path shows what the later clock did and what is left:

.. code-block:: text

   clock network delay (propagated)   819.0
   input external delay               360.0   1179.0
   res_data[38] (in)        64.5 fF   444.2   1623.2
   input70/Y (BUFx2)                  146.0   1769.2
   ... four buffers to u_dispatch/port_data[38]/D   1905.7
   capture clock                      775.4
   slack                                      -268.7

The capture clock now stands 43.6 ps behind the reference's late arrival,
where run 12 had 115.2 ps. The port's wire, with 64.5 fF over lane 3, is
the rest: the specified BUFx4 driver takes 444 ps to charge it. The other
residual bits meet, and the global router's guides show why these two do
not. All four below end at an input buffer on T's west edge (x = 267.6 to
268.5 um), 268 um from their pins, but the failing two run most of the way
on M2 and M3:

.. code-block:: text

   net            guide length   guide boxes on M2 / M3 / M6 / M7
   res_data[38]   371.1 um        8 / 4 / 1 / 0
   res_data[36]   371.1 um       11 / 5 / 1 / 0
   res_data[37]   333.5 um        1 / 4 / 2 / 0
   res_data[40]   279.9 um        1 / 1 / 3 / 1

All 153 residual input buffers stand in one column along T's west edge
(x = 267.0 to 269.1 um), so the last few um of every residual wire crowd
into that column. Spreading those buffers over more of T's edge, or holding
the residual nets to M6 and M7 over the lane, is the next thing to try.
The flow's repair then resized buffers on estimated parasitics and ended at
-269.3 ps once the changed nets were routed again.

Run 16: resistance-aware global routing
---------------------------------------

Run 16 repeated run 15's global routing on the same tree database, with
``-resistance_aware`` on the global router (``ENABLE_RESISTANCE_AWARE = 1``,
commit c5e5fdc), 3 threads, 10 min 20 s of routing. The crossings moved up:
M6 and M7 carry 153,563 and 65,088 of the demand. Before the flow's repair
three endpoints fail, with the same timing session as above:

.. code-block:: text

   u_dispatch/port_header[8]/D    -28.5
   u_dispatch/port_header[7]/D    -25.3
   u_lane2/cand_data[102]         -20.3
   u_lane2/scan_in[0]              +9.2   (first of lane 2's scan ports)

Every residual data bit and every scan port meets. The flow's own figures:

===============================  ==================  ==================
figure                           run 15              run 16
===============================  ==================  ==================
setup before repair              -275.6 ps           -35.3 ps
setup / hold after repair        -269.3 / +2.3 ps    -72.9 / +2.3 ps
TNS after repair                 -1.06 ns            -0.25 ns
===============================  ==================  ==================

The repair makes setup worse in both runs. It resizes and buffers with
estimated parasitics on the nets it changes, and those nets, routed again
at the end, come out slower than estimated.

Runs 17 and 18: the repair after global routing
-----------------------------------------------

Both repeated run 16 on the same tree database at 6 threads, with changes
to ``flow/rdo_top/route_repair.tcl`` (commit 1697b44). In run 16 the setup
repair met every endpoint (+5.4 ps) by removing 19 buffers, resizing 65
cells and adding 6 buffers, and the hold repair added 199 buffers. The loss
came after, once the changed nets were routed again.

===============================  ==========  ==========  ==========
figure                           run 16      run 17      run 18
===============================  ==========  ==========  ==========
changed nets routed              plain       resistance  resistance
                                             -aware      -aware
buffer removal in setup repair   yes         yes         no
setup before repair              -35.3 ps    -35.3 ps    -35.3 ps
setup after repair               -72.9 ps    -72.2 ps    -29.2 ps
TNS after repair                 -0.25 ns    -0.21 ns    -0.136 ns
hold after repair                +2.3 ps     +0.9 ps     +0.9 ps
===============================  ==========  ==========  ==========

Routing the changed nets resistance-aware changed little. Keeping the
buffers did most of it: the removed ones stood on crossings, which the
estimate judges too short. Which endpoints are left after run 18's repair
was not read.

Not done
--------

None of the runs has reached extracted parasitics yet. Run 15's detailed
routing was started at 4 threads and its first iteration left 7,103
violations after about an hour.
