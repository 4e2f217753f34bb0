Top run 4: the clock tree with four hardened lanes
==================================================

Run 4 took the top of commit 0cec87a (registered residual port) through the
clock tree, with the flow of commits ad4c74d to 6be396c, with the lane views written after the lane's tree
(``LANE_VIEW_SOURCE = 4_cts``, passed as ``LANE_VIEWS=build/flow-lane/base/views-4_cts``).
It took five attempts, each judged on the tree step's own report and on a
timing session of its database (SS unless marked).

========  =====================================  ==========================  =========================
attempt   clock structure                        result after the tree       cause
========  =====================================  ==========================  =========================
a         stock tree, lanes among its sinks      hold -1170 ps, setup -303   aclk 630 ps ahead of clk
b         a, register root shortened, aclk       RSZ-0060 (hold buffers      ungated registers moved
          delayed                                ran out), hold -119 ps      against gated ones
c         a, lane pins delayed, aclk delayed     RSZ-0060, hold -119 ps      gated registers 450 ps
                                                                             ahead of ungated ones
d         lanes off the tree, own drivers,       hold met (+10.0 ps with     scan pins under a
          top roots delayed to the lanes         2,426 buffers), setup -331  channel
e         d with scan pins above T               hold met (+10.0 ps), setup  lane 2 drives its scan
                                                 -241 ps at scan_out[13]     outputs for 10 fF
========  =====================================  ==========================  =========================

In attempt a the tree builder put the four lanes and the top's 38 clock gates
on its macro tree and delayed the register tree to the lanes' largest
insertion with 37 delay buffers (about 650 ps at SS), so the top's ungated
registers sat at 853 ps, the lanes' registers at 798 ps and the gated
registers far earlier. It built ``aclk`` as a tree of its own at 226 ps:

.. code-block:: text

   Startpoint: u_regs/cmd_errors[2]$_SDFFE_PN0P_ (clocked by aclk)
   Endpoint: u_regs/errors_clear[2]$_SDFF_PN0_ (clocked by clk)
                           197.5 ^ u_regs/cmd_errors[2]$_SDFFE_PN0P_/CLK
                           899.7 ^ u_regs/errors_clear[2]$_SDFF_PN0_/CLK
                          -584.5   slack (VIOLATED)

Moving the register root (b) or the lanes' pins (c) left the gated and
ungated registers apart, and scan chains stitched by placement link the two,
so hold repair ran out of buffers at about 3,600 (``[ERROR RSZ-0060] Max
buffer count reached``). In attempt d the lanes leave the tree before it is
built, as the SRAMs do, get a buffer each on the clock port's net, and the
top's clk and aclk roots are delayed by whole buffers until the means agree
(``flow/lib/clock_balance.tcl``):

.. code-block:: text

   clock: clk registers at 370.5 ps, target 764.5 ps, 14 delay buffers added to their root
   ...
   clock: u_lane0 registers at 730.6 ps, 0 delay buffers added
   clock: u_lane2 registers at 732.4 ps, 0 delay buffers added
   clock: clk registers at 738.8 ps, aclk registers at 718.7 ps, 1 delay buffers added to aclk

Hold then closed with 2,426 buffers. The 11 setup endpoints left were the
scan ports of lane 2: every port gets a buffer, T holds the only rows, so
pins under the lane 1 / lane 2 channel were buffered round through T and
lane 2's ``scan_out`` crossed the block twice. Attempt e puts the scan pins on
the north edge above T. That left 5 endpoints, all scan outputs of lane 2,
whose own port buffer now drives 36 fF of top wire instead of the 10 fF
that the lane's constraints give it:

.. code-block:: text

   Startpoint: u_lane2 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: scan_out[13] (output port clocked by clk)
        36.3  219.1 1025.9 1303.0 ^ u_lane2/scan_out[3] (rdo_lane)
        34.7   39.1  146.9 1449.9 ^ place6104/Y (BUFx12f_ASAP7_75t_SL)
                              -221.9   slack (VIOLATED)

The lane's output ports must be sized for the top's wires, which reach about
40 fF for the far lane. That is a change to the lane's flow constraints (its
sign-off load stays the specification's 10 fF), and it needs the lane run
again from synthesis. The flow SDC's multicycle from ``scan_en`` to the
``aclk`` registers was also counted in clk cycles for hold until ``-end`` was
added, which gave a 1.4 ns hold check on every ``aclk`` scan flop's SE.
