Lane run 13: estimates fitted to the extraction after global routing
====================================================================

Run 13 lays out the lane again from the clock tree of run 12 (RTL of
204daaa, ``4_cts.odb`` unchanged), with the flow of commit 4e81c2f from
global routing on (``make RUN=base NUM_CORES=10``).

Estimate against extraction on run 12
-------------------------------------

Run 12's repairs on the global routes had met setup on the estimate
(+5.0 ps after the route fix), and its detailed route read -59.9 ps
extracted. A probe loaded run 12's ``5_1_grt.odb`` (the netlist that was
routed) with ``eco.sdc``, timed it once on the global-route estimate and
once with the extraction of its detailed route (``5_4_eco_0.spef``), and
compared the same register endpoints (2,463 of the 3,000 worst extracted
were among the 3,000 worst estimated):

.. code-block:: text

   endpoints (worst extracted)   slack   launch clock   data path   capture side
   20                            -59.0   -49.5          +49.7       -58.8
   200                           -42.5   -50.0          +39.5       -53.1
   2,463                         -12.5   -52.7          +13.8       -51.5
   (extracted minus estimated, ps; capture side = required time)

The five worst extracted endpoints had estimated slacks of +6.7 to +21.0 ps.
On the worst of them (``u_inv/u_core/result_data[10]``) the data path
gained 50 ps, spread over a chain of eight placement and long-wire buffers:
each wire's delay grew by 1 to 7 ps and the slews at the loads by 5 to
20 ps at the same or slightly higher capacitance. The clock nets, on the
other hand, read faster extracted than estimated on both sides (the clock
port's net 21.6 fF estimated, 13.2 fF extracted), so that the clock
estimate mostly cancels, except on branches of different make-up: on that
path the capture branch came out 16 ps earlier than the launch branch.

The net RC table (``make lane-route-rc``: OpenROAD-flow-scripts'
``write_rc_csv`` on the same pair) gives, over 21,585 signal nets of 10 um
or more routed on M2 to M5:

.. code-block:: text

   nets (um)   count    R extracted / platform RC    C extracted / estimated
                        median   90th pct.            median   10th / 90th pct.
   10 - 30     12,206   1.02     1.21                 1.00     0.77 / 1.18
   30 - 60      5,505   1.06     1.21                 1.04     0.78 / 1.19
   60 - 100     2,852   1.08     1.21                 1.10     0.89 / 1.20
   100 and up   1,022   1.06     1.20                 1.10     0.93 / 1.20

(The table's own estimated resistance is zero for every net, so the
resistance is compared with the platform's layer and via values applied to
the global-route lengths and via counts.) Long nets thus carry about 17%
more RC extracted than estimated, and one net in ten 40% more.

Layer RC fitted to the extraction
---------------------------------

``scripts/fit_layer_rc.py`` fits, by least squares with no negative value,
each layer's resistance and capacitance per micron and each cut layer's via
resistance to that table (``flow/rdo_lane/route_rc.tcl``):

.. code-block:: text

   layer   R (kohm/um)            C (fF/um)
           platform   fitted      platform   fitted
   M2      0.0462     0.0395      0.1845     0.1706
   M3      0.0363     0.0388      0.1540     0.1723
   M4      0.0203     0.0200      0.1894     0.2132
   M5      0.0193     0.0192      0.1716     0.1464
   via     platform   fitted (kohm)
   V1      0.0172     0.0384
   V2      0.0172     0.0100
   V3      0.0172     0.0322
   V4      0.0118     0.0100

   resistance, extracted / fitted: 0.987, 1.014 on the 3,874 nets of 60 um or more
   capacitance, extracted / estimated: 1.031 (1.074 on nets of 60 um or more),
                                       0.984 with the fit (1.017)

The same probe with the fitted RC sourced before the estimate
(``5_1_grt.odb`` of run 12 again):

.. code-block:: text

   endpoints (worst extracted)   slack gap, platform RC   slack gap, fitted RC
   20                            -59.0                    -44.8
   200                           -42.5                    -28.7
   all compared                  -12.5 (2,463)            -3.3 (2,507)
   largest                       -73.6                    -62.6
   estimated WNS / TNS           -67.5 / -0.07 ns (*)     -71.8 / -0.69 ns (*)
   (*) eco.sdc, scan ports included; extracted -59.9 / -4.35 ns

The fit takes a third of the gap off the worst endpoints. The rest is
partly in the clock branches, which read about 60 ps faster extracted on
both sides, and partly per net: one long net in ten carries 20% more
capacitance than estimated, and a repair that meets every path on the
estimate leaves its worst extracted endpoints on such nets.

The run therefore repairs on the global routes to a setup margin of 30 ps
(``ROUTE_SETUP_MARGIN``, commit 570741f; the clock tree keeps 5 ps), about
the mean gap of the 200 worst endpoints with the fit. A first start at
20 ps (commit 4e81c2f) was stopped during global routing, before any
repair, once the probe with the fitted RC had read.

Global routing
--------------

The second start (commit 570741f) sourced the fitted RC in the global-route
hook, before the router, and the router's own costs read it: on run 12's
clock tree and layer adjustments the global route ended with 16 gcells over
capacity (M2 2, M4 14) and 1,317,218 vias after its 30 extra iterations,
where run 12's had none and 1,255,802 vias, and the stage stopped on
GRT-0116 after 26 min. Commit 9a1ec70 reads the fitted RC after global
routing instead (``flow/lib/route_repair.tcl``, and the route fix), so the
router runs as in run 12.

With that, the global route came out as run 12's (0 gcells over capacity,
1,249,678 um, 1,255,802 vias, 18 min 34 s). The repairs on it, with the
fitted RC and the 30 ps margin (``build/flow-lane/base/logs/5_1_grt.log``):

.. code-block:: text

   step                          run 12 (platform RC, 5 ps)      run 13 (fitted RC, 30 ps)
   design repair                 861 slew, 1,347 buffers          944 slew, 1,493 buffers
   setup pass 1                  2,859 endpoints; ends -9.2 ps    5,171 endpoints; ends -27.9 ps
                                                                  (151 buffers, 3,692 resized,
                                                                  3,141 of them flavor swaps)
   hold pass                     268 endpoints; +10.0 ps          426 endpoints; ends -37.0 ps
                                                                  (RSZ-0064) at the write data of
                                                                  u_inv/u_it1's register file
   after legalization            -31.0 ps                         -54.6 ps, hold -36.4 ps
   last setup pass               +5.0 ps                          +7.2 ps
   stage's last estimate         +3.9 / +6.3 ps (hold)            -103.6 / -36.4 ps, TNS -8.84 ns
   stage time                    57 min 31 s                      1 h 32 min (4.9 GB)

The last estimate fell 111 ps below what the last setup pass read, where
run 12's fell 1 ps. The repairs changed more nets than run 12's, and the
incremental global route that follows them routed some of those nets again
around congestion: a probe read net ``u_inv/u_core/net17570`` (6 pins) at
116 um on M3 with 72 vias and 36.2 fF, where run 12's route was 59 um on M4
and 16.8 fF, and buffer removal had left ``u_inv/u_core/_46601_`` driving
22 pins. The worst path then runs from that register file's read port,
whose clock buffer ``clkbuf_macro_3`` drives the macro's 50 fF clock pins
with 162 ps at SS, through two such nets. The hold misses sit behind the
same late macro clock (131 ps in that buffer at FF).

Route fix
---------

The route fix (``flow/lib/route_fix.tcl``, 19 min 38 s) started from that
estimate and ended on it with setup met but for one endpoint, and hold and
the clock slew met:

.. code-block:: text

   clock leaves split in three passes    18, 8, 9 (run 12: 14, 7, 6)
   single far clock sink buffered        clknet_leaf_91_clk, BUFx12f halfway
   design repair                         53 slew, 5 fanout: 111 buffers in 57 nets
   setup pass                            ends -1.2 ps (130 buffers, 898 resized)
   hold pass                             85 endpoints, 144 hold buffers, +10.0 ps
   setup pass                            ends -4.4 ps (57 buffers, 291 resized)
   final estimate (fitted RC)            setup -1.6 ps (TNS -1.6 ps), hold +10.0 ps
   worst clock pin slew, SS and FF       58.3 ps (run 12: 161.2 ps)

The setup repairs did not reach the 30 ps margin: each pass ended with
"Unable to repair all setup violations" (RSZ-0062). On the fitted estimate the lane
reads -1.6 ps, where run 12 read +5.0 ps on the platform's; the fit alone
put run 12's 200 worst endpoints 13.8 ps lower. Detailed routing started on
this database at 19:06 (``make RUN=base NUM_CORES=10 route-lane``).

Detailed routing
----------------

Detailed routing (``make RUN=base NUM_CORES=10 route-lane``) ended with no
violation after 22 iterations, in 4 h 33 min at a peak of 45.3 GB on a
machine of 47 GB, with nothing else running:

.. code-block:: text

   iteration    0        1        2        3      4    5    6    7    8    9   10  11  12 to 20  21
   run 12       66,669   17,080   14,755   2,041  717  353  210  154  65   50  33  27  ...       (0 at 17)
   run 13       68,395   18,489   15,789   2,481  656  320  175  138  119  68  29  29  1 each    0
   wire 995,394 um and 1,704,122 vias (run 12: 992,408 um, 1,689,593 vias)

Run 12's took 3 h 42 min and 44.6 GB. One violation stood through nine
iterations before the last cleared it.

ECO
---

The ECO stage (``make RUN=base NUM_CORES=10 eco-lane``, the flavor round)
read the routed lane with extracted parasitics and ``eco.sdc``
(``build/flow-lane/base/logs/5_4_eco.log``):

.. code-block:: text

   eco: routed database, before the ECO
   worst slack max -38.4          (run 12: -59.9)
   worst slack min -3.5           (run 12: +0.1)
   tns max -481.8                 (run 12: -4,360.5)
   [INFO FLW-0970] eco: 7 clock pins over 60 ps, worst 61.0 ps   (run 12: 10, worst 167.3 ps)
   eco: after ECO round 1
   worst slack max -38.4
   worst slack min -3.5
   tns max -38.4
   [INFO FLW-0957] eco: 35 flavor swaps applied to the routed database

Before the round the worst register endpoint read -28.3 ps
(``u_inv/u_core/result_data[10]``). After its 35 swaps every register and
macro endpoint meets setup (the worst at +3.5 ps, ``butterfly_in[388]``),
and the one setup miss left is the output port ``scan_out[3]`` at
-38.4 ps against the scan budget of ``eco.sdc``, which a flavor swap does
not reach. Hold misses by up to 3.5 ps on seven endpoints in ``u_quant``
and ``u_fwd`` (``stage_gx[13][2]``, ``stage_p[5][0]``, ...), which the
flavor round does not repair. The clock pins over 60 ps are read with SS
and FF loaded; sign-off's limit is at TT.

Finishing, views and the lane's sign-off (``build/signoff/rdo_lane-9t``
for timing alone, then ``build/signoff/rdo_lane-9``) had not ended at the
commit that adds this section.
