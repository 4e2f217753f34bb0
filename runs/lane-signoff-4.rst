Lane sign-off 4: run 10e with every net routed
==============================================

The full sign-off of the lane, ``signoff run signoff/rdo_lane.toml -j 4
--record``, on lane run 10e as the fixed ECO flavor round of commit c0dd402
wrote it: the round's 40 swaps applied again to the routed database, every
signal net routed (FLW-965), GDS and views written again. The pending rows
rdo_lane:power, :ir, :rtl, :parasitics and :slack had been removed
beforehand, and rows for clocks and the new slew figures written. The run
took 8,652 s, to its mutants check, beside a top routing run and CI
trials; the checks' own times are below.

Checks
------

.. code-block:: text

   PASS  lock         2 of 2
   PASS  design       14 of 14
   OPEN  size         1 of 2     1.1896e+05 cells (at most 78000), buffers and ties aside
   PASS  structure    7 of 7
   PASS  placement    4 of 4
   PASS  lvs          7 of 7     1,361 s
   PASS  crossings    2 of 2
   PASS  grid         7 of 7
   PASS  equiv        6 of 6
   PASS  rtl          7 of 7     14 of 47,512 compare points rest on 20,000 random cycles
   PASS  power        3 of 3
   PASS  bench        15 of 15
   OPEN  electrical   7 of 13    slew/func/SS: 172 pins over, worst
                                 u_fwd/u_core/g_mac[3].u_mac/_5796_/A 0.4408 ns (at most 0.32);
                                 TT 144 pins, FF 163 pins (worst 0.4705 ns); the same in shift
   PASS  parasitics   3 of 3
   PASS  slack        36 of 36   setup and hold, SS, TT and FF, func and shift
   PASS  corners      11 of 11
   PASS  coverage     3 of 3
   PASS  macros       15 of 15
   PASS  ir           2 of 2
   PASS  exceptions   3 of 3
   PASS  constrained  19 of 19
   OPEN  clocks       8 of 10    slew/func/TT: 117.97 ps (at most 60),
                                 u_inv/u_core/queue_data[0][33]$_DFFE_PP_/CLK; 11 of 15452 pins over
   PASS  sdc          20 of 20
   PASS  routing      5 of 5
   PASS  gatesim      24 of 24
   PASS  drc          3 of 3

Against sign-off 3, the fix of the flavor round closed routing, lvs and
parasitics (111 nets had been open) and the hold miss of -3.5 ps at FF.
The slew count rose from 124 to 172 pins at SS with the same worst pin:
in sign-off 3 the 111 open nets had no parasitics and so no slew.

The project's clock-tree script (``scripts/clock_tree.tcl``, one corner a
session, on ``6_final.odb`` and ``6_final.spef``) agrees on the clock
slew: 118.0 ps at TT on the same pin, port registers -18.7 to +21.9 ps
from the register mean at SS (limit 30 ps), mean insertion 419.4 ps at SS,
256.1 ps at FF and 313.8 ps at TT.

Verdict and figures
-------------------

``SIGNOFF OPEN rdo_lane (not signed off): 25 passed; open: size, clocks,
electrical``. The figures written to ``runs/signoff.csv`` include setup
slack +5.2 ps and hold slack +3.2 ps (64,250 timed endpoints), 95.16 mW at
TT on the workload, 918,460 um of wire and 17,907 um2 of cells. IR drop
read 0.56% on VDD (3.94 mV at clkbuf_macro_4) and 0.58% on VSS (4.04 mV at
u_quant/u_gt1/u_macro), against 1%.
