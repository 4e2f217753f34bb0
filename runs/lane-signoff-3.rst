Lane sign-off 3: run 10e as first finished, 111 nets open
========================================================

The full sign-off of the lane, ``signoff run signoff/rdo_lane.toml -j 4
--record``, on the database of lane run 10e as its flow (commit c9d838a)
first wrote it: detailed route, one ECO flavor round, GDS. It took about
107 minutes and ended in SIGNOFF FAIL.

Checks
------

Passed: lock, design, bench, coverage, mutants, gatesim, equiv, structure,
crossings, placement, macros, grid, drc (3 of 3), corners, sdc,
constrained, exceptions and goals. Not applicable: frozen, antenna,
rebuilt, levels, faults and record.

Failed or open, with the checks' own words:

.. code-block:: text

   rtl        fail  nothing fails under the pending row rdo_lane:rtl: remove the row
   power      fail  nothing fails under the pending row rdo_lane:power: remove the row
   ir         fail  nothing fails under the pending row rdo_lane:ir: remove the row
   routing    fail  opens: 111 of 133595 signal nets open: scan_out_3_chain ...
   lvs        fail  opens: 111 of 133597 nets open: scan_out_3_chain ...
   parasitics open  SS: 111 of 133539 loaded nets have no or partial parasitics
   slack      open  hold/func/FF: -0.00348 ns, ...placing_value[83]$_DFFE_PP_/QN
                    to u_inv/u_core/queue_data[0][127]$_DFFE_PP_/D
   clocks     fail  slew/func/TT: 117.76 ps (at most 60),
                    u_inv/u_core/queue_data[0][33]$_DFFE_PP_/CLK; 11 of 15452 pins over
   electrical open  slew/func/SS: 124 pins over; worst
                    u_fwd/u_core/g_mac[3].u_mac/_5796_/A 0.4408 ns (at most 0.32)
   size       open  1.1896e+05 cells (at most 78000), buffers and ties aside

Setup passed at every corner and mode. The rows rdo_lane:rtl, :power and
:ir were removed from ``signoff/pending`` afterwards, since every item of
those checks passed.

Causes found
------------

- The 111 opens: the ECO flavor round wraps the resizer in ``global_route
  -start_incremental`` and ``-end_incremental``. Ending it removed the
  detailed wires of every net on a swapped cell. 5_3_fillcell.odb had every
  signal net routed. The fix (commit c0dd402) applies the round's swaps
  again by ``swapMaster`` to 5_3_fillcell.odb in a session of its own, and
  stops the stage (FLW-964) if a signal net with two pins or more has no
  wire; that check fails on the old database with 111 nets.
- On the database from the fixed flow, ``signoff run --only
  lvs,parasitics,slack,electrical`` (a temporary copy of the toml pointing
  at it) gave lvs PASS 7/7, parasitics PASS 3/3 and slack PASS 36/36;
  electrical still failed on slew, about 124 pins.
- The slew misses lie on five nets of placement-time resizer buffers, read
  in OpenSTA at TT with the sign-off's SPEF (``u_fwd/u_core/g_mac[3].u_mac/
  place18160``, a BUFx10 with 110 sinks, 77 of them over; the same net in
  ``g_mac[0]`` with 89 sinks, 46 over; three smaller nets in ``u_inv`` and
  ``u_fwd``). The driver's own slew was 25 ps and its sinks read 440 ps:
  the wire, not the driver, sets it.
- The clock-slew pins are the sinks of one leaf,
  ``clknet_2_3_0_u_inv/u_core/_28445_`` (a BUFx8 and 9 flops over 72 um,
  31 fF of wire). Its driver's slew was 46 ps and its sinks read 100 to
  118 ps. With a BUFx16f in its place they still read 90 to 108 ps, so a
  larger driver is no cure.
