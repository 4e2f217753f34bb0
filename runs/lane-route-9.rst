Lane run 9: the array-mapped netlist laid out again
===================================================

Run 9 took the lane from the synthesis of ``runs/lane-synth-7.rst`` through
floorplan, placement, the clock tree and global routing into detailed
routing, on a new machine with an empty build folder, at 8 threads beside
the top's runs 11 and 12 and a CI run. Its outline comes from the cell growth of
0.976 (commit 0bb12f6), and global routing repairs with a 25% slew margin
(``ROUTE_SLEW_MARGIN``, commit 13dbe42).

Stages
------

================================  ===========================================
stage                             result
================================  ===========================================
synthesis (19 min 31 s)           130,306 cells, 15,508 flops, 454 clock
                                  gates, as in lane synthesis 7
floorplan                         264.8 x 142.6 um
global placement (about 32 min)   53.0% of 36,877 um2, in the band of 53 +- 1.5
detailed placement                125,262 cells, 15,452 scan flops in 4
                                  chains of 3,863; LVT 20.8%, RVT 63.5%,
                                  SLVT 15.8%
clock tree (27 min)               setup +5.3 ps, hold -32.3 ps (10 ps margin
                                  included), 15,020 hold buffers
global routing (70 min)           no overflow after 11 extra iterations;
                                  setup +4.7 ps, hold +2.4 ps, TNS 0
================================  ===========================================

Global routing spent 11 min 34 s on pin access and 7 min 21 s routing. The
layers are used as in lane run 5, M2 heavily and M5 hardly at all:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)
   M2       870279    508758    58.46%
   M3      1210898    493015    40.71%
   M4       928657    401130    43.19%
   M5       892515     38312     4.29%
   Total wirelength: 1081215 um, 143,070 nets

The design repair with its slew margin found 115 slews over 240 ps and
added 170 buffers. Setup repair then met the 5 ps margin at 441 endpoints.
Hold repair inserted 1,713 buffers and ran out of iterations with the worst
endpoint (``u_fwd/u_ft0/u_macro/wdata_in[0]``) at +2.4 ps, inside the 10 ps
margin, from its 330th iteration on. It had started at -35.9 ps on
``u_fwd/fetch_macro``'s scan input.

Hold after the tree
-------------------

The clock tree step left hold at -32.3 ps on the scan inputs of
``u_fwd/fetch_lane[0]``, ``fetch_lane[1]`` and ``fetch_macro``, and its
repair stayed at that figure for its last 3,000 iterations. A separate
timing session on ``4_1_cts.odb`` (fast corner, placement parasitics) shows
why: the chain link comes from a flop behind a clock gate, at 302.7 ps,
and the receiving flop's leaf buffer (``clkbuf_leaf_149_clk_regs``) arrives
at 417.9 ps, 113 ps of it in that buffer and its wire. Such a skew between
neighbours on a chain is repaired by hold buffers, which is where most of
the 15,020 went. With global-route parasitics the same endpoints were met
within ten iterations.

Detailed routing
----------------

The detailed router started beside the top's runs 11 and 12 and a CI run.
Its first iteration took 1 h 09 min 31 s and left 62,138 violations, two
thirds of them on M2, with a peak of 40.3 GB:

.. code-block:: text

   Viol/Layer    M1    V1     M2    V2     M3    V3     M4    V4   M5
   EOL            0     0   4357     0    740     0    386     0   18
   Metal Spacing 91     0   1748     0   2230     0   1271     0   42
   Recheck       49     0   8268     0   5343     0   1286     0  120
   Short          0     5   6162   205   1439    34   1272    14   28
   eolKeepOut     0     0  21768     0   2445     0   1849     0   69
   wire length: M2 240,449 um, M3 304,429, M4 280,482, M5 24,017

Lane run 5 had started from 61,492 and needed 22 iterations and 4 h 06 min
alone. Here the second iteration was 60% through after another 50 minutes,
so the router could not finish before the session's end. It was stopped
and started again alone with ``-droute_end_iter 3``, so that a routed
database with its remaining violations is written for a later
``detailed_route`` to continue from. That run was still going when this
record was written.

M5 carries 3% of the wire and M2 holds most of the violations. The layout
picture (``doc/images/lane_placed.png``, drawn from ``5_1_grt.odb``) shows
why the cells crowd: global placement packed them to its target density of
0.62 (0.60 raised by timing-driven repair) against a utilization of 53%, and
left open patches, the largest about 70 x 20 um at the south-west corner.
The next attempt should lower the target density toward the utilization and
hold back part of M2 through ``PRE_GLOBAL_ROUTE_TCL`` (at most 0.35, since
0.50 overflowed in lane run 8), and be judged by its layer use at global
routing before the detailed router starts.

Not done in this run
--------------------

- A trial of a third of M2 held back in global routing gave exactly the
  figures above. The layer adjustments are stored in the database at the
  floorplan, so ``FASTROUTE_TCL`` given to the global-route step alone has
  no effect; such a trial needs the adjustments in ``PRE_GLOBAL_ROUTE_TCL``,
  as lane run 8 had them.
