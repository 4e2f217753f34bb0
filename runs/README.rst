Runs
====

Each run that decided something has a record beside this file. WNS and TNS
are setup at SS (0.63 V, 100 C) with 5% derates and 27 ps uncertainty, ideal
clocks, from the flow's own report of that stage.

================  =====================  =======  ==========  ========  ======  ========  =====  =======================================
run               stage reached          commit   WNS (ps)    TNS (ns)  hold    overflow  DRC    area
================  =====================  =======  ==========  ========  ======  ========  =====  =======================================
lane-units-synth  synthesis, 4 units     3bf0c90  n/a         n/a       n/a     n/a       n/a    fwd 6,950 um2 of cells (61,284 cells)
multipliers       synthesis, engines     3bf0c90  n/a         n/a       n/a     n/a       n/a    M = 3 to 6, see the record
top-open-tus      RTL, stand-in lane     3bf0c90  n/a         n/a       n/a     n/a       n/a    two open TUs: 310 cycles per 8x8
bench-first       testbench, 12 runs     31f5711  n/a         n/a       n/a     n/a       n/a    cycles_per_8x8 96
mutants-1         mutation, both levels  c3bcf38  n/a         n/a       n/a     n/a       n/a    lane PASS, top 23 of 30
lane-place-1      detailed placement     3bf0c90  -639.8      -620.7    n/r     n/r       n/r    19,770 um2 cells, 339.6 x 142.6 um
place-2 (lane)    detailed placement     3f27ed4  -610.7      -402.6    n/r     n/r       n/r    16,689 um2 cells, 267.8 x 142.6 um
place-2 (top)     detailed placement     3f27ed4  -471.1      -29.0     n/r     n/r       n/r    824.3 x 295.9 um L, 4 lanes
lane-place-3      detailed placement     44c75a9  -7.2        -0.007    n/r     n/r       n/r    16,678 um2 cells, 267.8 x 142.6 um
top-place-3       detailed placement     0cec87a  -67.1       -0.153    n/r     n/r       n/r    15,194 cells, lane views of run 2
lane-route-4      global route           be75f4f  -3.1        n/r       -4.1    0         n/r    142,861 cells; detailed route not finished
top-clock-4       clock tree             6be396c  -241.4      -0.30     +10.0   n/r       n/r    attempt e, lane views after the tree
top-route-5       global route (run 8)   a35ac46  -246.8      -1.13     -8.9    0         n/r    15,434 cells placed, 207 hold buffers
lane-route-5      detailed route, GDS    f5a3b4a  -60.8       -1.77     +2.1    0         0        142,861 cells, extracted (ECO stage report)
lane-signoff-1    sign-off, both modes   f5a3b4a  -60.8       -1.77     met     n/a       FAIL     DRC and LVS: see the record
lane-signoff-2    sign-off, both modes   41a3941  -60.8       -1.77     +2.1    n/a       0        DRC and LVS pass; open: timing, slew, rtl, SPEF names
top-route-9       detailed route         41a3941  -95.5       -0.26     +1.2    0         2        final lane views; ECO and GDS not finished
lane-eco-6        ECO round, GDS, views  record   -258.7      not kept  +2.1    0         0      scan_out[3] vs eco.sdc; internal +5.1; slew open
top-route-10      global route, stopped  record   n/r         n/r       n/r     n/r       n/r    wide crossing rule; congested at the residual pins
lane-synth-7      synthesis, lane, top   record   n/a         n/a       n/a     n/a       n/a    lane 130,306 cells, top 14,312; arrays as flops
lane-route-8      global route, stopped  002d62b  n/r         n/r       n/r     overflow  n/r    M2 held back 0.50: 85 min, overflow kept
lane-route-9      global route           13dbe42  +4.7        0.0       +2.4    0         n/r    125,262 cells placed, 53.0%; detailed route stopped
top-route-11      global route           record   -229.9      -0.83     -3.7    0         n/r    wide rule stopped global routing (GRT-0228)
top-route-12      global route           record   -265.6      -3.74     -9.9    0         n/r    lanes blocked to their outline; reverted
lane-route-10     global route (10d)     63f73b9  -33.9       -0.24     +9.8    0         n/r    125,417 cells placed at density 0.56; chains by leaf net
lane-route-10     global route (10e)     c9d838a  +5.1        0.0       +9.8    0         n/r    one more setup pass after hold repair
lane-route-10     detailed route, GDS    c9d838a  +5.2        0.0       +3.2    0         0      10e: 0 violations, 5 h 17 min, 43.2 GB; 187 slew pins over (ECO report)
top-route-13      global route (15)      61da8bf  -269.3      -1.06     +2.3    0         n/r    residual registers on a later clock; two residual bits, lane 2 scan ports fail
top-route-13      global route (16)      c5e5fdc  -72.9       -0.25     +2.3    0         n/r    resistance-aware global route; 3 endpoints fail before repair
top-route-13      global route (18)      1697b44  -29.2       -0.14     +0.9    0         n/r    repair keeps its buffers
lane-signoff-3    sign-off, both modes   c9d838a  +5.2        0         -3.5    n/a       0      111 nets open after the flavor round
lane-signoff-4    sign-off, both modes   c0dd402  +5.2        0         +3.2    n/a       0      OPEN: 25 pass; size, clocks, electrical open
lane-eco-11       ECO repair, stopped    record   n/r         n/r       n/r     n/r       n/r    DRT-1231 in trial c; repair phase only since
top-route-14      global route (19)      c0dd402  -18.3       -0.03     -5.9    0         n/r    views of routed lane 10e; DRT stopped for memory
lane-route-11     global route           3e76ae6  +3.7        0.0       -18.3   0         n/r    fanout limit 32; 45 clock pins over 60 ps at TT
lane-route-11     route fix (trial d)    2e63380  +5.0        0.0       +9.7    warned    n/r    14 leaves split; no slew pin over, clock 50.3 ps TT
lane-route-11     detailed route, GDS    1fbe37c  +5.3        0.0       +1.2    n/a       0      0 violations, 3 h 13 min, 44.4 GB; no slew pin over (ECO report)
lane-route-11     sign-off 6             8eaabd1  +5.3        0         +1.2    n/a       0      OPEN: 28 pass; size open (118,965 cells)
lane-route-12     global route           e3040dd  +3.9        0.0       +6.3    0         n/r    RTL of 204daaa, 127,827 cells placed; M4 0.15
lane-route-12     route fix, det. route  e3040dd  +5.0        0.0       +10.0   0         0      0 violations, 3 h 42 min, 44.6 GB; clock pin 161.2 ps
lane-route-12     ECO round (flavors)    e3040dd  -20.9       -0.17     +0.1    n/a       0      extracted; 10 clock pins over 60 ps, worst 167.3 ps
lane-route-12     sign-off 7 (in part)   record   -20.9       -0.17     +0.1    n/a       n/r    FAIL: setup, one clock pin 160.5 ps; drc not ended
lane-route-12     ECO 2, routed round    1ca6705  -76.7       -2.59     +7.6    n/a       0      every net routed again: 3 h 35 min, 43.5 GB; clock pins <60 ps
lane-route-12     ECO 2, flavors, GDS    cbbbc79  -36.6       -0.24     +7.6    n/a       0      135 swaps; 136,622 cells, SLVT 16.2%
lane-route-12     sign-off 8             cbbbc79  -40.4       -0.44     +7.6    n/a       0      FAIL: slack (setup, 20 endpoints); 26 pass; size open
lane-route-13     global route           9a1ec70  -103.6      -8.84     -36.4   0         n/r    fitted RC, 30 ps margin; reroute after the last pass
lane-route-13     route fix              9a1ec70  -1.6        -0.002    +10.0   0         n/r    fitted RC; clock pin slew 58.3 ps; detailed route started
lane-route-13     detailed route         9a1ec70  n/r         n/r       n/r     n/a       0      0 violations after 22 iterations, 4 h 33 min, 45.3 GB
lane-route-13     ECO round (flavors)    9a1ec70  -38.4       -0.04     -3.5    n/a       0      extracted; registers met (+3.5), scan_out[3] -38.4; 7 hold misses
top-route-15      global route (20)      3e76ae6  n/a         n/a       n/a     14 edges  n/r    views of lane run 11; GRT-0116 at the lane 1 / notch corner
top-route-15      global route (21)      record   n/a         n/a       n/a     26 edges  n/r    rate-table pins on the vertical inner edge; stopped
top-route-15      global route (22)      record   +6.2        0.0       -6.2    0         n/r    M2 to M5 at 85% of their tracks
top-route-15      detailed route (22)    record   n/r         n/r       n/r     n/a       0      8 iterations, 52 min, 20.5 GB
top-route-15      ECO, GDS (22)          record   +18.4       0.0       +9.4    n/a       0      209 hold buffers; 150 slew pins over (ECO report)
top-route-15      top sign-off 1         record   +16.0       0         -19.9   n/a       0      FAIL: slew, port skew, IR drop, shift hold at FF
top-route-15      top sign-off 2         record   +16.0       0         -19.9   n/a       n/r    PARTIAL (no drc): 23 pass; misses open in pending
top-route-16      global route (23)      2fe58a2  -0.3        0.0       -4.4    0         n/r    M6 pair at the lane middles, M7 doubled, M8/M9 wide
top-route-16      detailed route (23)    2fe58a2  n/r         n/r       n/r     n/a       0      40 min, 23.9 GB at 12 threads
top-route-16      ECO, GDS (23)          f34a8b5  -68.2       -0.07     -2.6    n/a       0      72 crossing drivers resized; res_data[66] slower
top-route-16      top sign-off 3         8ad14e0  -70.3       -0.07     -2.6    n/a       4      FAIL: drc (M6.W.2), slew, setup, hold, port skew; IR passes
top-route-17      global route (24)      7ecd7f4  -7.1        -0.02     -5.0    0         n/r    M6 pair 0.624 um; 4 threads
top-route-17      detailed route (24)    7ecd7f4  n/r         n/r       n/r     n/a       0      39 min, 23.4 GB at 12 threads
top-route-17      ECO, GDS (24)          63bc7fb  +14.0       0.0       +6.9    n/a       0      one round; 41 crossing drivers resized
top-route-17      top sign-off 4         63bc7fb  +14.0       0         +6.9    n/a       0      FAIL on stale drc and slack rows; IR 1.41/1.45%
top-route-17      top sign-off 5         2ac9bdc  +14.0       0         +6.9    n/a       0      OPEN: 26 pass; slew, port skew, levels open
bench-rates       testbench, M = 6       204daaa  n/a         n/a       n/a     n/a       n/a    8x8 64.01 (TUs of 16), 64.06 (of 4); 65.51 on 214890d
top-route-18      global route (25)      1135f90  n/a         n/a       n/a     28        n/r    RTL of 204daaa; 28 gcells over at the AXI pins, under an M7 strap
top-route-18      global route (25)      68d5145  -11.3       -0.03     -2.5    0         n/r    AXI pins skip the M7 strap pairs
top-route-18      detailed route (25)    68d5145  n/r         n/r       n/r     n/a       0      26 iterations, 64 min, 23.9 GB at 10 threads
top-route-18      ECO round 1 (25)       519673c  -3.2        -0.003    +6.2    n/a       n/r    extracted; round 2 stopped on EST-0104; no GDS
mutants-2         proofs, mutant runs    204daaa  n/a         n/a       n/a     n/a       n/a    lane survivors: 2 proved, 1 caught by the lane bench by hand, 1 open
================  =====================  =======  ==========  ========  ======  ========  =====  =======================================

n/a: not applicable to the stage; n/r: not run yet; warned: the incremental
global router reported congestion (GRT-0115) that was not measured.
From lane-route-4 on the
figures are with propagated clocks, from the stage's own log (setup and hold
at SS and FF, the flow's margins of 5 and 10 ps included). From lane-route-5
on they are from extracted parasitics: the ECO stage's report, or the
sign-off's own, without the flow's margins. The DRC column of lane-route-5
is the detailed router's count. Records without a
row: own-checks, flat-timing-dev and coverage-1 (checks and their trials).
A commit of "record" means the flow of the commit that adds the run's
record.
