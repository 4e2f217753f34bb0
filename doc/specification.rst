Jackstay-RDO specification
==========================

Jackstay-RDO prices the candidates of each HEVC transform unit (TU) after SATD
pre-selection and keeps the cheapest one. The prediction engine sends every
candidate as a block of residuals. Four identical lanes transform, quantize with
RDOQ, reconstruct and measure the candidates, and the top keeps the levels of
the cheapest candidate of each TU and streams them to the entropy coder. The
block is built in ASAP7 for 1.1 GHz. A lane (``rdo_lane``) is a hardened
partition placed four times in the top (``rdo_top``).

This document is the specification. The reference model in ``model/`` computes
every number defined here bit for bit, and the testbench compares the RTL with
it. Port and register details are in ``doc/interface.rst``.

Overview
--------

.. code-block:: text

   res_ --> rdo_dispatch --cand_--> 4 x rdo_lane --cost_--> rdo_decide
                 ^                     |   ^                    |
   rt_  --> rdo_rate_load --rtw_-------+   +--lvl_ request------+
                                       |                        |
                                       +--lvl_ words--> rdo_winner_buf --> lvl_
   s_axi_ --> rdo_regs (aclk) --cfg_--> lanes (latched per TU)

A candidate crosses the shared ``cand_`` bus at one beat per cycle into one
lane. Inside the lane the forward transform (``rdo_fwd_xform``) writes the
coefficients back into its transpose pair, RDOQ (``rdo_quant``) reads them in
reverse scan order and chooses one level per cycle, the chosen levels go to the
level buffer (``rdo_level_buf``), and the dequantization error goes to the
inverse transform (``rdo_inv_xform``), whose output the cost unit
(``rdo_cost``) squares and sums. The lane reports the cost, the top compares it
with the best candidate of the TU so far, and the lane either streams the
candidate's levels to the top's winner buffer (keep) or frees them (drop).

The RTL is frozen at commit 0cec87a. A later change to it needs a reason from
a report, a review or a failing test, and is recorded in ``runs/``.

Clocks and sizes
----------------

========  =======  ============  ============  ======================================
clock     port     func period   shift period  registers
========  =======  ============  ============  ======================================
clk       clk      909 ps        10 ns         lanes, dispatch, loader, decision, winner buffer, counters
aclk      aclk     1818 ps       10 ns         AXI4-Lite slave and its registers
========  =======  ============  ============  ======================================

``aclk`` is ``clk`` divided by two outside the block, with rising edges
aligned. Paths between the two clocks are ordinary synchronous paths of one
``clk`` period. The sizing parameter ``MULTIPLIERS`` (``rdo_pkg``, 3 to 6) sets
the multipliers of each transform engine.

Candidate format
----------------

Residuals arrive on ``res_data`` as eight 16-bit samples a beat, in raster
order (x fastest). Sample ``i`` of a beat is ``res_data[16*i+15:16*i]``, and
only its bits ``[8:0]`` are used, as a two's complement value in -256 to 255.
A candidate of size N x N takes N*N/8 beats: 2, 8, 32 and 128 beats for 4x4,
8x8, 16x16 and 32x32.

The header ``res_header[23:0]`` is read on the first beat of each candidate,
which has ``sop`` set. On the other beats only ``sop`` is read, and it must be
0. The other header bits of those beats, and bits ``[15:9]`` of every sample,
are ignored.

=========  =========  ==========================================================
bits       field      meaning
=========  =========  ==========================================================
[1:0]      size       log2(N) - 2: 0 for 4x4, 1 for 8x8, 2 for 16x16, 3 for 32x32
[2]        chroma     0 luma, 1 chroma
[8:3]      qp         quantization parameter, 0 to 51
[9]        intra      1 for intra; with luma and 4x4 it selects the DST
[13:10]    cand       candidate index within the TU, counting from 0
[14]       last       1 on the last candidate of the TU
[15]       sop        1 on the first beat of every candidate
[23:16]    tag        TU tag, returned with the decision and never interpreted
=========  =========  ==========================================================

The candidates of one TU arrive back to back with ``cand`` counting 0, 1, 2
and so on, the last one with ``last`` set, and all of them have the same size,
component and intra flag. The tag of a TU is that of its first candidate,
which ``lvl_tag`` returns. A TU has at most 16 candidates. The QP may differ
between candidates. Each candidate is priced with its own QP.

Forward transform
-----------------

We use the integer DCT of the HEVC standard for N = 4, 8, 16 and 32, and its
4x4 DST for intra luma 4x4 TUs. ``T`` is the standard N-point matrix (``T[0][j]
= 64``), with rows indexed by frequency ``k``. With ``n = log2(N)`` the first
stage runs over rows and the second over columns, each with a rounding shift
(``>>`` is an arithmetic shift, rounding towards minus infinity):

.. code-block:: text

   s1 = n - 1                       (1 for 4x4)
   s2 = n + 6
   tmp[y][k] = (sum_j T[k][j] * r[y][j]   + (1 << (s1 - 1))) >> s1
   C[k][x]   = (sum_j T[k][j] * tmp[j][x] + (1 << (s2 - 1))) >> s2

``C[k][x]`` is the coefficient at horizontal frequency ``x`` and vertical
frequency ``k``. In the scan below it is position ``(x, y = k)``. With inputs
in -256 to 255 every ``tmp`` and ``C`` fits in 16 bits, so no clipping is
applied. The engine computes each N-point transform by partial butterfly. An
8-point transform takes 24 multiplications (16 odd, 4 even-odd, 4 even-even), a
16-point 88, a 32-point 344, a 4-point 8 and the 4-point DST 16.

Scan order
----------

Positions are scanned diagonally up-right within each 4x4 coefficient group,
and the groups are scanned the same way over the TU. In a 4x4 array, diagonal
``d = x + y`` runs from 0 to 6, and within each diagonal ``y`` falls from
``min(d, 3)`` to ``max(0, d - 3)``:

.. code-block:: text

   scan position:  0      1      2      3      4      5      6      7  ...
   (x, y):         (0,0)  (0,1)  (1,0)  (0,2)  (1,1)  (2,0)  (0,3)  (1,2) ...

The group index ``g`` runs over the (N/4) x (N/4) groups in the same order, and
scan index ``s = 16*g + p``, where ``p`` is the position within the group.
RDOQ processes ``s`` from ``N*N - 1`` down to 0, one coefficient a cycle. The
processing index ``i = N*N - 1 - s`` counts from 0.

Quantization and RDOQ
---------------------

For a coefficient ``C`` with magnitude ``a = |C|`` and the candidate's QP:

.. code-block:: text

   QSCALE  = {26214, 23302, 20560, 18396, 16384, 14564}
   q       = QSCALE[qp % 6]
   qbits   = 21 + qp / 6 - n
   ld      = a * q
   L       = (ld + (1 << (qbits - 1))) >> qbits
   e(l)    = min(|ld - (l << qbits)| >> (qbits - 7), 4095)
   D(l)    = (e(l) * e(l) * w) >> 16          w = the rdoq weight, 16 bits
   J(l)    = D(l) + R(l)

``R(l)`` is the rate of level ``l`` in 1/256 bit, from the rate tables:

.. code-block:: text

   R(0) = sig[sctx].bin0
   R(l) = sig[sctx].bin1 + gt1[gctx].bin(l > 1) + 256 + (l >= 2 ? 256 * esc(l - 2) : 0)
   esc(v) = 2 * floor(log2(v + 1)) + 1

The candidates are 0 when ``L = 0``, 0 and 1 when ``L = 1``, and 0, L-1 and L
otherwise. The level with the lowest ``J`` wins, and on equal ``J`` the smaller
level wins. With RDOQ disabled (``CTRL.rdoq_en = 0``) the level is ``L``. The
level takes the sign of ``C``.

Contexts
~~~~~~~~

The greater-than-one state ``c1`` (0 to 3) is set to 1 at the start of every
coefficient group. After each decided level ``l`` it becomes 0 if ``l > 1``,
rises by one if ``l = 1`` and ``c1`` is 1 or 2, and otherwise stays.

Each group has a context set. With ``g`` its group index,
``c1_prev`` the value of ``c1`` after the last decision of the group processed
just before it (1 for the first group processed):

.. code-block:: text

   base   = (g > 0) ? 2 : 0                 (frozen design, luma and chroma)
   ctxSet = base + (c1_prev == 0 ? 1 : 0)
   gctx   = (chroma ? 16 : 0) + 4 * ctxSet + c1

Note that the frozen design gives chroma the luma offset of 2 for every group
but the first. The chroma ECO, which is to change chroma to ``base = 0`` as in
the standard and keep the increment, is not done yet.

The significance context ``sctx`` follows the standard's rule for the diagonal
scan. The coded flag of a group is 1 when any of its levels is nonzero. With
``(xS, yS)`` the group's place, ``(xP, yP)`` the position within the group,
``right`` and ``below`` the coded flags of the groups at ``(xS+1, yS)`` and
``(xS, yS+1)`` (0 outside the TU):

.. code-block:: text

   4x4 TU:           sig = MAP4[4*y + x]    MAP4 = {0,1,4,5,2,3,4,5,6,6,8,8,7,7,8,8}
   DC (x = y = 0):   sig = 0
   otherwise:        pattern = right + 2*below
                     pattern 0: sig = (xP+yP == 0) ? 2 : (xP+yP < 3) ? 1 : 0
                     pattern 1: sig = (yP == 0) ? 2 : (yP == 1) ? 1 : 0
                     pattern 2: sig = (xP == 0) ? 2 : (xP == 1) ? 1 : 0
                     pattern 3: sig = 2
                     luma:   sig += ((xS, yS) != (0, 0)) ? 3 : 0
                             sig += (n == 3) ? 9 : 21
                     chroma: sig += (n == 3) ? 9 : 12
   sctx = chroma ? 27 + sig : sig

The offsets for luma and chroma apply only in the last branch, so a 4x4 TU
and the DC position take the plain values, as in the standard. Note that
``c1_prev`` comes from the group processed just before even when all its
levels are zero, in which case it is 1 and gives no increment.

The rate of a TU, ``R_total``, is the sum of ``R`` of every chosen level with
the contexts in which it was chosen. With RDOQ disabled the rate is summed in
the same way.

One-cycle loop
~~~~~~~~~~~~~~

The level decided in one cycle sets ``c1``, which selects the gt1 rate of the
next coefficient. RDOQ prices every coefficient a few cycles ahead for each of
the four values of ``c1`` and stores the winner of each, so that the loop cycle
holds only a 4:1 select and the update of ``c1``. The first coefficient of a
group starts at ``c1 = 1``, but its ``ctxSet`` and, where the group just decided
is its right or lower neighbour, its significance pattern are known only after
the last decision of that group. It is therefore priced for the four outcomes
of those two bits, with the gt1 entries of both possible context sets
prefetched into registers during the group before, and the loop cycle selects
among them in the same way. RDOQ never stalls at a group boundary.

Dequantization and distortion
-----------------------------

.. code-block:: text

   DQSCALE = {40, 45, 51, 57, 64, 72}
   C'      = clip16((((level * 16 * DQSCALE[qp % 6]) << (qp / 6)) + (1 << (n + 2))) >> (n + 3))
   err     = clip16(C - C')

``clip16`` saturates to -32768 to 32767. The inverse transform of the error
runs over columns first and rows second:

.. code-block:: text

   t2[y][x]  = clip16((sum_k T[k][y] * err[k][x] + 64) >> 7)
   eps[y][x] = clip16((sum_k T[k][x] * t2[y][k] + 2048) >> 12)
   SSE       = sum over x, y of eps[y][x] ** 2

The forward transform scales by 2^(7-n) and the inverse by 2^(n-7), so the
inverse transform of the coefficient error equals the residual error up to the
rounding of the integer transforms. The lane keeps no copy of the residual.

Cost and decision
-----------------

.. code-block:: text

   cost = min(SSE + ((lambda * R_total) >> 16), 2**32 - 1)

``lambda`` is ``LAMBDA`` (unsigned, 8 fractional bits, SSE per bit). The winner
of a TU is the candidate with the lowest cost, and on equal cost the one with
the lower candidate index. Costs that arrive in the same cycle are compared as
one minimum, so the order of arrival never changes the winner.

Level stream
------------

A candidate's levels are packed four to a 64-bit word in processing order.
Word ``w`` holds the levels of processing indices ``4w`` to ``4w+3``, index
``i`` in bits ``[16*(i%4)+15 : 16*(i%4)]`` as a 16-bit two's complement value.
A TU gives N*N/4 words. TUs leave on ``lvl_`` in the order of their first
dispatch, each with its winner's candidate index, cost and tag.

Rate tables
-----------

Each lane holds a copy of two tables of 64 entries of 28 bits: ``sig``
(addressed by ``sctx``, 0 to 41 used) and ``gt1`` (addressed by ``gctx``, 0 to
31 used). An entry holds the cost of bin value 0 in bits ``[13:0]`` and of bin
value 1 in bits ``[27:14]``, unsigned, in 1/256 bit.

A refresh on ``rt_`` is one burst of 129 words: a header word with ``data[31]
= 1``, then the 64 ``sig`` entries and the 64 ``gt1`` entries in address order,
each with ``data[31] = 0`` and the entry in ``data[27:0]``. The other bits of
the header word and bits ``[30:28]`` of an entry are ignored. ``rt_last`` marks
the last word. An entry's address is its place in the burst.

Units
-----

Lane
~~~~

==============  ==========================  ===================  =========================================
unit            module                      memories             job
==============  ==========================  ===================  =========================================
forward         rdo_fwd_xform               ft0, ft1             intake into the pair, row and column pass
RDOQ            rdo_quant                   sig, gt1             levels, rate, dequantization error
inverse         rdo_inv_xform               it0, it1             column and row pass of the error
cost            rdo_cost                    none                 SSE, cost, cost queue
level buffer    rdo_level_buf               lv0, lv1             chosen levels until keep or drop
==============  ==========================  ===================  =========================================

Top
~~~

==============  ==================  =====================================================
unit            module              job
==============  ==================  =====================================================
dispatch        rdo_dispatch        candidates from ``res_`` to lanes, TU slots, ``cfg_``
rate tables     rdo_rate_load       refresh bursts from ``rt_`` to every lane
decision        rdo_decide          best cost per TU, keep or drop to the lanes
winner levels   rdo_winner_buf      wl0, wl1, one 512-word ring of the open TUs' levels
registers       rdo_regs            AXI4-Lite slave on ``aclk``, counters on ``clk``
reset           rdo_reset_tree      registered reset fan-out, one branch per lane
==============  ==================  =====================================================

Memories
~~~~~~~~

Every macro sits behind a wrapper (``rdo_sram_*``) whose behavioural model
reads the word addressed at the clock edge onto the output after the edge, and
returns the old contents when reading and writing one address in one cycle.

===========  ====================  ======  =====================================
instance     macro                 count   use
===========  ====================  ======  =====================================
ft0, ft1     fakeregfile_128x64    2       residual rows, then row results, then coefficients
it0, it1     fakeregfile_128x64    2       dequantization error, then column results
sig, gt1     fakeram7_64x28        2       rate tables
lv0, lv1     fakeram_256x64        2       chosen levels, 512 words as one ring
wl0, wl1     fakeram_256x64        2       (top) winner levels of the open TUs
===========  ====================  ======  =====================================

A block of N x N samples in a transpose pair takes N*N/4 words ``(r, c)``,
``r = 0..N-1`` and ``c = 0..N/4-1``, each holding four 16-bit samples. Word
``(r, c)`` has index ``w = r*N/4 + c``, lies at pair address ``base + w/2``,
and sits in macro ``(r + c) mod 2`` at 4x4 and ``(r + c + r/(N/4)) mod 2``
from 8x8 up. An intake beat then writes one word into each macro at every
size, and the 4x4 coefficient groups spread over both macros, so that RDOQ's
reads leave the passes room. In the forward pair the residuals and the row
results are row-major, and ``C[k][x]`` is stored transposed at word
``((x mod 4)*N/4 + k/4, x/4)``, lane ``k mod 4``. In the inverse pair the error
``C[k][x]`` is at word ``(x, k/4)``, lane ``k mod 4``, written alone through
the write mask.

The forward engine reads each pass's inputs as four vectors at a time (four
rows read whole, or four columns gathered from N words) into a buffer of
4 x 32 samples, which lets the 32x32 column pass write its results in place.
Both engines give each multiplier whole outputs of a transform, by a schedule
built at elaboration (longest job first to the least loaded MAC), and
alternate the passes of two candidates so that the multipliers never idle.

======  ==================  ==================  ===================
M       8x8 forward         8x8 inverse         16x16 (forward)
======  ==================  ==================  ===================
3       128                 128
4       96                  96                  721 (ideal 704)
5       96                  96
6       64                  64 on average
======  ==================  ==================  ===================

At M = 5 no schedule gives each MAC whole outputs in five cycles, so the
engine needs six cycles a transform, as at M = 4. A beat is written into
both ft0 and ft1 and takes both write ports, so the forward engine's result
write-back waits while a candidate's beats are written. Its result queues
hold four words a macro, and eight at M = 6, where four would stop its MACs
for about 1.5 cycles a block. ``cand_ready[s]`` and
``err_room[s]`` are high when the ring has room for size ``s`` and a header
slot is free. A first beat with no room drops its candidate and pulses
``stat_error``. A ``cand_last`` at the wrong beat pulses ``stat_error`` and the
candidate still ends at its size's beat count. The inverse engine gives its
results four at a time, row by row, with ``eps_end`` on the last word of a
block.

Floorplan
---------

The block is an L. Its bounding box is W x H, and the upper-right W/2 x H/2
is cut away for the entropy coder, which sits in the notch. OpenROAD takes the
outline as a polygon, so rows and pins follow the L.

.. code-block:: text

     y=H  +-----------+-------+
          |  lane 3   |  top  |    notch: entropy coder
          |   (MY)    |  (T)  |
          |           |  wl   |<-- lvl_ out (vertical inner edge)
          |           |       |<-- rt_ in (vertical inner edge, above the corner)
     y=H/2+-----------+-------+------------------------+
          |  lane 0   |  lane 1    |  lane 2           |
          |   (MY)    |   (R0)     |   (R0)            |
     y=0  +-----------+------------+-------------------+
          x=0   ^ s_axi_ in      x=W/2                 x=W

The lanes are a x b. The bottom half holds lanes 0, 1 and 2 side by side, and
the upper-left quarter holds lane 3 and the top region T, a/2 x b, whose east
edge is the notch's vertical inner edge. With plain channels of c_x = 10.368
um and c_y = 10.8 um (never over 12 um) that gives

.. code-block:: text

   W = 3a + 2 c_x        H = 2b + c_y        T = a/2 x b

The channels hold no rows and no logic. Lanes 1 and 2 are placed R0 and
lanes 0 and 3 MY, so lane 3's ports face T and lanes 0 and 1 meet in the
channel that leads up into T. Lane 2 is the far lane. T holds all top logic
and the two winner macros in a column along its east edge, next to the level
pins. Top nets cross the lanes on M6 and M7.

No buffer can stand on a crossing, so the wire itself sets its delay. A
residual wire runs 270 um over lane 3, and at the minimum M6 width of
0.032 um it took 310 ps from the port and arrived with a slew of 900 ps (top
run 9). The residual nets and every net on a lane's scan pins therefore
carry a non-default rule of 0.16 um on M6 and M7, the next width that these
layers allow, at a fifth of the resistance. Its first global routing (top
run 10) congested at the residual pins and did not finish, so the set of nets
and the spacing of the rule are still open (``runs/top-route-10.rst``).

===========================  =============================================
pins                         edge
===========================  =============================================
``res_``                     west, beside lane 3, every twelfth M6 track
``lvl_``                     notch, vertical inner edge
``rt_``                      notch, vertical inner edge above the corner
``s_axi_``                   south, below the lane 0 / lane 1 channel
clk, aclk, rst_n, aresetn    notch inner corner
``scan_``                    north, above T
===========================  =============================================

Inside a lane the macros stand in two columns, one macro wide, with their pins
(all on the left edge, M4) toward the centre. The west column is placed MY
and holds lv0, lv1, sig and gt1 from the bottom, leaving the upper 40 um of
the west edge to the ports. The east column is placed R0 and holds ft0, ft1,
it0 and it1 from the top, 4 x 33.6 um plus gaps, which sets the lane's height
b = 142.56 um. The width a follows from the synthesized netlist: cells times a
growth of 1.12 for buffering, plus taps and the 2,704 um2 of macros, at 53%
utilization of the core. All 348 lane ports fit on every second M4 track of
the upper 40 um of the west edge (416 slots), in the order clk, rst_n,
``cand_``, ``cfg_``, ``rtw_``, ``cost_``, ``lvl_``, ``stat_``, ``scan_``, so the
north edge is not needed. Lanes route signals on M1 to M5 and have their
supply pins on M5. The top routes on M1 to M7, joins the lanes' M5 straps from
M6, and carries power alone on M8 and M9. An M6 supply pair of 0.624 um, just
under the 0.64 um that M6 allows, crosses the middle of every lane, and the M8
straps repeat every 4.792 um, a 32nd of the 153.36 um between the two lane
rows, so that a VSS strap lies over the middle of each lane with a VDD strap
beside it. The static analysis takes a lane's whole current in at the middle of
its M5 straps, and the lanes drew 6.5% of drop there on an even mesh. Bumps of
16 um, 50 um apart on each rail, feed the M9 straps under them
(``signoff/rdo_top.bumps.toml``).

Sizes
~~~~~

The plan sized a lane at about 26,000 cells and 90 x 142 um. The design as
built is larger, because the transform engines hold a 4 x 32 input buffer and
32-wide term and butterfly registers each. The figures below are from run 2
(``runs/place-2.rst``).

======================  ==================  ==================
figure                  plan                run 2
======================  ==================  ==================
lane cells              about 26,000        130,248 at synthesis
lane a x b              90 x 142 um         267.840 x 142.560 um
lane macros             2,704 um2           2,704 um2
top W x H               about 290 x 295 um  824.256 x 295.920 um
top cells of its own    about 12,000        13,071 at synthesis
======================  ==================  ==================

Note that with lanes this wide the longest top-to-lane crossing is well over
the 250 um that the port budgets below assume.

Clocking
--------

``clk`` and ``aclk`` enter at the notch's inner corner, close to T and to the
middle of the four lanes. Each lane builds its own tree from its ``clk`` pin.
The tree builder would put the SRAMs on a tree of their own, clocked well
apart from the flops around them, so their clock pins are taken off the net
before the tree is built. After it, each SRAM gets a leaf buffer of its own
beside its pins, driven from the net above the leaf that clocks its nearest
flop, so that it is clocked with that leaf and no leaf net is stretched to
reach it.

The tree builder can still leave a leaf strung along a row. Behind the
clock gate of 679 registers in ``u_inv`` one leaf of 30 flops ran 90 um at
410 ps of slew at TT, against the 60 ps limit (``runs/lane-route-11.rst``).
Such leaves are split once the lane is globally routed, before detailed
routing: the sinks on the far side of the driver get a buffer of the
driver's cell at their centre, up to three times, until no clock pin reads
over 60 ps at SS (``flow/lib/route_fix.tcl``).

At the top, a lane's registers sit about 480 ps behind its ``clk`` pin at SS.
Left among the tree builder's sinks, the lanes and the top's clock gates
form its macro tree, and it delays the register tree to the lanes' largest
insertion, which leaves the gated registers hundreds of ps ahead of the
ungated ones on the same scan chains. The lanes therefore leave the net
before the tree is built, as the SRAMs do. After it, each lane's ``clk`` pin
gets a buffer of its own on the clock port's net, at the point of T's rows
nearest the pin, and the roots of the top's ``clk`` and ``aclk`` trees are
delayed by whole buffers (about 17 ps each at SS) until the mean arrivals of
the top's ``clk`` registers, its ``aclk`` registers and each lane's registers
agree within one buffer (``flow/lib/clock_balance.tcl``). A lane that is
still early gets buffers ahead of its own pin. In top run 4 (attempt e) the
top's ``clk`` registers came out of the tree builder at 376 ps and its
``aclk`` registers at 200 ps, against 721 to 766 ps for the lanes' registers.
After 25 buffers at the ``clk`` root and two at each of lanes 0, 1 and 2,
the top's ``clk`` registers stood at 728 ps and the lanes' at 726 to 732 ps.
The ``aclk`` root took 36 buffers, and its registers stood at 718 ps before
the last of them.

The top's clock nets route on M5 and up, and the tree is balanced with M5's
resistance. Routed on M4 and up, the long wire to lane 2's pin came out of
global routing 60 ps later than balanced (``runs/top-route-5.rst``).

Every register is a scan flop, and clock gates are ICG cells inserted in
synthesis on enable groups with their test enable on ``scan_en``.

A lane's chains are stitched in placement order after global placement, and
stitched again once its tree is built, one leaf clock net after another
(``flow/lib/scan_leaf.tcl``). Registers on one leaf share a clock edge, so a
link sees clock skew only where one leaf's registers end and the next
leaf's begin. Stitched in placement order alone, most links joined two
leaves, and the tree step needed 13,646 hold buffers on the same placement
that needed 3,634 once restitched (lane run 10). Each chain takes a
horizontal stripe of leaves and snakes over an even number of bands in it,
so that it starts and ends at the west edge, below the port window, and its
``scan_in`` and ``scan_out`` wires stay short.

The dispatch registers that take the residuals are clocked later than the
top's other registers (``flow/rdo_top/clock_inputs.tcl``). The residuals'
input delay counts from the mean arrival at its late derate, and these
registers capture at their early derate, which costs about 5% of 800 ps on
each side. Their wires cross lane 3 with no row for a repeater, so the time
is taken from the clock instead. Delay buffers go ahead of their 29 leaf
nets until they arrive at 1.05 / 0.95 times the mean at SS (about 800 ps
against 724 ps in top run 13). They launch only into the dispatch's skid
and intake logic in T, which has the slack.

Port budgets
------------

Every lane port meets a register of the lane and one of the top, one clk
cycle apart. Outside the lane a path is the top register's clock to output
(about 60 ps at SS), at most 250 um of M6/M7 with two repeaters (about 120 ps)
and, for the buses broadcast to all four lanes, a fan-out tree (about 60 ps).
With the 5% derate and some room for the top's placement:

========================================  ======  ===========================
lane ports                                budget  note
========================================  ======  ===========================
cand_data, cand_header, cand_last,        300 ps  inputs broadcast to all lanes
cfg_*, rtw_*, scan_in
rst_n, cand_valid, cost_ready,            250 ps  inputs of each lane
lvl_req_*, lvl_ready
cand_ready, cost_*, lvl_valid,            300 ps  outputs into a top register
lvl_data, lvl_last, stat_*, scan_out
========================================  ======  ===========================

The lane keeps at least 909 - 27 - 300 = 582 ps for its own wire between a
port and its register.

The scan ports are the exception. ``scan_in`` and ``scan_out`` go straight to
top ports, which have a budget of 300 ps of their own, so the top's wire
comes out of the lane's share. From lane 2 that wire takes about 280 ps at
SS. The lane's sign-off constraints keep 300 ps, and the ECO on the routed
lane holds the scan outputs to 580 ps outside the lane, which leaves the
lane 302 ps from its register clock, and sizes every output for 40 fF of top
wire (``flow/rdo_lane/eco.sdc``). The budgets count from the mean clock arrival at the
lane's registers. At the top, ``rst_n`` has 360 ps and ``aresetn`` 1000 ps on
``aclk``, and the scan ports 300 ps, besides the link budgets of the
interface.

Lane internals
--------------

``rdo_lane`` registers every input port before any logic, drives every output
port from a register, and pipelines ``rst_n`` through two registers
(``LANE_RESET_STAGES``) before the units see it. The units talk over these
internal links. Positions are ``pos = k*N + x`` for coefficient ``C[k][x]``.

=====================  =================  ======================================================
link                   direction          signals and rules
=====================  =================  ======================================================
intake                 lane -> fwd        ``cand_*`` and ``cfg_*`` after the port registers; fwd
                                          drives ``cand_ready[s]``, room for a whole candidate of
                                          size ``s``, and latches ``cfg_*`` with each header
block                  fwd -> quant       ``blk_valid``, ``blk_header[14:0]``, ``blk_lambda``,
                                          ``blk_weight``, ``blk_rdoq_en`` for the oldest block not
                                          yet taken; quant pulses ``blk_take`` to take it and
                                          ``blk_done`` when it has read the oldest taken block;
                                          at most two blocks are taken at once
coefficient read       quant -> fwd       ``coef_rd_en``, ``coef_rd_blk`` (0 oldest taken, 1 the
                                          next), ``coef_rd_pos[9:0]``; ``coef_rd_data[15:0]``
                                          returns exactly ``COEF_RD_LATENCY`` (3) cycles later and
                                          is never refused
error write            quant -> inv       ``err_valid``, ``err_first`` with ``err_size[1:0]`` and ``err_dst``,
                                          ``err_pos[9:0]``, ``err_data[15:0]``, ``err_last``; one a
                                          cycle, never refused; inv drives ``err_room[s]``, room
                                          for a whole block of size ``s``
level write            quant -> lvbuf     ``lvw_valid``, ``lvw_first`` with ``lvw_size[1:0]``,
                                          ``lvw_level[15:0]``, ``lvw_last``; one a cycle in
                                          processing order, never refused; lvbuf drives
                                          ``ring_room[s]``
rate                   quant -> cost      ``rate_valid`` once a block after its last decision,
                                          with ``rate_total[25:0]``, ``rate_lambda[23:0]``,
                                          ``rate_candidate[3:0]``, ``rate_slot``
residual error         inv -> cost        ``eps_valid[3:0]`` with ``eps_data[3:0][15:0]``, up to
                                          four samples a cycle, and ``eps_end`` with the last
                                          samples of a block
rate-table write       lane -> quant      ``rtw_*`` after the port registers
level request          lane -> lvbuf      ``lvl_req_valid``, ``lvl_req_keep`` after the port
                                          registers; one request for each cost, in cost order
=====================  =================  ======================================================

RDOQ starts a block only when ``err_room`` and ``ring_room`` show room for
it, and from then on produces one decision a cycle. The room flags are
registered and fall in the cycle after the first write of a block, so RDOQ
leaves at least one cycle between the first writes of two blocks. The cost
unit pairs rates and SSE values in block order.

The lane registers ``cost_ready`` and ``lvl_ready`` at its ports, so an item
shown on ``cost_valid`` or ``lvl_valid`` in cycle t is transferred when
``cost_ready`` or ``lvl_ready`` was high in cycle t-1. The top grants
``cost_ready`` for one cycle at a time and ties ``lvl_ready`` high.

RDOQ takes a block on a cycle with ``blk_valid`` and ``blk_take`` both high.
It issues the block's first read only when ``err_room`` and ``ring_room`` show
room and the previous block's first write is at least one cycle old. A block
is priced in N*N cycles, and the next block follows with no gap when it is
ready and room is shown for it. At 4x4 a block takes 19 cycles, since the
next one waits for the first write of the one before, which comes 17 cycles
after its first read. Note that the group just decided is the
lower neighbour of the next group only for group (0, 0) and for group (W-1,
W-2) of a TU of W x W groups. RDOQ reads the ``sig`` entries of their first
five positions as if that neighbour were not coded, and in group (0, 0) the
pattern-3 entry stands in for the other outcome. The ``sig`` macro is read by a
coefficient in every cycle, so the four pattern-3 entries of group (0, 0)
(8x8 and larger, luma and chroma) are kept in registers as the table is
written. In group (W-1,
W-2) those five positions have the same context either way.

The level buffer frees words in candidate order. ``ring_room[s]`` is high
when at least 4, 16, 64 or 256 words are free, fewer than 16 candidates are
held and fewer than 8 candidates lie between their first level and their cost
leaving the lane. The last bound keeps the cost unit's 8-entry queue from
overflowing. A level request with no cost outstanding is ignored and pulses
``stat_error``.

``stat_rdoq_idle`` is high when the lane holds no candidate in intake, the
forward transform or RDOQ. Writes on ``rtw_`` must come only while
``stat_rdoq_idle`` is high, because RDOQ reads both tables in every cycle of a
block, and the rate-table loader ensures this. ``stat_idle`` is high when the
lane holds nothing at all, including levels waiting for a request.
``stat_error`` pulses for a candidate beat with no room, a ``cand_last`` at the
wrong beat, or a level request with no cost outstanding.

Top internals
-------------

Every ``res_`` input is loaded into a port register in every cycle, with no
logic in front of it, and ``res_ready`` is a register of its own. We do this
because the inputs cross lane 3 from the west edge and reach T with little of
the cycle left. Dispatch reads the beat from the port registers in the cycle
after the port takes it. A beat that dispatch does not take then moves to a
skid register, and the port takes no more until it has gone. The port
registers also capture CTRL.rdoq_en, LAMBDA and RDOQ_WEIGHT with every beat,
so a TU is still priced with the settings in force at the edge where the port
took its first beat.

Dispatch gives each TU the next of eight slots at its first beat, and with it
N*N/4 consecutive words of the 512-word winner ring (wl0 holds words 0 to 255
and wl1 words 256 to 511, wrapping). Slots and words are freed in TU order
when the TU's last word has been taken on ``lvl_``, so both are used as rings.

``res_ready`` for a cycle is decided before the beat taken in the cycle
before can be read, so it follows from the framing state and must suit both
the case where that beat came and the case where it did not. Inside a TU it
is high, except while the next candidate's first beat waits for a lane, and
for one cycle before the TU's last beat where the source paused just before
that beat and a 32x32 TU would not fit behind it (no free slot, fewer than
256 free words, a refresh waiting or incomplete tables). At a TU boundary it stays high when a slot and 256 words are
free. Otherwise it is low for two cycles while the offered header reaches the
port registers, and rises if that size fits. The same two cycles follow a
TU of one 4x4 candidate, because the room counts are registered. It is also
low while a first beat waits for a lane.

Dispatch sends each candidate to the next lane in round-robin order that shows
``cand_ready`` for its size, is not receiving, and has room in its slot queue.
It ignores a lane's ``cand_ready`` for seven cycles after sending it a first
beat, since the flag takes that long to reflect the new candidate. The lane
header carries the slot's bit 0 in bit 14, and the top keeps the full slot of
every candidate in a 16-entry queue for each lane. A lane returns costs in the
order of its candidates, so the head of its queue names the TU of each cost.
Sixteen is the lane's own bound on candidates without a reported cost.

The decision keeps for every open slot the tag, size, number of candidates
(known at the last one), the costs received, the best cost and candidate, and
at most one pending keep. A cost that does not beat the best gets a drop at
once. A better one becomes the pending keep, and the keep it replaces gets a
drop. One copy engine takes the oldest pending keep, sends the keep request to
its lane and copies the lane's words into the slot's part of the ring. A
lane's ``cost_ready`` stays low while one of its candidates is pending or being
copied. A slot closes when all its costs are in and nothing is pending or
copying, and closed slots stream on ``lvl_`` in TU order. When a copy write
and a stream read need the same macro, the write goes first.

Costs are taken in rounds of three cycles. A grant in the first cycle of a
round lets at most one cost per lane into the top's input register at the
end of the second. The best cost of each lane's head slot is read into a
register in that second cycle too, so the third cycle holds only the compares
of each arriving cost with that best and with the other costs for the same
slot. The decision writes the new best at the end of the next round's first
cycle, before the next costs are compared. A lane whose cost lost is granted
again in the next round, and one whose cost won is not granted until its keep
has been copied or dropped. Every lane takes the same path, so the far lane's
crossing is one registered cycle from its ``cost_value`` port to the top's
input register.

===========================  ======  ==========================================
path                         cycles  registers
===========================  ======  ==========================================
``res_`` port to ``cand_``   2       port register, ``cand_data``
lane cost to the TU's best   3 to 5  grant wait of 0 to 2 cycles, then the top
                                     input (``key_q``), the compare (``win``,
                                     ``cmp_key``) and the best (``slot_best``)
===========================  ======  ==========================================

A cost therefore reaches the register that holds its TU's best within five
cycles of leaving the lane's ``cost_value`` register, unless a pending keep
holds its lane. The grant is decided a cycle ahead, so a lane released in the
last cycle of a round waits one more round.
