Testbench rates: MULTIPLIERS = 6 and small TUs
==============================================

Testbench ``tb/rdo_tb.sv`` built with Verilator by ``scripts/bench_at.py`` (``make bench-multipliers`` for the runs at 6). A
lane's cycles per candidate are taken over TUs 9 to 40, as in
``+test=workload``.

MULTIPLIERS = 6
---------------

=============================  ===================  =========  =========  =========
run                            TUs                  6f6898e    214890d    204daaa
=============================  ===================  =========  =========  =========
``+test=sustained +seed=13``   48 of sixteen 8x8    65.02      65.51      64.01
``+test=workload +seed=5``     64 of four 8x8       65.16      64.69      64.06
``+test=kept4x4 +seed=6``      64 of four 4x4       28.09      28.09      28.09
=============================  ===================  =========  =========  =========

The column of 6f6898e is its RTL with only ``RDO_MULTIPLIERS`` added to
``rdo_pkg``. Every run checks the levels against the model and passed on
them. The runs of 8x8 TUs failed on 6f6898e and 214890d on the rate alone
(limit 64.5) and pass on 204daaa.

Before 214890d RDOQ spent N*N + 1 issue cycles on a block: a setup slot read
the pattern-3 ``sig`` entry of group (0, 0) and the next block was taken only
in the last slot of the one before. From 214890d a block issues in the cycle
after the last slot of the one before. A probe of lane 0 in the sustained run
(``$display`` on ``blk_take`` and the scan's waiting state, not committed)
then showed RDOQ never waiting for room and taking every block in the cycle
it was offered, at intervals of 64 and 67 cycles in turn.

The forward engine then set the rate. Counting its MAC issue over 6,400
cycles of the sustained run (a probe of the same kind): 147 cycles without an
issue, all of them waiting for room in the result queues (``queue_fits``),
against 489 cycles of reads held by RDOQ's coefficient reads and 1,266 cycles
of write-back held by candidate beat writes. Each beat is written as one word
in each of ft0 and ft1, so it takes both write ports. That is 1.47 cycles a
block. Reading each column word of a coefficient group once, instead of each
coefficient, cut RDOQ's macro reads by four in a trial and left the rate at
65.51, so the reads were not the cause; that trial was not kept. From
204daaa the forward engine holds eight result words a macro at MULTIPLIERS =
6 (four at 3 to 5, so the logic at 4 is unchanged), and both 8x8 runs meet 64.
With eight words and RDOQ's old setup slot they read 65.02 and 65.12, so
both changes are needed.

Small TUs at MULTIPLIERS = 4
----------------------------

RTL of 214890d (204daaa changes no logic at 4). ``+test=workload +seed=5``
with ``+cases`` naming a folder of the workload case rewritten with one, two and three 8x8 candidates a TU
(``case_workload(8, 106, tus=64, count=N)`` of ``model/gen_cases.py``,
written outside the repository):

==============  ==========================================
candidates/TU   cycles of a lane per candidate
==============  ==========================================
1               210.62
2               139.38
3               102.54
4               96.00 (``+test=workload``)
==============  ==========================================

At most eight TUs are open, and the time of a TU in the block from its first
beat to its last level word is longer than eight TUs of fewer than four
candidates take to arrive at the lanes' rate, so the slots run out.
