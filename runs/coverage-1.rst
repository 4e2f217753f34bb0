Coverage and the top's surviving mutants
========================================

We measured coverage at the top with ``signoff run signoff/rdo_top.toml
--only coverage`` and then wrote tests for the four mutants that survived at
the top on commit 7dc6e34 (``mutants-1.rst``). The RTL is that of commit
7dc6e34 and MULTIPLIERS is 4. All twelve runs pass.

Coverage
--------

Coverage was over the bar before any new test. The first figure was taken
on a working copy whose dispatch and decision already held later edits, the
second on the RTL of commit 7dc6e34. Both counted 1,943 lines and 823
branches:

==========  =========================  =====================  =====
level       lines                      branches               bar
==========  =========================  =====================  =====
top before  99.64% (1,936 of 1,943)    99.03% (815 of 823)    90%
top after   99.90% (1,941 of 1,943)    99.27% (817 of 823)    90%
lane after  99.86% (1,378 of 1,380)    98.96% (573 of 579)    90%
==========  =========================  =====================  =====

The lane is tested where it stands in the top, by the same bench. Its run
on the working copy before the new tests could not complete, because that
copy's dispatch failed the workload run (``a candidate holds res_ for 24.60
cycles``).

The lines gained are dispatch's framing errors inside a TU, which no run had
tried: a candidate boundary without ``sop``, and a beat with ``sop`` that
cuts a candidate, whose filler beats then complete it. The ``axi`` run now
sends both after its case and checks the TU that each one closes,
``ERRORS.res_framing`` and the counts.

What is still missed cannot be reached from the top's ports, or would need
a contrived input:

.. code-block:: text

   rtl/rdo_cost.sv:61           cond_else  sample[j] <= eps_valid[j] ? eps_data[16*j +: 16] : 16'sd0;
   rtl/rdo_lane.sv:317          else       if (unit_lvl_ready) begin
   rtl/rdo_quant_decide.sv:105  cond_then  pair_s12 <= (... pair_full[16:15] != 2'd0) ? 16'sd32767 : ...
   rtl/rdo_quant_dequant.sv:105 cond_then  assign error = above ? 16'sd32767 : below ? -16'sd32768 : ...
   rtl/rdo_xform_core.sv:838    else       if (sample[SHIFTED_WIDTH-1:15] == '0 || ...) begin

The inverse engine always delivers four samples at a time, and the top ties
the lane's ``lvl_ready`` high. The pair margin stays below 32,768 because
with L rounded to nearest, e(L-1)^2 - e(L)^2 = 16384 + 256 e(L) is below
32,512 and w is below 65,536. The error C - C' never leaves 16 bits because
a level takes the sign of its coefficient. The clip of the inverse transform
would need a coefficient error pattern that piles up on one sample, which we
have not built. None of these is excluded in the configuration.

Mutants
-------

The first version of the new tests was written against the survivors as
``mutants-1.rst`` describes them, and checked in a scratch copy of the RTL
with each mutant applied by hand to every instance. ``signoff run
signoff/rdo_top.toml --only mutants`` on that bench (commit 7dc6e34 RTL)
still passed with the same four survivors, because the drawn mutants are
narrower than the descriptions:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1919 s
   survivor 2 (all): rtl/rdo_quant_decide.sv:180: u_lane3.u_quant.u_decide.level_read_s12[0] inverted
         ..., in the logic of u_lane3.u_quant.u_decide.g_variant[0].u_base.level_margin
   survivor 19 (all): rtl/rdo_event_count.sv:28: u_regs.u_tu_count.count[3] inverted in 'count[15:0] == 16'hFFFE'
   survivor 21 (all): rtl/rdo_dispatch.sv:331: u_dispatch.lane_at[1] stuck at 0 in 'lane_at[k] + 2'd1'
   survivor 22 (all): rtl/rdo_winner_buf.sv:145: u_decide.g_queue[0].u_queue.rst_n stuck at 1 in 'if (!rst_n) begin',
         in the logic of u_winner_buf.skid_wr

rdo_quant_decide.sv:180, bit 0 of the level margin inverted, lane 3, c1 = 0.
  The margin decides between level L and zero on the ordinary path, so its
  lowest bit matters only when J(L) and J(0) lie within 1/256 bit of each
  other, and the drawn mutant only in lane 3 for a coefficient priced at
  c1 = 0. Random residuals almost never give that. The new case
  ``levelties`` (``model/gen_cases.py``) takes random 8x8 and 16x16
  candidates and sets RDOQ_WEIGHT by bisection so that one coefficient with
  L = 1 has J(1) - J(0) of exactly 0 or -1, at every c1 and with gt1 bins of
  both parities. Each candidate goes out as four single-candidate TUs in a
  row, so that round-robin dispatch prices it in every lane. It runs in the
  ``ties`` run. With the drawn mutant applied by hand to lane 3 at c1 = 0
  the run gives ``BENCH FAIL at clk cycle 6421: TU 3 lvl_cost is 0x1c1a4,
  expected 0x1c2d9``, the fourth copy of the first candidate.

rdo_winner_buf.sv:145, reset lost on the skid write pointer.
  Every reset in the bench came when ``lvl_`` had no word waiting, and the
  drawn mutant leaves only the skid queue's write pointer out of reset, which
  shows only if the pointer is odd at the reset. The ``rst_n`` run now does
  four rounds of a TU streamed with ``lvl_ready`` low for one cycle at word 1
  or word 2, then a TU held on ``lvl_`` with words waiting and a reset. The
  reset drops the words and ``lvl_valid`` must be low in reset, which
  catches a lost reset of the whole queue: ``res_ready 0, rt_ready 0,
  lvl_valid 1 while the clk logic is in reset (rst_n low for 6, high for 0
  edges)``. With only the write pointer's reset removed the run still
  passes, so the rounds do not leave the pointer odd at a reset, and this
  survivor remains. We have not traced why.

rdo_dispatch.sv:331, bit 1 of lane_at[1] stuck at 0 in the next pointer.
  The pointer goes back two lanes only when the lane after the last one
  chosen has no room, the one after it is taken instead, and that one is
  lane 2 or 3. The next candidate then goes to a lane that has just been
  sent one. No output shows which lane priced a candidate, so only the time
  of a TU can show it, and the blocked lane must hold a candidate of an
  earlier TU, whose levels leave first and hide the delay. The ``sizes`` run
  now checks the plain round-robin rule (an 8x8 TU of four candidates to an
  idle block takes 409 cycles, as one candidate alone does, and a pointer
  that returns after every lane 2 makes it 520), but this survivor remains.

rdo_event_count.sv:28, count[3] inverted in the all-ones test of the low half.
  The carry into the high half then comes eight events early, at the
  65,528th event on one counter. The cheapest is CAND_COUNT with 4x4
  candidates, which the four lanes take at about 6.75 cycles each, so the
  test needs about 442,000 cycles. At the bench's 20,000 cycles a second that
  is 22 s of simulation, five times all twelve runs together, and the gate
  simulations would repeat it on every netlist. It remains a survivor.

Run times
---------

Wall time of each run on the RTL, Verilator at -O1, on a loaded machine:

================  =========  ===========
run               seconds    clk cycles
================  =========  ===========
sizes             2.74       47,699
ties              0.78       14,657
groups            0.56       8,197
settings          1.29       22,413
workload          0.40       6,815
kept4x4           0.08       2,179
refresh           0.11       1,673
aresetn           0.11       1,357
backpressure      0.31       4,971
axi               0.70       16,837
counters          0.13       1,739
rst_n             0.56       9,317
total             7.77
================  =========  ===========

The same runs took 3.96 s together on a quieter machine before the last two
changes. The framing checks were seen to fail with dispatch's count of a
cut candidate removed by hand (``register 0x01c is 0x9, expected 0xa``).
The mutation run was not repeated after the last changes to ``levelties``
and the ``rst_n`` run, so the survivors above for 180 and 145 are from
checks by hand, not from ``signoff``.

Mutation run on the final tests
-------------------------------

A clean clone of commit 66c60e2 run as CI runs it (``bash .ci/run``, with the
registered residual port of commit 0cec87a) gave these results:

=====  ==================  =====================  ====================
level  all mutants         control mutants        coverage
=====  ==================  =====================  ====================
top    29 of 30 (96.7%)    20 of 20               PASS, 717 s
lane   PASS                PASS                   PASS, 871 s
=====  ==================  =====================  ====================

At the top only ``rdo_event_count.sv:28`` survives (``count[3]`` in the
saturation compare, which needs 65,528 events on one counter).
``rdo_quant_decide.sv:180`` is now caught by ``levelties``. The dispatch
and winner-buffer survivors of the earlier draw are not drawn any more,
since ``rdo_dispatch.sv`` was rewritten for the registered port, so their
tests are not proven against them. The lane's survivors are those of
``runs/mutants-1.rst`` (9, 28, 94 and 106). The whole CI run took 29
minutes.
