Trial synthesis of the lane units
=================================

We synthesized the four lane units that had landed (rdo_fwd_xform,
rdo_quant, rdo_cost and rdo_level_buf) one by one with the lane's
synthesis settings (``flow/rdo_lane/config.mk``, ``flow/lib/synth.tcl``,
ABC at 909 ps, WC corner, MULTIPLIERS = 4). rdo_inv_xform was not there
yet, so the lane itself could not be synthesized. Counts are from
``scripts/vt_share.py`` on each ``1_2_yosys.v``, before the scan swap.

=============  ======  =====  ===========  ==============  =====  =====  =====
unit           cells   flops  clock gates  cell area um2   LVT    RVT    SLVT
=============  ======  =====  ===========  ==============  =====  =====  =====
rdo_fwd_xform  61,284  5,286  196          6,950           12.7%  61.4%  25.9%
rdo_quant      20,268  2,346  17           2,525           16.2%  58.8%  25.0%
rdo_cost       8,096   876    24           1,033           13.6%  65.9%  20.5%
rdo_level_buf  1,531   318    6            174             22.9%  63.0%  14.1%
=============  ======  =====  ===========  ==============  =====  =====  =====

The forward engine alone is more than twice the 26,000 cells planned for
a whole lane. Its module totals from the Yosys report:

.. code-block:: text

   rdo_xform_core (own logic)     34071 cells   4016.9 um2
   rdo_xform_butterfly             8642 cells    915.3 um2
   rdo_xform_mac, 4 copies         3281 cells    346.3 um2 each
   rdo_xform_schedule, 4 copies  473-550 cells  50-57 um2 each
   rdo_xform_queue                 2373 cells    329.8 um2

If rdo_inv_xform shares rdo_xform_core, a lane comes to roughly 150,000
cells and 18,000 um2 of cells, against the ceiling of 52,000 cells in the
lane's limits. At 53% and the fixed height of 142.56 um the lane outline
would be about 300 um wide instead of 90 um, and the top about 920 um
wide, so the lane-to-top wires would far exceed the 250 um that the port
budgets assume. The cause is in rdo_xform_core's own logic, which is for
the transform engines' owners to look at. Nothing was placed with these
units, and timing was not looked at.
