Top run 9: detailed routing with the final lane views
=====================================================

Run 9 built the top from its floorplan with the views of the finished lane
(``LANE_VIEWS=build/flow-lane/base/views-6_final``, written after the lane's
second finish, commit 41a3941), 8 threads, beside the lane's second
sign-off run. The ECO round and finishing were still running when this
record was written, so the top has no GDS and no sign-off run yet.

=======================================  =================  ========================
figure                                   value              from
=======================================  =================  ========================
lane registers at the top, SS            643 to 648 ps      tree step (was 726 to 732
                                                            with the views after the
                                                            lane's tree)
setup / hold after the tree              -88.1 / +10.0 ps   tree step, 1,412 hold
                                                            buffers
setup / hold after global route          -199.2 / -7.2 ps   global route, estimated
detailed route                           2 violations       49 iterations, 42 min,
                                                            19.3 GB
setup / hold, extracted                  -95.5 / +1.2 ps    ECO stage, before repair
=======================================  =================  ========================

The router went from 7,727 violations to 2 in seven iterations and then ran
to its limit of 64 without clearing the last two. They are left to the DRC
check and the ECO round's routing.

The extracted top misses setup at three places:

.. code-block:: text

   u_dispatch/port_header[5]$_DFF_P_/D   1432.55 1528.05  -95.50 (VIOLATED)
   u_lane2/scan_in[3] (rdo_lane)         1341.29 1406.81  -65.52 (VIOLATED)
   scan_out[11] (output)                 1249.70 1303.96  -54.26 (VIOLATED)

The residual pins now stand over 117 um of lane 3's west edge, so the
lowest of them are about 270 um of M6 away from the dispatch registers in
T. Spreading them cleared the congestion at the pins (``top-route-5.rst``)
and lengthened these inputs. The scan ports of lane 2 still miss by 54 to
66 ps with the lane as routed, before its ECO sizes the outputs for the
top's wires. The ECO round's repair (363 cells new or changed, 587 nets
routed again) had not finished.
