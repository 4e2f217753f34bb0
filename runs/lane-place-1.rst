Lane run 1: synthesis and placement of the whole lane
=====================================================

The first run of the complete lane (commit 3bf0c90, MULTIPLIERS = 4,
``make place-lane``, 8 threads) took the RTL through synthesis, the scan swap,
floorplan, power grid, global and detailed placement.

==================  =========================================================
stage               result
==================  =========================================================
synthesis           161,502 cells (14,205 flops, 423 clock gates), 11 min
outline             339.552 x 142.560 um (cells 19,770 um2, macros 2,704 um2)
global placement    31 min, utilization 48.5% (target 53 +- 1.5)
detailed placement  163,966 cells, 14,141 scan flops in 4 chains of 3,535
timing (SS, ideal)  WNS -639.8 ps, TNS -620,708 ps, fmax 646 MHz
Vt at placement     LVT 23.1%, RVT 56.6%, SLVT 20.2%
==================  =========================================================

By unit at synthesis:

==============  =======
unit            cells
==============  =======
rdo_fwd_xform   60,661
rdo_inv_xform   70,664
rdo_quant       19,580
rdo_cost         8,317
rdo_level_buf    1,573
lane registers     707
==============  =======

The lane is six times the 26,000 cells that the plan estimated, and three
times the ceiling of 52,000 in its limits. Both transform engines are most of
it. Their shared core holds a 4 x 32 input buffer of 16-bit samples so that
the 32x32 column pass can write in place, 32-wide term and butterfly
registers, and wide selects at its landing and readout. With the area the
outline grew from the plan's 90 um to 340 um, and the top to about 1,040 um
wide, so the lane-to-top wires are far longer than the 250 um that the port
budgets assume.

Failing setup endpoints at detailed placement (``scripts/slack_by_unit.tcl``):

.. code-block:: text

   unit                              endpoints   worst (ps)
   u_fwd/u_core                            565      -303
   u_fwd/u_ft0                              27       -15
   u_inv/u_core                           1401      -640
   u_quant/u_cost                            3       -20
   u_quant/u_decide                          3        -2

The worst path runs from the inverse engine's readout tag through the
butterfly level select, the clip and the result placement into the result
queue (about 1.5 ns of logic). The forward engine fails in its result landing
(a variable shift, then the placement select). RDOQ's one-cycle loop is not
among the failing paths.

Fixes that followed: the engine core was rewritten for area (commit 4ff7454,
engines 46,127 and 54,090 cells, lane 130,248 at synthesis in run 2), and
the lane outline now assumes 1% growth at global placement instead of the
12% seen on a small stand-in, which left this run at 48.5%. The engines' readout
and landing paths were pipelined later (commit 44c75a9). Nothing was routed.
