Lane run 5: detailed routing, the extracted lane and its GDS
============================================================

Run 5 took the global-route database of run 4 (``5_1_grt.odb``, commit
be75f4f) through detailed routing, alone on the machine at 8 threads, then
through the ECO stage with no repair round (commit f5a3b4a: it extracts the
routed lane and reports it), finishing and the GDS.

Detailed routing
----------------

The router converged after 22 iterations, 4 h 06 min in all, with a peak of
43.9 GB:

.. code-block:: text

   iteration   0      1      2     3    4    5    6    7    8    9
   violations  61492  14711  12313 1791 747  452  327  268  174  153
   iteration   10 to 20: 80, 60, 28, 17, 16, 13, 10, 10, 8, 8, 8
   iteration   21: 0
   Elapsed time: 4:06:28[h:]min:sec. ... Peak memory: 43884740KB.

The first three iterations took about 45 min each. The violations were
mostly on M2 (eolKeepOut, EOL, shorts), where global routing had put 58% of
its capacity against 4% of M5's:

.. code-block:: text

   M2   878378   508884   57.93%
   M3  1225139   478275   39.04%
   M4   939480   409212   43.56%
   M5   902091    38896    4.31%

A larger adjustment on M2 (and a smaller one on M5) in the lane's global
routing should shorten this; it needs the lane routed again from global
routing and was not tried in this run. Wire length is 841,916 um with
1,583,297 vias.

The routed lane, extracted
--------------------------

The ECO stage extracted the lane with OpenRCX and read the parasitics at
both corners, with the top's loads and scan budgets of
``flow/rdo_lane/eco.sdc`` on top of the flow constraints. Against global
route (setup -3.1 ps, hold -4.1 ps with the margins) the extraction reads
far worse on setup and on slew:

.. code-block:: text

   worst slack max -60.8
   worst slack min 2.1
   tns max -1767.2
   u_inv/u_core/queue_data[1][129]$_DFFE_PP_/D  1241.19 1302.02  -60.83 (VIOLATED)
   clone32159/A                                  320.00  436.39 -116.39 (VIOLATED)

337 pins exceed the 320 ps slew limit at SS, the worst in the forward
engine's core, and the ten worst setup endpoints are all in the inverse
engine's input queue. The lane has 142,861 cells, 15,497 flops and 455
clock gates, with 13.9% SLVT.

Not done in this run
--------------------

- No repair round: the extracted misses above go to the lane's sign-off as
  they stand. The ECO round now runs ``repair_design`` ahead of
  ``repair_timing``, for the slew misses.
- OpenSTA did not match the four nets ``scan_out[N]_buffer`` from the
  extracted SPEF (``STA-1648 instance scan_out\[0\]_buffer:Y not found``), so
  the ECO stage's report, and the lane views written from ``6_final.spef``,
  time those four nets without parasitics. The views' scan output arcs are
  therefore optimistic.
