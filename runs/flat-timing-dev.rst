Clock-tree and flat timing scripts on the databases before routing
==================================================================

The project measures two things that the sign-off command leaves out: the
clock tree's insertion delay and the skew at the port registers of each level
(``scripts/clock_tree.tcl``), and flat timing of the top with its four lanes
and their extracted parasitics (``scripts/flat_timing.tcl``). This record
covers their development. No level had been routed, so every database here is
from placement or from the lane's clock tree stage. The slack figures below
show that the scripts run and fail where they must. They say nothing about
the design's timing.

Databases and commands
----------------------

================================  =====================================================
database                          stage
================================  =====================================================
``build/flow-lane/r3/results``    lane placed (``3_place.odb``), no clock tree
``build/flow-top/r2/results``     top placed on the lane views of run 2, no clock tree
``build/flow-lane/base/results``  lane after the tree (``4_cts.odb``), not routed
================================  =====================================================

The clock-tree script runs in OpenROAD, one corner a session, from the root
of the checkout:

.. code-block:: text

   CLOCK_ODB=build/flow-lane/base/results/4_cts.odb CLOCK_CORNER=slow \
     openroad -no_init -exit scripts/clock_tree.tcl

``CLOCK_CORNER`` is ``slow``, ``fast`` or ``typical``. A top needs
``LANE_VIEWS`` for the lane's Liberty view of the corner, and a routed
database needs its SPEF in ``CLOCK_SPEF``. Before routing the parasitics are
estimated from placement, with the clock wires on M5 as the flow sizes them.

The flat script runs in OpenSTA, one mode and one corner a session:

.. code-block:: text

   FLAT_MODE=func FLAT_CORNER=slow \
   LANE_NETLIST=... TOP_NETLIST=... LANE_SPEF=... TOP_SPEF=... \
   BOUNDARY_SPEF=build/flat/boundary.spef \
     sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl

Without routed netlists we wrote the placed netlists from the two placed
databases the way the flow writes ``6_final.v`` (physical-only cells left
out), and SPEF files from ``estimate_parasitics -placement -spef_file``. Both
were kept out of the repository. ``FLAT_NO_SPEF=1`` runs without parasitics. It
prints a warning and ends with ``FLAT TIMING UNCHECKED`` and exit status 2
at best, so that a run can never pass without SPEF.

Clock tree of the lane
----------------------

On the lane after the tree (``4_cts.odb``, estimated parasitics):

=======  ==========================  ======================  ==================  ============================  ====================
corner   registers (min, mean, max)  SRAM clock pins (mean)  clock gates (mean)  port registers from the mean  worst clock-pin slew
=======  ==========================  ======================  ==================  ============================  ====================
slow     263.4, 301.0, 335.7         323.6                   241.0               -15.7 to +29.8                69.4
fast     151.9, 176.2, 196.3         190.9                   143.6               -9.9 to +17.3                 37.5
typical  191.9, 221.3, 246.6         238.7                   179.0               -12.0 to +22.2                48.1
=======  ==========================  ======================  ==================  ============================  ====================

All figures are in ps. There are 15,497 registers, 12 SRAM clock pins, 455
clock gates and 290 port registers, and 3,000 buffers and inverters in the
tree. All three corners print ``CLOCK TREE PASS``. The slew limit of 60 ps
holds at typical, which is where it applies, and the slow corner is over it
at 69.4 ps. The latest port register at the slow corner sits 29.8 ps after
the mean, so the 30 ps limit has almost no room left.

The mean register arrival is the lane's insertion delay, which the top's
tree must take off at each lane's clk pin (301 ps at slow, 176 ps at fast,
221 ps at typical on these figures). Run on a top, the script prints every
lane pin's arrival and how much earlier it is than the mean of the top's
own registers, so the two can be compared corner by corner.

We read the limit "within 5% of the period or 30 ps of the mean" in its
stricter form. At 909 ps the 5% would allow 45 ps, so the script holds every
port register, on every clock and at every corner, to 30 ps. A port register
is one whose D is reached from an input port, or whose Q reaches an output
port, with no other register between. Arcs that case analysis disables are
not followed, so ``scan_en`` in the functional mode marks none.

Both placed databases fail, as they must without a tree:

.. code-block:: text

   rdo_lane at typical, 3_place.odb, parasitics estimated from placement
   clock buffers and inverters: 0, clock sinks on the port's net: 633
   FAIL clk: port register cand_data_q[0]$_DFF_P_ is -408.0 ps from the mean of clk (limit 30 ps)
   FAIL clock-pin slew 6973.7 ps at cand_data_q[0]$_DFF_P_/CLK over 60 ps
   FAIL rdo_lane has no clock tree (0 clock buffers, 633 sinks on the port's net)
   CLOCK TREE FAIL

The top of run 2 fails the same way, and also shows 58 registers whose clock
pin gets no rising edge:

.. code-block:: text

   FAIL 58 register clock pins get no rising edge, the first u_decide/slot_received[0][0]$_SDFFCE_PN0P_/CLK

They sit behind 11 clock gates in ``u_decide`` and ``u_dispatch`` whose
enable is tied high (TIEHI). OpenSTA passes only the falling edge through an
ICG with ENA or SE held at 1, so these registers are untimed. The flat run
finds the same 58 registers as unconstrained endpoints (their SI pins). A
gate with a constant enable does nothing, and the top's synthesis should not
make it.

Flat timing
-----------

The placed netlists link to 508,707 instances (four lanes of about 123,000
and the top). Reading every lane's SPEF at its instance path and the top's
SPEF left 952 drivers partly annotated:

.. code-block:: text

   Found 12 unannotated drivers.
   Found 952 partially unannotated drivers.
    u_lane0/output524/Y
    ...

These are all the nets that cross a lane's edge, 238 a lane. OpenSTA keeps
such a net as two parasitic networks, the top's and the lane's, and never
joins them. A top driver then sees only the top's part of the wire and none
of the loads inside the lane. A lane's output buffer is worse off. OpenSTA
takes the network stored under the top's net name, which starts at the lane
pin and so does not contain the buffer, and the buffer is timed with its
pin load alone. Flat timing of the paths between lanes and top would have
been optimistic.

``scripts/flat_spef.py`` therefore writes every net that meets a lane pin as
one network under the top's net name, with the lane's nodes given their
instance path. ``flat_timing.tcl`` runs it after reading the other SPEF
files and reads its output last. That took the count to zero:

============================  =================  ===========
drivers                       SPEF as read       with the
                              (lane -path, top)  joined nets
============================  =================  ===========
partially unannotated         952                0
unannotated, with loads       0                  0
unannotated, no load at all   12                 12
============================  =================  ===========

Two nets show what changed (slow corner, rising output):

=================================================  ================  ================
net and driver                                     SPEF as read      joined
=================================================  ================  ================
lane 0 cost_value[0], BUFx2 in the lane            0.53 fF, 21.0 ps  19.7 fF, 71.2 ps
slew at the top's decision register                9.2 ps            264.0 ps
cand_data[0] to lanes 0 and 1, BUFx16f in the top  15.1 fF, 60.5 ps  16.3 fF, 61.1 ps
slew at lane 0's input buffer                      36.1 ps           62.0 ps
=================================================  ================  ================

The load is the effective capacitance that the driver sees. The lane's
output ports are driven by BUFx2 cells sized for the lane's own short wire,
and the 26.6 fF of top wire behind ``cost_value[0]`` gives a slew of 264 ps
at the decision register. This is an estimate from placement, but the lane's
port buffers should be checked against the top's wires once both are routed.

The 12 drivers without a load are unused top inputs (``rt_data[30:28]``,
``s_axi_wdata[31:24]``, ``s_axi_wstrb[3]``), which no SPEF can annotate. The
script leaves out drivers with no load and fails on any other. It also reads
SPEF with a name map. Copies of the two files rewritten with one gave the
same joined nets.

The top's SDC derates only its own SRAM macro for its typical-only view,
so the script gives the lane's register files and rate tables the same 10%.

A second trap showed in shift mode. There ``scan_en`` is 1, so every ICG has
SE at 1 and OpenSTA passes no rising edge through it. The lane alone had
14,063 unconstrained endpoints in shift mode. The script holds SE of every
clock gate at 0 in its own session. The gate is then timed through the same
clock arc, and the unconstrained endpoints fell to the 58 of the tied gates
above.

The four sessions on the placed netlists and estimated SPEF all end with
``FLAT TIMING FAIL`` on the 58 unconstrained endpoints and on slack:

=====  ======  ==============  =============  =======================  ========  ===========
mode   corner  setup WNS (ps)  hold WNS (ps)  unconstrained endpoints  time (s)  memory (GB)
=====  ======  ==============  =============  =======================  ========  ===========
func   slow    -85,580.1       -67,541.7      58                       353       6.8
func   fast    -61,779.2       -54,569.0      58                       406       6.8
shift  slow    -76,489.1       -67,567.0      58                       290       6.7
shift  fast    -52,718.2       -54,592.6      58                       284       6.8
=====  ======  ==============  =============  =======================  ========  ===========

The slack is meaningless here. Neither level has a clock tree in these
netlists, and once the boundary nets are joined the top's clock port drives
the clock nets of all four lanes as one unbuffered network. Each session
took 5 to 7 minutes on 2 threads and at most 6.8 GB of memory. Reading the
SDC is the longest step (2 to 3 minutes), since it measures the mean clock
arrival over every register. Routed SPEF with coupling capacitance will be
larger, so the real runs will take longer.

Failing runs
------------

Each check was seen to fail once:

==========================================  ========================================================  ===========
input                                       printed                                                   exit status
==========================================  ========================================================  ===========
placed lane, no tree                        FAIL rdo_lane has no clock tree, and the skew and slew    1
placed top, tied clock gates                FAIL 58 register clock pins get no rising edge            1
database that is not there                  FAIL no database /nonexistent/4_cts.odb                   1
LANE_SPEF naming a missing file             FAIL no SPEF .../lane_missing.spef                        1
no SPEF named, no FLAT_NO_SPEF              FAIL LANE_SPEF is not set                                 1
lane SPEF with every tenth net left out     FAIL 48360 loaded drivers have no parasitics              1
SPEF as read, before the joined nets        FAIL Found 952 partially unannotated drivers              1
placed top, tied clock gates                FAIL check_setup reports unconstrained endpoints          1
placed netlists                             FAIL setup WNS and FAIL hold WNS                          1
flat_spef.py, a lane that is not there      flat_spef: no top net meets u_lane9                       1
flat_spef.py, the top's SPEF as the lane's  flat_spef: u_lane0:cand_data[105] is no port of the lane  1
==========================================  ========================================================  ===========

The run with holes in the lane's SPEF left 12,090 loaded drivers of each
lane without parasitics, and 95 boundary nets partly annotated where the
port net was among those left out. The row before the joined nets is from
the first version of the script, which printed OpenSTA's own count.

A missing netlist or Liberty file stops the script the same way as a missing
SPEF. That path was not tried separately.

Not run
-------

Nothing routed existed, so neither script has seen a final database,
``6_final.v`` or an extracted SPEF. The top has no database after its tree,
so the comparison of each lane's clk pin with the top's registers has run
only on the placed top, where it is meaningless (every pin at 12,574 ps). The
clock-tree figures of the lane rest on estimated parasitics and on the
typical-only views of the SRAMs. The one run with ``FLAT_NO_SPEF=1``, on
the placed netlists, failed with exit status 1, so its ``UNCHECKED`` ending
has not been seen.
