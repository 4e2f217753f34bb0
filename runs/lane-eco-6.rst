Lane ECO 6: one repair round on the routed lane, without routing
================================================================

Run 6 took the routed lane of run 5 (``5_3_fillcell.odb``, commit f5a3b4a's
netlist) through the ECO stage of ``flow/lib/eco.tcl`` as it stands in the
commit of this record, with ``ECO_ROUNDS = 1``, then through finishing, the
GDS and the lane views (LEF and slow, fast and typical Liberty). The figures
below are from the stage's own report (extracted parasitics, flow margins of
5 and 10 ps, the top's loads and scan budgets of ``flow/rdo_lane/eco.sdc``).
The build of this run was lost with its machine; its logs are not kept.

What the run decided
--------------------

1. The scan stitch's bracketed names (``scan_out[0]_buffer``,
   ``scan_out[0]_chain``) are renamed without brackets before the first
   extraction (message FLW-0952, 8 objects in the lane). The SPEF then names
   them as the timing tool does, and the four scan output nets get their
   parasitics.
2. With those parasitics read, the lane's worst setup endpoint before the
   round was ``scan_out[3]`` at -314.3 ps against the 580 ps output delay of
   ``eco.sdc``; in run 5 it had been timed without parasitics and hidden.
   Internal endpoints read -60.8 ps as in run 5.
3. A first trial of the round with routing (``ECO_ROUTING = 1``: repair,
   legalization, incremental detailed routing) was stopped by the machine's
   memory: the detailed router had reached 37 GB after 5 min 47 s of its
   first iteration, as in run 5 (43.9 GB peak). An ECO round with routing
   cannot run on the lane on this machine, so ``ECO_ROUTING = 0`` was added:
   the round swaps cells for a faster threshold flavor of the same footprint
   and leaves every wire as routed.
4. In a second trial the swap also reached registers, and hold on one scan
   input went to -0.15 ns. Registers are now kept out of the swap
   (``set_dont_touch`` on ``all_registers`` during ``repair_timing``).
5. The global router must be started incrementally around the swaps: without
   ``global_route -start_incremental`` OpenROAD crashed in ``addDirtyNet``
   on the first ``swapMaster``.

Result of the round
-------------------

.. code-block:: text

   before the round   setup -314.3 ps (scan_out[3]), internal -60.8 ps
   after the round    every internal endpoint met, worst +5.1 ps
                      scan_out[3] -258.7 ps against eco.sdc's 580 ps
                      hold +2.1 ps
   repair_timing      92 cells swapped to a faster flavor
   slew drivers       28 of 29 drivers of slew misses swapped to SLVT

Against the sign-off's own scan output budget of 300 ps, ``scan_out[3]``
would be about +21 ps; this is an estimate from the two budgets, not a run.
The slews stay over the 320 ps limit (worst 436 ps): the nets are long and
heavily loaded, so a faster driver flavor does not bring them under, and
they need buffers, which need routing.

Not done in this run
--------------------

- The lane's third sign-off run, on this run's GDS, was stopped in DRC when
  the machine stopped; it has not run again.
- This run's netlist is from the synthesis before the array mapping of
  ``flow/lib/synth.tcl``; the lane must be built again from synthesis.
