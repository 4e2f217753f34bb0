Lane run 4: clock tree and routing
==================================

Run 4 took the placed lane of run 3 (commit 44c75a9) through the clock tree
and global routing (``make route-lane``, 8 threads, flow of commit be75f4f). The SRAMs leave the tree builder and join the register tree
after it, the flow SDC is read again with the port budgets counted from the
tree's mean arrival, and repair runs in the tree's hook.

First attempt: SRAMs on the nearest leaf
----------------------------------------

The first version joined each SRAM's clock pins to the leaf net of its
nearest flop. That leaf then reached across to the macro, so its flops were
clocked about 30 ps late:

.. code-block:: text

   33.8  332.3 ^ u_fwd/coef_rd_data[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                 -28.6   slack (VIOLATED)

Hold repair after global routing reached a hold TNS of -243.9 ps after
iteration 1,580 and then inserted about 1,000 more buffers without changing
it, so the run was stopped. Each SRAM now gets a leaf buffer of its own
beside its pins, driven from the net above that leaf, and the repair after
global routing runs in passes of at most 1,500 iterations
(``flow/lib/route_repair.tcl``). The hold margin went from 15 to 10 ps.

Second attempt
--------------

======================================  ==================  ==================
figure                                  after the tree      after global route
======================================  ==================  ==================
setup WNS at SS (flow, both corners)    +5.0 ps (margin 5)  -3.1 ps
hold WNS (margin 10 ps)                 -7.3 ps             -4.1 ps
hold buffers inserted                   14,589              898
cells (detailed placement count)        141,082             142,861
global route overflow                   n/a                 0 (36.4% of M2-M5)
wire length                             n/a                 1,072,633 um
======================================  ==================  ==================

Clock tree on the global-route database (``scripts/clock_tree.tcl``,
parasitics estimated from placement, clock wires as M5):

.. code-block:: text

   rdo_lane at slow, 5_1_grt.odb, parasitics estimated from placement
   clock buffers and inverters: 3008, clock sinks on the port's net: 0
   clock  sinks                    count   min (ps)  mean (ps)   max (ps)
   clk    registers                15497      263.4      301.1      335.7
   clk    SRAM clock pins             12      311.1      321.0      325.0
   clk    clock gates                455      145.7      241.0      267.6
   clk    port registers             290      -15.8                  29.7   offset from the register mean
   worst clock-pin slew: 43.7 ps at u_fwd/u_ft0/u_macro/wclk (limit 60 ps at typical)
   CLOCK TREE PASS

At FF the mean is 176.3 ps and the port registers lie -10.0 to +17.3 ps
from it, and at TT 221.3 ps and -12.0 to +22.1 ps, with a worst clock-pin
slew of 30.0 ps. The port registers sit within 0.3 ps of the 30 ps limit at
SS, which leaves nothing for routing.

The hold buffers are mostly on scan links between neighbouring flops and on
the lane's inputs, whose budget starts at 0 ps after the mean arrival. Their
number (15,487, about 11% of the lane's cells) is a cost of the 10 ps margin
and of the tree's 70 ps spread.

Detailed routing did not finish. At 8 threads it needs 37 to 42 GB: the
first iteration ended with 47,182 violations after 40 minutes, and the
second had reached 30% (47,632 violations, 41.6 GB) after 16 more when it
was stopped to give the CI run memory. A restart at 4 threads was stopped
too, since it would not have ended in the session. A third start at 8
threads was killed by the kernel's out-of-memory handler at 70% of its first
iteration (36.7 GB resident), when a sign-off run started beside it:

.. code-block:: text

   Out of memory: Killed process 26533 (openroad.bin) total-vm:37442204kB, anon-rss:36738988kB

The global route database (``5_1_grt.odb``) stands, so the next run starts
from detailed routing, alone on the machine. The lane's size, five times the
plan, is what makes its routing this heavy.
