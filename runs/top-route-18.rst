Top run 25: the RTL of 214890d and 204daaa on the views of lane run 12
======================================================================

Run 25 lays the top out on the RTL of commits 214890d and 204daaa (the
first layout of the top on it), with the views and GDS of lane run 12
(``runs/lane-route-12.rst``), at 10 threads, in ``build/flow-top/base``.
Synthesis is that of the same RTL. The run stopped in its ECO stage, so it
has no GDS and no sign-off.

.. code-block:: text

   make RUN=base NUM_CORES=10 finish-top
   make RUN=base NUM_CORES=10 LANE_VIEWS=build/flow-lane/base/views-6_final \
     LANE_GDS=build/flow-lane/base/results/6_final.gds finish-top

The first command ran to global routing; the second, after the changes
below, from the floorplan (the floorplan script had changed) and, after the
second change, from the ECO stage. ``LANE_VIEWS`` on the command line keeps
make from rebuilding the lane.

Attempts
--------

.. code-block:: text

   attempt  flow      outcome
   a        1135f90   global routing ended with 28 gcells of overflow
                      (GRT-0116) at the AXI pins on the south edge, x 276.5
                      to 278.2 um: four pins (s_axi_rready, s_axi_rresp[1:0],
                      s_axi_rvalid) under a VSS M7 strap, with the M6 straps
                      just above the edge. The lane is 0.88 um wider than in
                      lane run 11, and the pin row moved with the channel.
   b        68d5145   AXI pins skip the M7 strap pairs: no overflow; the ECO's
                      first round stopped three moves into its setup repair
                      on GRT-0703 ("No segment was found in the routing that
                      connects to the pin position")
   c        519673c   no buffer removal or pin swap in the ECO's setup
                      repair: round 1 completed; round 2 stopped on EST-0104
                      (inconsistent parasitics state) in repair_design

Commit 6b35a94 makes every ECO round read the extracted parasitics again
before its repair, as the first round did through its resized crossing
drivers; it has not run yet.

Results
-------

From the flow's logs (attempts b and c):

===============================  ======================  ======================
figure                           run 24 (lane run 11)    run 25 (lane run 12)
===============================  ======================  ======================
die                              815.2 x 295.9 um        817.8 x 295.9 um
cells placed (no fill or taps)   n/r                     15,511 (SLVT 14.7%)
setup / hold after the tree      -21.2 / -33.8 ps        -172.5 / +10.0 ps
hold buffers at the tree         2,222                   1,977
global route                     0 overflow, 4.3 min     0 overflow, 7.5 min,
                                                         529,723 um
setup / hold after repair        -7.1 / -5.0 ps          -11.3 / -2.5 ps
detailed route                   0 violations, 39 min,   0 violations after
                                 23.4 GB                 26 iterations, 64 min,
                                                         23.9 GB, 484,182 um
extracted, before the ECO        -8.8 / -38.5 ps         -16.9 / -6.5 ps
ECO round 1                      41 of 42 drivers        30 of 32 drivers
                                 resized, 7 slew         resized, 48 slew
                                 buffers, hold repair    buffers on 38 nets,
                                                         10 cells resized,
                                                         21 hold buffers;
                                                         165 cells new or
                                                         changed, 332 nets
                                                         routed again
extracted, after round 1         +14.0 / +6.9 ps         -3.2 / +6.2 ps
===============================  ======================  ======================

The detailed route shared the machine with lane sign-off 7 for most of its
time. The worst setup path after the tree ends at ``res_ready``, whose
register the repair after global routing brought to within its budget.
After the ECO's first round the one setup miss is lane 2's candidate input
``u_lane2/cand_data[119]`` at -3.2 ps (the next is +0.1 ps); every other
endpoint of ``clk`` and ``aclk`` is met.

Not run
-------

The second ECO round, finishing to GDS and the top's sign-off have not run
on this RTL. The top's figures in the README that come from sign-off are
those of run 24 on the RTL of 0cec87a.
