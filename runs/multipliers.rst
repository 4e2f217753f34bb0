MULTIPLIERS setting
===================

The transform engines were synthesized alone at each setting (Yosys generic
gates, macros excluded, RTL of commit 3bf0c90 before the area cut, not ASAP7
cells), and their steady-state cycles per 8x8 candidate measured in unit
simulation:

===  ======================  ======================  =========  =========
M    forward cells (flops)   inverse cells (flops)   fwd 8x8    inv 8x8
===  ======================  ======================  =========  =========
3    47,729 (5,114)          60,335 (4,824)          128        128
4    45,981 (5,156)          62,943 (4,824)          96         96
5    51,368 (5,347)          68,551 (5,049)          96         96
6    53,487 (5,367)          74,124 (5,043)          64         64
===  ======================  ======================  =========  =========

The whole lane was synthesized with the flow at M = 4 only: 161,502 cells in
run 1 and 130,248 after the engine area cut in run 2 (ASAP7 cells). The
multipliers are a small part of the engines, whose size comes from their
buffers and selects, so no setting comes near the 26,000 cells of the plan:
M = 3 saves 4% of the inverse engine, makes the forward engine 4% larger, and
needs 128 cycles, beyond the locked 96.
The setting stays at 4. At M = 5 each multiplier still gets whole outputs, so
the engine needs six cycles a transform, as at 4, and cannot reach 80.
