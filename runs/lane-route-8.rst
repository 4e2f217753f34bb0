Lane run 8: half of M2 held back in global routing (stopped)
============================================================

Run 8 took the lane from the synthesis of ``runs/lane-synth-7.rst`` (commit
002d62b) through floorplan, placement and the clock tree, alone but for CI,
at 8 threads, into global routing with the layer adjustments that commit
added in ``flow/rdo_lane/global_route.tcl``: M2 0.50, M3 and M4 0.25, M5
0.10. Its outline was the 273.0 x 142.6 um one of the old cell growth
(51.4% at global placement), a little roomier than the current one.

Why: in lane run 5 global routing had used 58% of M2 and 4% of M5, and the
detailed router spent 4 h 06 min and 43.9 GB mostly on M2 violations
(``runs/lane-route-5.rst``).

What happened (``5_1_grt`` log, read while it ran):

.. code-block:: text

   Layer  Direction   Original  Derated   Reduction
   M2     Horizontal  1251569    596579   52.33%
   M3     Vertical    1683542   1250815   25.70%
   M4     Horizontal  1289879    958672   25.68%
   M5     Vertical    1242873   1037826   16.50%
   [INFO GRT-0101] Running extra iterations to remove overflow.
   ... 30 extra iterations, GRT-0273 disabled the NDR of 2 clock nets,
   ... and a second series of extra iterations

Pin access took 12 min 22 s. Global routing then ran 85 minutes in all
without clearing its overflow, where run 4's had finished with none. The run
was stopped; no routed database or timing figure was written.

Decision: with only half of M2 the lane's global routing does not fit, so
the adjustment was taken out again and the lane routes with the platform's
0.25 on every layer, as in run 5. The detailed router's time and memory
stay open. A smaller step (M2 0.30 to 0.35 with M5 at 0.10) or a lower
utilization are the next candidates, each to be judged at global routing.
