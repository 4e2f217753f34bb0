Lane synthesis 7: unpacked arrays mapped to flops on entry
==========================================================

Why
---

The lane's second sign-off run left the rtl check unable to pair 5,808 of
5,875 registers with the RTL (``runs/lane-signoff-1.rst``). The cause is in
synthesis, not in the RTL: the Slang front end reads every unpacked array as
a memory, and the stock memory passes then merge words into wider ones and
fold read registers in, so the flops lose the element names
(``queue_tail[1][0]``, ``stage_p[16][3]``) by which the check pairs them with
the RTL, which it reads element by element.

Change
------

``flow/lib/synth.tcl`` runs ``memory_collect`` and ``memory_map`` right
after the stock script's ``hierarchy`` call, so every array becomes flops
with element names before any other pass. The RTL is unchanged.

Results
-------

A trial of the change, on a lane netlist synthesized with the same script
outside the flow's build folder, ran the rtl check alone: it passed, with
15,600 of 15,615 register pairs proved, 15 compared on random runs, the
macros' 808 pins paired, and no register left unpaired. That trial's build
was lost with its machine; its figures are from its report as read then.

The flow's own synthesis with the change (``make synth-lane``, commit of
this record):

.. code-block:: text

   cells (no macros, taps, fill)      130306
   flops                               15508
   clock gates                           454
   LVT 16.0%   RVT 64.0%   SLVT 20.1%
   by unit: u_fwd 48,248  u_inv 51,972  u_quant 19,892  u_cost 8,022
            u_lvbuf 1,465  (top) 707

Against the 127,053 cells of the earlier synthesis that is 2.6% more, since
the arrays' read multiplexers are now mapped as logic from the start. The
top's own synthesis gives 14,312 cells (from 14,359), 2,986 flops and 50
clock gates, and three top flops that had no RTL name now have one. The
cost-path check passes on the two new netlists.

Outline
-------

The lane's outline is set from the synthesized cell area and the growth
expected at global placement (``LANE_CELL_GROWTH``). With the new netlist
and the old growth of 1.01 the lane came out 273.0 x 142.6 um and global
placement filled 51.4% of the core (19,547 of 38,029 um2 with taps and
macros), outside the band of 53 +- 1.5% that ``scripts/check_floorplan.py``
holds (CI, clean clone of commit 002d62b). The scan netlist's cells
(17,057 um2 at the floorplan) had shrunk to about 16,648 um2 at global
placement, a factor of 0.976, since placement removes the buffers that the
array mapping leaves in the netlist. ``LANE_CELL_GROWTH`` is now 0.976.

Not done yet
------------

The lane and the top must be laid out again from this synthesis; the
sign-off's rtl check has not run on a laid-out netlist from it.
