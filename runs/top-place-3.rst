Top run 3: registered residual port and pre-read best costs
============================================================

Run 2 left the top at -471 ps, nearly all of it in dispatch, which took the
``res_`` header into its framing and lane choice before any register. Run 3
(commit 0cec87a without the scan pin move, placed as ``make place-top
RUN=toptime LANE_VIEWS=build/flow-lane/r2/views``, 8 threads) has every
``res_`` input loaded into a port register with no gate in front,
``res_ready`` driven from a register one beat ahead, and the decision reading
each lane's best cost for its slot a cycle before the costs arrive. A first
version with a standard skid buffer failed twice: the port took a TU's first
beat before there was room for it, so a candidate held ``res_`` for 24.6
cycles against the limit of 24, and even one gate between ``res_valid`` and a
register cost 94 ps.

Failing setup endpoints by unit (``scripts/slack_by_unit.tcl``, functional
SDC, ideal clocks, placement parasitics, lane views of run 2):

=========================  =====================  =====================
unit                       run 2                  run 3
=========================  =====================  =====================
u_dispatch                 124, -471.1 ps         0 (worst +24.2 ps)
u_decide                   5, -144.6 ps           0 (worst +198.6 ps)
lane 2 ``scan_in`` pins    3, -114.7 ps           3, -67.1 ps
``res_ready`` output       1, -26.8 ps            0 (worst +83.5 ps)
WNS / TNS                  -471.1 ps / -29.0 ns   -67.1 ps / -0.153 ns
cells at synthesis         13,071                 14,359
cells at placement         14,785                 15,194
SLVT at placement          20.6%                  15.4%
=========================  =====================  =====================

The three endpoints left are the top's ``scan_in[10,11,13]`` ports, which run
straight to lane 2's ``scan_in`` pins with no logic between. The pins sat on
the south edge beside the AXI pins at x = 282 um, and lane 2's port window is
at x = 556 um, so with no repeater allowed over a lane the route went round
through the top region (about 460 um). Commit 0cec87a moves lane 2's scan
pins to the foot of the lane 1 / lane 2 channel, below its port window; that
placement has not been run yet.

The growth in cells is dispatch's two sets of 194 port and skid registers
(+926 cells) and the decision's best-cost registers (+445), against about
12,000 planned. The bench passed on this RTL (all twelve runs, workload
``cycles_per_8x8 96``, ``res_beats_per_8x8 8``) and mutants at the top caught
28 of 30 and 20 of 20 in control. The survivors are
``rdo_quant_decide.sv:180`` and ``rdo_event_count.sv:28``. Hold, the FF
corner, the clock tree and routing were not run here.

The run 2 lane views gave the lane's outputs a clock-to-output of -1525 ps,
from the ideal clock of a placed view, so paths from the lanes into the top
read about 2,100 ps of slack that they don't have. Views written after the
lane's clock tree (``LANE_VIEW_SOURCE = 4_cts``) give 662 ps at SS for
``cost_valid``, which the next top run uses.
