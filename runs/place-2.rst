Run 2: lane and top through placement
=====================================

The second run took the lane with the smaller transform engines (RTL of
commit 4ff7454, outline rule of commit 3f27ed4) through placement, wrote its
abstract and timing views from ``3_place``, and placed the L-shaped top with
four copies of it (``make place-lane views-lane place-top RUN=r2``, 8
threads). The top's synthesis and placement used the lane views of this run.

============================  ==================  ==================
figure                        lane                top
============================  ==================  ==================
cells at synthesis            130,248             13,071 of its own
cells at placement            135,758             14,785
scan flops, clock gates       14,055, 455         2,439, 53
outline (um)                  267.840 x 142.560   824.256 x 295.920, notch from (412.128, 147.960)
utilization at GP             53.7% (53 +- 1.5)   n/a
global placement              28 min              under 5 min
WNS, func SDC (ps)            -610.7              -471.1
TNS, func SDC (ns)            -402.6              -29.0
SLVT at placement             18.0%               20.6%
channels                      n/a                 10.37 and 10.80 um, no rows
============================  ==================  ==================

Failing setup endpoints by unit with the functional SDC
(``scripts/slack_by_unit.tcl``, ideal clocks, placement parasitics):

.. code-block:: text

   lane                              endpoints   worst (ps)
   u_fwd/u_core                            322       -233.1
   u_fwd/u_ft0                               7        -14.7
   u_fwd/u_ft1                              35        -23.8
   u_inv/u_core                           1017       -610.7
   u_quant/u_cost                            7        -11.3
   u_quant/u_decide                          5         -9.3

   top                               endpoints   worst (ps)
   u_dispatch                              124       -471.1
   u_decide                                  5       -144.6
   u_lane2 (lane inputs)                     3       -114.7
   output port                               1        -26.8

The lane still fails in the inverse engine's readout and the forward engine's
result landing, both of which need pipelining. The top fails from the
``res_`` inputs (360 ps of input delay) through dispatch's framing and lane
choice, which take the header before any register, in the decision's
compare, and on three inputs of the far lane across the 824 um wide top. The
flow's own report at the top shows -590 ps because its SDC leaves
``scan_en`` free, so it also times ``scan_en`` into the registers, which
neither mode has.

``scripts/check_floorplan.py`` passes on the lane's global placement (53.7%,
348 pins in the port window on M4, macros in their columns facing rows,
14,055 scan flops in four chains) and on the top's placement (channels,
pin sides, winner macros facing rows, top layer M7). Nothing was routed.
