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
