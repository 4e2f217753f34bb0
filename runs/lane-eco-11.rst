Lane ECO 11: a round with routing for slew and clock leaves
===========================================================

Lane sign-off 3 (``runs/lane-signoff-3.rst``) left two misses that a
threshold-flavor swap cannot cure: 124 pins over the 320 ps slew limit and
11 clock pins over 60 ps at TT. Both sit behind resistive wires, not weak
drivers. This record covers the ECO round written for them and its first
trials on a copy of lane run 10e (``build/flow-lane/g``, the database of
the fixed flavor round of commit c0dd402).

The round
---------

``flow/lib/eco.tcl`` with ``ECO_REPAIR_ROUTED = 1`` runs one round with
routing in place of the flavor rounds:

- ``repair_design`` with a slew and load margin of 10% (``ECO_SLEW_MARGIN``);
- clock leaves whose sinks read over ``ECO_CLOCK_SLEW`` (60 ps, at either
  loaded corner) are split: the sinks on the side of the driver with the
  farthest one get a buffer of the driver's cell at their centre
  (``eco_clock_slew``);
- ``repair_timing`` for setup, then for hold, with the flow's margins;
- new and changed cells legalized around the others, their nets routed
  again, then extraction and the ECO report.

A probe of the split alone, in OpenSTA at TT on the sign-off's libraries
and the routed database of run 10e, reported 11 clock pins over 60 ps and
split three leaves (8, 5 and 2 sinks).

Trials
------

.. code-block:: text

   trial  started  outcome
   a      18:13    stopped: the clock split looked nets up by their
                   timing names, which the database escapes ("invalid
                   command name NULL" in a probe); rewritten on timing objects
   b      18:30    RSZ-0074 in repair_design after a flavor round: "Failed to
                   build tree from global routes ... found route to 1 pins,
                   expected 2"; the round now runs without the flavor round
   c      18:50    repair done, detailed routing stopped on DRT-1231

Trial c, from the ECO log (``5_4_eco.log``), at 6 threads:

.. code-block:: text

   routed database, before the ECO: setup -22.0 ps, hold +3.2 ps, TNS -280.3 ps
   [INFO FLW-0970] eco: 29 clock pins over 60 ps, worst 130.6 ps at
                   u_inv/u_core/queue_data[0][33]$_DFFE_PP_/CLK
   [INFO RSZ-0034] Found 25 slew violations.
   [INFO RSZ-0038] Inserted 14 buffers in 25 nets.
   [INFO FLW-0969] eco: 9 clock nets split
   [INFO RSZ-0094] Found 61 endpoints with setup violations.
   [INFO RSZ-0051] Resized 32 instances: 7 up, 0 up match, 0 down, 25 VT
   [INFO RSZ-0046] Found 73 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 63 hold buffers.
   [INFO FLW-0950] eco: 129 cells new or changed, 289 nets to route again,
                   190 wires removed
   [ERROR DRT-1231] Pin u_quant/pattern_entry\[23\]$_DFFE_PP_/SE does not
                   have access point

The first iteration of detailed routing took 65 minutes and 45.5 GB (the
ECO session's timing data included) before the error. The pin's net was not
one that the round changed.

Changes for the next trial
--------------------------

- The signal nets of every cell within 1 um of a changed cell are routed
  again too (``ECO_NEIGHBOUR_UM``), since such cells get new pin access.
- Detailed routing runs in a session of its own
  (``flow/lib/eco_route.tcl``, ``ECO_ROUTE_APART = 1``), and the extraction
  and report in a third (``ECO_PHASE = report``), so that the router does
  not share the machine with the ECO session's timing data.

These have not completed a trial; the lane's figures in the README are
those of the flavor round (lane run 10e, commit c0dd402).
