Top run 24: the narrowed M6 pair, routed and signed off
=======================================================

Run 24 took the top from its floorplan to GDS with the flow of commit
63bc7fb, on the views of lane run 11 (``build/views/lane11``), at 4
threads to global routing and 12 threads after it. Synthesis is that of
commit 3e76ae6, as in run 23. The run checks the grid that commit 7ecd7f4
drew after top sign-off 3 failed M6.W.2: the M6 supply pair across every
lane's middle is 0.624 um wide instead of 1.2 um, with VSS centred on the
middle (``runs/top-route-16.rst``). The ECO may now run a second round
when the first leaves a miss (``ECO_ROUNDS = 2``). It did not need one.

.. code-block:: text

   make RUN=r24 LANE_VIEWS=build/views/lane11 NUM_CORES=12 \
     LANE_GDS=build/flow-lane/base/results/6_final.gds finish-top

The run was made in ``build/flow-top/r24`` and moved to
``build/flow-top/base`` for sign-off, which reads that folder.

Results
-------

The flow, from its own logs:

===============================  ======================  ======================
figure                           run 23                  run 24
===============================  ======================  ======================
setup / hold after the tree      -38.2 / +10.0 ps        -21.2 / -33.8 ps
hold buffers at the tree         2,110                   2,222
global route                     0 overflow              0 overflow, 4.3 min
setup / hold after repair        -0.3 / -4.4 ps          -7.1 / -5.0 ps
detailed route                   0 violations, 40 min,   0 violations, 39 min,
                                 23.9 GB                 23.4 GB
wire length (detailed route)     433,191 um              396,601 um
extracted, before the ECO        -11.6 / -23.6 ps        -8.8 / -38.5 ps
ECO                              72 of 74 drivers        41 of 42 drivers
                                 resized, 9 slew and     resized, 7 slew
                                 25 hold buffers         buffers, hold repair
extracted, after the ECO         -68.2 / -2.6 ps         +14.0 / +6.9 ps
cells final (no fill or taps)    18,639 (SLVT 14.0%)     18,767 (SLVT 13.7%)
===============================  ======================  ======================

The hold misses before the ECO are the residual capture registers at FF
(u_dispatch/port_header[19] at -38.5 ps), whose later clock leaves the
residual inputs' hold short; the ECO's hold repair met them in one round.
The ECO's design repair put its seven buffers on six nets in T, none on a
residual path this time, so the setup loss of run 23 did not recur.

Top sign-off 4
--------------

``signoff run signoff/rdo_top.toml -j 12 --record --out
build/signoff/rdo_top-4`` on run 24, with the pending list of commit
63bc7fb, and sign-off 5 with that of 2ac9bdc:

=======================  ===========================  ===========================
item                     sign-off 3 (run 23)          sign-offs 4 and 5 (run 24)
=======================  ===========================  ===========================
DRC                      FAIL, M6.W.2 (4 markers)     passed (M6.W.2 clean)
IR drop, VDD / VSS       1.41% / 1.82%                1.41% / 1.45%
slew over 320 ps at SS   138 pins, worst 925.7 ps     131 pins, worst 753.0 ps
setup at SS              -70.3 ps, 1 endpoint         met
hold at FF               -2.6 ps, 1 endpoint          met
port registers at SS     80.9 ps from the mean        81.5 ps from the mean
clock pin slew at TT     73.4 ps on 2 pins            passed
=======================  ===========================  ===========================

Sign-off 4 read ``SIGNOFF FAIL`` only on its pending list: nothing failed
under the ``rdo_top:drc`` and ``rdo_top:slack`` rows, and sign-off asked
for both to be removed. They were (commit 2ac9bdc), and sign-off 5 ran
again on the same layout with ``--record --out build/signoff/rdo_top-5``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 52 s
   PASS  drc          3 of 3 items passed, 2971 s
   SIGNOFF OPEN rdo_top (not signed off): 26 passed; open: clocks,
     electrical, levels; not applicable: frozen, antenna, rebuilt, faults,
     record

Setup and hold pass in both modes at SS, TT and FF. LVS, routing,
equivalence, gate-level runs, coverage, mutants and power (400.1 mW) pass
as before. The three open items are the crossing slew, the port skew of
the residual capture registers and the lane's size, each in
``signoff/pending``.

The 131 slew pins lie on 130 nets, classified by driver in OpenSTA on
the final database and parasitics: 93 driven by lane 2's outputs, 36
residual inputs over lane 3 (worst res_header[22], 753.0 ps at its first
buffer) and one net in T behind a BUFx2 (328.1 ps). The clk port buffer's
net and the candidate wires from T to lane 2 are no longer among them.
The wire length fell by 8% against run 23; which layers the crossings
took was not compared.

The project's own checks on run 24
----------------------------------

- ``scripts/scan_shift.py`` at the top: 18 chains (the top's own and the
  lanes' through the top), every one shifted without a mismatch (PASS).
- ``scripts/clock_tree.tcl``: the lane clk pins arrive 313.5 to 326.1 ps
  before the top's register mean at TT (the lane's mean insertion is
  321.9 ps). It fails on the residual capture registers (+60.1 ps at TT,
  +81.5 ps at SS, limit 30 ps) and on 115.8 ps of slew at lane 2's clk
  pin at TT (108.9 ps in run 22). Sign-off's clock slew item counts the
  registers' and macros' clock pins and passes.
- ``scripts/flat_timing.tcl`` (both netlists, each lane's SPEF at its
  instance): func at SS misses setup by 142.0 ps (TNS -2,314.7 ps) on lane
  2's candidate inputs, where the top's sign-off through the lane's
  Liberty view passes. The worst path's crossing wire (88.1 fF behind a
  BUFx6f in T) ends on a chain of hold buffers inside lane 2, whose first
  BUFx2 takes 575.6 ps from the slow transition. Hold misses by 20.5 ps
  at SS in the top's own residual paths (res_data[113]), where flat
  timing's mean clock arrival, taken over the lanes' registers too, sits
  earlier than sign-off's. FF passes in both modes (+176.0 and +1.2 ps in
  func).

Probe: the drivers of lane 2's candidate inputs
-----------------------------------------------

A copy of the flat timing script (func, SS, kept out of the repository)
resized every top-level driver of lane 2's 128 candidate inputs to a
BUFx16f or INVx13 of its flavor before reporting. The worst path gained
21.0 ps (-142.0 to -121.0 ps) and the TNS halved (-2,314.7 to
-1,274.9 ps). The driver is not the cause. Each candidate bit is one top
net to three lanes' pins (cand_data[83]: 84.5 fF, 9.9 kOhm over all its
branches in the top's SPEF), so lane 2's end sits behind the other lanes'
wires. Giving each lane its own branch and driver in T is the change this
points to. It has not been tried.
