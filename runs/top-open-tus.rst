Open TUs against throughput
===========================

The first top allowed two open TUs, one per winner macro, as a TU stays open
from its first beat until its last level word has left on ``lvl_``. We ran the
top's RTL against a behavioural stand-in lane whose own rate is about 84
cycles per 8x8 candidate, with 8x8 TUs of four candidates and ``lvl_ready``
always high, and varied the stand-in's pipeline latency.

Two open TUs held the block far below the lane rate once the lane latency
came near the real lane's (several hundred cycles):

=====================  ===============  ==================  ==================
lane latency (cycles)  candidates a TU  two open TUs        eight open TUs
=====================  ===============  ==================  ==================
0 + [5, 60]            4                110                 82 to 87
200 + [5, 60]          4                206                 84 to 85
300 + [5, 205]         4                310                 86 to 88
400 + [5, 105]         4                318                 86 to 87
500 + 5                4                341                 88 to 90
=====================  ===============  ==================  ==================

(cycles per candidate per lane, three seeds for the new design)

The fix keeps the limit on open TUs that the second reading of the plan asked
for (case C3), but raises it to eight and keeps the winner levels of all open
TUs in one 512-word ring over wl0 and wl1, allocated and freed in TU order.
Each lane's costs are matched to their TUs by a 16-entry slot queue per lane
in the top. TUs of one to three candidates are still limited by the eight
slots at long lane latency (318, 159 and 111 cycles at latency 400), which is
a property of the interface rule, not of the logic.

With the real lanes the testbench's sustained workload (64 TUs of four 8x8
candidates, ``+test=workload``) gives ``FIGURE cycles_per_8x8 96`` (see
``bench-first.rst``).
