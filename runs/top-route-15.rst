Top runs 20 to 22: the views of lane run 11 and the corner above lane 1
=====================================================================

Runs 20 to 22 took the top from floorplan to global routing with the views
of routed lane run 11 (``views-6_final``, one corner a session), copied to
``build/views/lane11``. Synthesis is that of commit 3e76ae6. Run 20 ran at
4 threads, runs 21 and 22 at 8.

.. code-block:: text

   make RUN=base LANE_VIEWS=build/views/lane11 NUM_CORES=8 global-route-top
   make RUN=base LANE_VIEWS=build/views/lane11 NUM_CORES=8 route-top

Global routing overflowed at the corner
---------------------------------------

Run 20 stopped in global routing with GRT-0116 after its 30 extra
iterations, at 14 overflowing edges (10 on M6). Every listed gcell stood
within a micron of x = 408 um, between y = 142 and 148 um. That is the
strip between lane 1's top edge (y = 142.56 um) and the notch
(y = 147.96 um) where it meets the notch's vertical edge (x = 407.59 um).
The nets in the report were lane 2's candidate, cost and level wires and
the rate-table inputs. Each gcell was one track over, for example::

   violation type: Horizontal congestion
   comment: capacity:28 usage:29 overflow:1
   bbox = (407.5500, 142.5000) - (408.1200, 143.0700) on Layer -

Lane 2's ports face the channel between lanes 1 and 2, so its wires reach
T through that strip or over lane 1 on M6. Counting the guides of run 20
that cross x = 408 um gave 379 nets, 280 of them lane 2's alone, with 537
guide boxes between y = 140 and 150 um and 133 below y = 140 um. The strip holds no
cells, yet the platform's quarter was taken off its M2 to M5 like
anywhere else.

Run 21 moved the 35 rate-table pins from the notch's horizontal inner
edge, where they sat at x = 408.6 um in that corner, to its vertical inner
edge above the corner (y = 154.4 to 163.3 um, every fourth M6 track), so
that their wires enter T directly. It still overflowed at the same gcells
(26 edges at extra iteration 20, 17 at 25) and was stopped. Run 22 also
keeps 85% of M2 to M5 in global routing instead of 75%
(``flow/rdo_top/fastroute.tcl``). T's cells fill 13% of its rows
(GPL-0019), so the reserve matters little there. A region adjustment for
the strip alone was tried in a short session first and discarded: this
build of the global router reported 168,618,479 derated M2 resources
against 1,155,376 original ones for it.

Figures
-------

From the stages' own logs (SS and FF loaded, flow margins of 5 ps setup
and 10 ps hold):

.. code-block:: text

   run  stage                         setup (ps)  hold (ps)  note
   20   global route                  n/a         n/a        GRT-0116, 14 edges over
   21   global route, stopped         n/a         n/a        26 edges over at extra iteration 20
   22   clock tree, after repair      -80.8       +10.0
   22   global route, before repair   -7.2        -44.9      3 setup, 254 hold endpoints
   22   global route, after repair    +6.2        -6.2       3 cells resized, 291 hold buffers

Run 22 placed 15,073 cells (SLVT 16.5%). Its global routing took 4 min
25 s at 2.6 GB with no overflow on any layer, 414,653 um of wire, and M2
at 16.1% and M6 at 7.1% of their resources. Run 20's took 13 min 10 s and
failed. Setup after repair is 24.5 ps better than run 19's on the views of
lane run 10e (``runs/top-route-14.rst``). The three setup endpoints before
repair were lane 2's ``cand_data`` inputs. The hold figure after repair
was read after detailed placement of the hold buffers, which moved one
cell 133.7 um.

Detailed routing
----------------

Run 22 was detail-routed at 8 threads beside a CI dry run, with no router
violation after 8 iterations (8,773, 1,550, 1,154, 73, 31, 23, 23, 0) in
52 min 1 s at a peak of 20.5 GB. It left 375,670 um of wire and 219,083
vias.

ECO and finishing
-----------------

The ECO stage (``flow/lib/eco.tcl``, one round) read the routed database
with extracted parasitics at setup +18.5 ps and hold -40.9 ps, the hold
misses on the residual capture registers (``u_dispatch/port_data``) and the
AXI read-data registers. With the 1,463 nets over the lanes or from ports
kept as routed, it inserted 209 hold buffers and one slew buffer, and
routed 420 nets again with no router violation in 27 min 32 s (peak
19.5 GB). Its report after the round reads setup +18.4 ps and hold
+9.4 ps, and 150 pins over the 320 ps slew limit (170 before the round).

The first start of the final step stopped in the GDS merge, because the
top's GDS had no layout for ``rdo_lane``. The lane's GDS of the run whose
views the top reads is now merged in (``LANE_GDS``, ``ADDITIONAL_GDS``),
and the top's GDS of run 22 holds the four lanes (267 MB). The final
database has 18,167 cells besides macros, taps and fill, with SLVT at 14.2%.

Top sign-off 1
--------------

``signoff run signoff/rdo_top.toml -j 8`` on run 22 with the pending list of
commit 2ce9b07 gave ``SIGNOFF FAIL rdo_top (not signed off): 23 passed;
failed: structure, ir, clocks, electrical, record; open: slack, levels`` in
49 minutes, most of it in drc, which passed, as did lvs, routing, equiv,
gatesim, mutants, power and the timing of every other corner and mode.

.. code-block:: text

   check       item                  figure
   slack       setup, worst          +16.0 ps
   slack       hold/shift/FF         -19.9 ps, 7 of 6,824 endpoints (AXI read data)
   electrical  slew/func/SS          150 pins over 320 ps, worst 703.5 ps
   clocks      port_skew/func/SS     75.2 ps against 45.45 ps, 153 of 313 registers
   ir          drop VDD / VSS        6.48% / 6.66% against 2%
   structure   unread_input          12 inputs not listed
   levels      rdo_lane              the lane's sign-off is OPEN (size)
   record      run                   no row for rdo_top in runs/signoff.csv

The 150 slew pins sit on 150 nets, every one of them crossing a lane: 39
residual inputs over lane 3 (about 267 um), ``s_axi_rdata[6]``, the clk
port's net to the four lane clock drivers (347.6 ps), and about 100 nets
between T and lanes 2 and 3, among them placement buffers (BUFx2) that drive
190 to 220 um. The port-skew miss is the later clock that the residual
capture registers take by design (top run 15). The unread inputs are
``rt_data[30:28]``, ``s_axi_wdata[31:24]`` and ``s_axi_wstrb[3]``, which
the interface leaves unused, and they are now listed under ``[[allow]]``.
The rest stand in ``signoff/pending``.

Flat timing and the top's clock tree
------------------------------------

``make flat-timing`` links the final netlists of lane run 11 and top run 22
with their SPEF, each lane's at its instance path:

.. code-block:: text

   mode   corner   setup WNS (ps)  setup TNS (ps)  hold WNS (ps)  hold TNS (ps)
   func   slow     -98.1           -2235.0         -23.5          -65.9
   func   fast     +153.0          0.0             +1.2           0.0
   shift  slow     +8561.3         0.0             -23.5          -65.9
   shift  fast     +8747.0         0.0             -19.9          -128.4

The setup misses are lane 2's candidate inputs from dispatch. The worst
(``u_dispatch/cand_fields[8]`` to ``u_lane2/cand_header_q[8]``) launches at
682.3 ps of clock latency and is captured at 581.0 ps. It spends 324.3 ps
on the wire over lane 1 and about 215 ps in the lane's eight input and hold
buffers. Sign-off of the top, which reads the lane through its Liberty view,
finds setup met at +16.0 ps. The lane's view gives setup and hold at its
inputs as scalars (for ``cand_header[8]`` at SS, -182.3 ps for a falling
input), so the slow transition at the end of the wire over lane 1, which
also fails the slew check on 15 ``cand_data`` nets, does not lengthen the
lane's first input buffer in the top's sign-off as it does in flat timing.
This was read from the view; how much of the 114 ps between the two it
explains was not measured.
The hold miss at FF in shift mode is sign-off's -19.9 ps. The hold miss at
SS lies in the top's own part and was not traced.

``make clock-tree-top`` reads the lanes' clk pins 317 to 333 ps ahead of
the top's register mean at TT (the lane's own insertion is 321.9 ps) and
440 to 457 ps ahead at SS (427.5 ps). It fails on the port registers
(+55.6 ps at TT, +44.1 ps at FF, against its 30 ps), which are the residual
capture registers, and on 108.9 ps of slew at lane 2's clk pin at TT.

``make check-scan-top`` shifted a pattern through all 18 top chains of the
final netlists, the 16 that run through the lanes included (143 to 3,886
flops a chain, 3,950 cycles each), with no mismatch.

Top sign-off 2
--------------

With the unread inputs listed and the top's misses in ``signoff/pending``,
``signoff run signoff/rdo_top.toml -j 8 --record`` with every check but drc
(which passed in sign-off 1 on the same database) gave ``SIGNOFF PARTIAL
rdo_top (not signed off): 23 passed; open: ir, slack, clocks, electrical,
levels``, and wrote the top's figures to ``runs/signoff.csv``.
