Top run 23: the grid where the lanes draw, the clk port buffer and crossing drivers
===================================================================================

Run 23 took the top from its floorplan to GDS with the flow of commit
2fe58a2, at 12 threads, on the views of lane run 11
(``build/views/lane11``). Synthesis is that of commit 3e76ae6. It answers
four misses of top sign-off 1 (``runs/top-route-15.rst``): IR drop, the
clk port's slew, the slew behind weak drivers in T, and hold between clk
and aclk in shift mode.

.. code-block:: text

   make RUN=base LANE_VIEWS=build/views/lane11 NUM_CORES=12 finish-top

IR drop: where the lanes' current enters
----------------------------------------

Sign-off 1 read 6.48% on VDD and 6.66% on VSS, worst at the lanes. Its IR
script was run again by hand on run 22's final database with
``write_pg_spice`` added. The netlist shows how the analysis takes a
hardened block: each lane's whole current (94.8 mW, about 135 mA) enters
one node, joined by 1 mOhm to the middle of each of its 49 M5 supply
straps (y = 71.28 um in the lane):

.. code-block:: text

   R24 ITermNode_M1_132444_71280 Node_M5_132444_71280 R=1.000000e-03
   R706894 Node_M5_132444_65684 Node_M5_132444_71280 R=2.159123e+01
   R706896 Node_M5_132444_71280 Node_M5_132444_76484 R=2.007877e+01

From that point each strap runs 5.4 um of 0.12 um M5 to the nearest M6
strap, about 10 Ohm both ways together, at 2.76 mA a strap: some 28 mV of
the 45 mV lost. The real lane draws its current along the whole strap
through its rails, so the figure is the analysis's model more than the
lane's, but sign-off judges that model. The grid was therefore made
strong where the model feeds the lanes. Each variant below was built by
``pdngen`` on run 22's final database and solved with sign-off's own IR
script and the same cell powers (about two minutes each):

=========================================================  ======  ======
grid (changes to run 22's)                                 VDD     VSS
=========================================================  ======  ======
run 22 (rebuilt, as sign-off 1)                            6.48%   6.66%
0.288 um M6 pair across every lane's middle                2.96%   3.20%
the same at 1.2 um                                         3.15%   2.98%
1.2 um pair, a VSS M8 strap over each lane's middle        2.13%   2.77%
and a second set of M7 straps (5.4 um a net)               1.86%   2.39%
and M8 at 2.0 um                                           1.81%   2.31%
and M9 at 2.0 um (bumps placed again on its straps)        1.68%   2.16%
and M9 at a 4.8 um pitch                                   1.59%   1.93%
and M8 at a 4.792 um pitch, 1.98 um (run 23's grid)        1.41%   1.83%
0.624 um pair, VSS centred (the flow's grid; see below)    1.42%   1.45%
=========================================================  ======  ======

The M8 pitch of 4.792 um is a 32nd of the 153.36 um between the two lane
rows, so one VSS strap lies over the middle of all four lanes and a VDD
strap beside it. The bumps are those of before (16 um pads, 50 um a rail)
and ``signoff/rdo_top.bumps.toml`` was written again from the new M9
straps. VSS stays worse than VDD because the lane row along the bottom has
two rows of VSS bumps against three of VDD. The new M8 and M9 straps stand
0.4 um apart like the old ones, which the technology LEF's spacing table
would want at 1.0 um for wires over 1 um wide; sign-off's DRC of run 22
passed the old ones at 0.4 um.

Other changes
-------------

- The clk port now drives one BUFx12f in the nearest row (5.3 um away),
  which drives the five pins that the port drove (four lane drivers and
  the top's tree). The port's wire read 347.6 ps of slew in sign-off 1.
- The ECO makes each top-level driver of a kept crossing net that is over
  the slew limit a BUFx16f or INVx13 of its flavor. A probe in OpenSTA on
  run 22's final database and parasitics took the slew at six such far ends down by
  141 to 196 ps each, not all of them under the limit.
- The flow repairs hold between clk and aclk with the shift mode's 58 ps
  (``flow/rdo_top/flow_tree.sdc``).

Results
-------

The flow, at 12 threads, from its own logs:

===============================  ====================  ====================
figure                           run 22                run 23
===============================  ====================  ====================
setup / hold after the tree      -80.8 / +10.0 ps      -38.2 / +10.0 ps
hold buffers at the tree         1,803                 2,110
global route                     0 overflow            0 overflow, 8.5 min
setup / hold after repair        +6.2 / -6.2 ps        -0.3 / -4.4 ps
detailed route                   0 violations, 52 min  0 violations, 40 min,
                                 (8 threads)           23.9 GB (12 threads)
extracted, before the ECO        n/r                   -11.6 / -23.6 ps
ECO                              209 hold buffers      72 of 74 drivers
                                                       resized, 9 slew and
                                                       25 hold buffers
extracted, after the ECO         +18.4 / +9.4 ps       -68.2 / -2.6 ps
cells final (no fill or taps)    18,167                18,639 (SLVT 14.0%)
===============================  ====================  ====================

The first ECO stopped on EST-0104 (inconsistent parasitics state) in the
design repair that followed the resized drivers: ``replace_cell`` had left
the resizer's parasitics behind. The ECO now estimates afresh and reads the
extracted SPEF of each corner again after resizing (commit f34a8b5). After
the finish, the flow's ``gds`` target followed file dates back to synthesis,
since the checkout was newer than the stored results, and started the top
over. It was stopped in placement. The synthesis netlist it wrote again was
byte for byte the one of before, and the finished database, parasitics and
netlist of run 23 were untouched. The Makefile now uses ``do-gds``.

Top sign-off 3
--------------

``signoff run signoff/rdo_top.toml -j 12 --record --out
build/signoff/rdo_top-3`` on run 23, with the pending list of commit
2fe58a2 (sign-off 1 and 2 are in ``runs/top-route-15.rst``). It reads
``SIGNOFF FAIL`` on drc and on ir, the latter only because the IR row was
still pending:

=======================  ======================  ===========================
item                     sign-off 1 (run 22)     sign-off 3 (run 23)
=======================  ======================  ===========================
IR drop, VDD / VSS       6.48% / 6.66%           1.41% / 1.82%, PASS
slew over 320 ps at SS   150 pins, worst 703.5   138 pins, worst 925.7 ps
setup at SS              +16.0 ps                -70.3 ps, 1 endpoint
hold at FF               -19.9 ps (shift, 7)     -2.6 ps (both modes, 1)
port registers at SS     75.2 ps from the mean   80.9 ps from the mean
clock pin slew at TT     passed                  73.4 ps on 2 pins
DRC                      PASS                    FAIL, M6.W.2 (4 markers)
=======================  ======================  ===========================

LVS, routing, equivalence, gate-level runs, coverage, mutants, power and
the other checks pass as before. The IR row of ``signoff/pending`` was
removed, as sign-off asked. DRC failed on one rule that stock blocks do
not break:

.. code-block:: text

   FAIL  drc  3 of 4 items passed, 2936 s
     fail rule/M6.W.2: 4 of 'Max. vertical width of M6 : 640nm' at
     (203.77, 223.58) in rdo_top, (202.99, 224.88) in rdo_top,
     (407.59, 70.22) in rdo_top and 1 more

All four markers lie on the new 1.2 um M6 pair; the deck ran on 492 of
the die's 2,460 windows, so there are more. The wider variants of the
table above were chosen without this rule. The flow now draws the pair at
0.624 um with VSS centred on the lane middles. Built by ``pdngen`` on run
23's final database and solved with sign-off 3's own IR script and cell
powers, that grid reads 1.42% on VDD and 1.45% on VSS (the run 23 grid
reads 1.41% and 1.83% the same way, as in sign-off). It has not been
routed or signed off; the miss stands in ``signoff/pending`` as
``rdo_top:drc`` until it is.

The wire length grew from 375,808 um in run 22 to 432,809 um (sign-off's
figures in ``runs/signoff.csv``).

The 138 slew pins are on 138 nets: 99 driven by lane outputs (98 of lane
2, whose level, cost and ready wires cross lane 1 to T), 36 residual
inputs over lane 3, the clk buffer's net and two candidate wires from T to
lane 2. In run 22, 25 of the 150 nets had a driver in T; in run 23 two do,
so the larger drivers did what they could. The clk buffer did not: its
net to the four lane clock drivers reads 367.6 ps, where the port's own
net read 347.6 ps, because the wire, not the driver, sets that slew. More
lane 2 wires are over (98 against about 85) and the worst residual wire is
slower (925.7 against 703.5 ps): the new M6 and M7 straps take tracks over
the lanes, and the crossings went round them. Which layers each crossing
took was not compared.

The setup miss is the residual input res_data[66]. Its port wire carries
74.2 fF and takes 311.6 ps, and four buffers follow, two of them
(``wire6650``, ``wire6651``) added by the ECO's design repair; before the
ECO the same endpoint read -11.6 ps. The port skew miss is the later
clock of the residual capture registers, as in run 22.

Not run on run 23: flat timing, the clock-tree and scan scripts, and the
layer use of the crossings.
