Top run 19: the views of lane run 10e after its ECO
==================================================

Run 19 took the top from floorplan to global routing at 4 threads with the
views of the routed lane (lane run 10e with the fixed flavor round of
commit c0dd402, ``views-6_final``, one corner a session), copied to
``build/views/lane10f`` and given on the command line. Synthesis was
unchanged from run 18. The flow is that of commit c0dd402; the top's ECO
stage was not reached, so the later changes to ``flow/lib/eco.tcl`` do
not bear on these figures.

.. code-block:: text

   make RUN=base LANE_VIEWS=build/views/lane10f NUM_CORES=4 global-route-top
   make RUN=base LANE_VIEWS=build/views/lane10f NUM_CORES=4 route-top

Figures
-------

From the stages' own logs (SS and FF loaded, flow margins of 5 ps setup
and 10 ps hold):

.. code-block:: text

   stage                         setup (ps)  hold (ps)  note
   clock tree, after repair      -54.1       +10.0      1,809 hold buffers
   global route, before repair   -32.2       -36.7      22 setup, 402 hold endpoints
   global route, after repair    -18.3       -5.9       TNS -34.5 ps, 452 hold buffers

Global routing took 20 min 1 s at 2.5 GB, 413,709 um of wire and no
overflow on any layer (M2 15.5%, M3 16.6%, M6 7.7% of resources used).
Against run 18 (views after the lane's tree) setup at global routing
improved from -29.2 to -18.3 ps. The remaining setup endpoints were not
listed by the stage.

Detailed routing
----------------

The first start of detailed routing ran beside the lane's ECO trial c
(``runs/lane-eco-11.rst``) and was stopped after 55 minutes, in its first
iteration, when the machine ran short of memory. The second start, beside
lane sign-off 4 and a CI trial, was stopped the same way after 37 minutes,
halfway through its first iteration (3,377 violations at 50%). The top has
not been detail-routed from these views.
