The lane's four surviving mutants
=================================

The lane's mutation check on commit 204daaa passes its bars with four
survivors. All four sit in RDOQ and the level buffer:

====  ==================================  ==========================================  ==========================
#     place                               mutant                                      outcome
====  ==================================  ==========================================  ==========================
1     rtl/rdo_quant.sv:427                ``stage_p[7] >= 4'd11`` read as ``>= 10``   open, out of the top's reach
2     rtl/rdo_level_buf.sv:151            ``lvw_valid && lvw_first`` inverted in      caught by the lane's own
                                          ``count_next``                              testbench, built by hand
3     rtl/rdo_quant.sv:508                ``u_decide.valid`` stuck at 1               proved equivalent
4     rtl/rdo_quant.sv:524                ``stage_valid[1]`` stuck at 1 in the gt1    proved equivalent
                                          prefetch's ``prefetch_valid``
====  ==================================  ==========================================  ==========================

The lane is tested where it stands, by the top's testbench, which drives
only the top's ports. Mutants 3 and 4 change no output of the lane under any
input. ``make formal-mutants`` proves this for RDOQ, and the rest of the
lane follows by reading. Mutants 1 and 2 do change
the lane, but only in states that the top never produces, so no run of the
top's testbench can catch them. Mutant 2 is now caught by a testbench of the
lane alone (``tb/rdo_lane_tb.sv``), which ``signoff/rdo_lane.toml`` lists as
an ``[[extra_bench]]``. Mutant 1 needs rate-table writes during a block,
which the specification now rules out at the lane's ports, so it stays open.
No ``signoff run`` was made for this record, and the draw's figures are
still those of 204daaa (28 of 30 and 18 of 20).

Each mutant was also built by hand in a scratch copy of ``rtl/`` and run
through the twelve runs of ``designs/rdo_top.json`` at MULTIPLIERS = 4 with
Verilator (``scripts/bench_at.py --multipliers 4 --design SCRATCH.json``).
Every run ended in ``BENCH PASS`` for each of the four, as the sign-off
draw found.

Proof of mutants 3 and 4
------------------------

RDOQ issues the slots of a block back to back. A gap comes only between
blocks, and it carries position 0 (after a block) or 15 (while the next
block waits for room). With ``valid`` stuck at 1, the c1 loop runs on
through a gap and a waiting block's first slot reloads ``compare_set``. The
next block's first slot then prices its four variants alike and restarts
the loop, so nothing from the gap reaches a level. With ``stage_valid[1]``
dropped from the prefetch, a gap at position 15 writes entry 0 of
``next_set``, and the block's own first slot writes it again before its
second slot reads it. Right after a reset a gap can carry any position and
write any entry, and the next block again writes each entry before reading
it.

``tests/formal/decide_mutant.py`` builds a copy of ``rdo_quant`` that holds
``rdo_quant_decide`` twice, as written and with the one connection mutated,
fed by the same slots. Each decision output (``pick_level``, ``pick_lower``,
``use_pattern``, ``gt1_lower``, ``gt1_level``, ``coded``) is used only at
stage 14 and only for a valid slot, so the script asserts that the two
copies agree whenever ``stage_valid[14]`` is high. ``coded`` feeds back
into ``below_coded`` only through such a slot. The quantizer, the
dequantizer and both rate tables are cut out, and their outputs are free in
every cycle. Lemmas on the scan and the slot pipeline, and on which
registers of the two copies agree, are asserted and proved with the rest.
The base case starts from zeros, as the sign-off tool's own proofs do, and
the induction takes 20 cycles (SymbiYosys, ``smtbmc yices``):

.. code-block:: text

   summary: successful proof by k-induction.
   DONE (PASS, rc=0)
   PASS: decide-valid: valid (1'b1) changes no output of the decision at a valid slot
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)
   PASS: prefetch-valid: prefetch_valid (1'b1 && stage_p[1][3]) changes no output of the decision at a valid slot

``make formal-mutants`` took 76 s, of which the two proofs took 28 s and 47 s.
The script fails on an undecided proof.
It was seen to fail on two neighbours that are not equivalent: ``valid``
stuck at 0, and the prefetch with ``stage_p[1][3]`` stuck at 1, which
overwrites entries 0 to 7 from positions 7 to 0. Both fail in the base case
on a lemma (steps 13 and 11), and with ``--outputs-only`` on the outputs
themselves:

.. code-block:: text

   decide-valid-low:  failed assertion ... rdo_quant_mutant.sv:580 (mutant_coded == coded) step 15
   prefetch-low-half: failed assertion ... rdo_quant_mutant.sv:579 (mutant_gt1_level == gt1_level) step 15

Without the lemmas, induction over 20 cycles found unreachable pipeline
states and failed, induction over 48 cycles had not finished after 18
minutes, and ABC's PDR had not finished after 6 minutes.

What the proof leaves to reading is the rest of the lane: ``rdo_level_buf``
takes ``lvw_level`` only with ``lvw_valid``, ``rdo_inv_xform`` writes
``err_data`` only with ``err_valid``, and the rate sum adds only at a valid
stage 15.

Mutant 2 and the lane's own testbench
-------------------------------------

Mutant 2 changes the level buffer's room flag only when a lane holds 15 or
16 candidates: it withholds room at 15 where the design gives it, and gives
room at 16 in the cycle after a first write. The top's decision takes no
cost from a lane whose best candidate waits for its copy, and the lane keeps
at most eight candidates without a taken cost, so a lane holds at most
about nine. A scratch build of the top's testbench with a probe on the level
buffer's ``record_count`` and on ``sig`` writes in lane 0 gave, over the
twelve runs and ``sustained``:

=============  ===========================  ==============================
run            most candidates held, lanes  ``sig`` writes during RDOQ
                0 to 3                      (lane 0)
=============  ===========================  ==============================
ties           8, 7, 9, 8                   0
counters       8, 8, 7, 7                   0
kept4x4        6, 6, 6, 7                   0
others         5 or fewer                   0
=============  ===========================  ==============================

``tb/rdo_lane_tb.sv`` drives ``rdo_lane`` alone within the rules of the
specification's Lane internals. It loads both rate tables on ``rtw_`` while
the lane is idle, as the rate-table loader does, and then sends TUs of one
candidate from two new cases of ``model/gen_cases.py``, so that each
expected line is that candidate's own cost and levels. Every cost, its
candidate index and slot bit, and every level word of a kept candidate are
compared with the model. After each step the bench works out from the room
rule (fewer than 16 candidates held, the block's words free in the 512-word
ring, fewer than 8 without a taken cost) how many candidates must have
started. It waits for their costs, and where a candidate is left waiting it
checks over a quiet window that no further cost comes and that
``stat_rdoq_idle`` stays low. Requests are held back or given one at a time,
and each keep or drop must let in the next candidate in order.

==================  ==============  =====================================================
run                 case            steps
==================  ==============  =====================================================
``+test=count``     ``lanecount``   costs held: 8 start, the ninth waits; requests held:
                                    16 start, the 17th waits; then one drop, one keep,
                                    one keep with ``lvl_ready`` held low and two
                                    requests, each letting exactly one more in
``+test=words``     ``lanewords``   six 16x16 and eight 8x8 fill the 512 words, a 4x4
                                    waits; a 16x16 waits with 60 words free; 16 held
                                    with 40 words free; a 32x32 waits with 192 words
                                    free and starts with exactly 256
==================  ==============  =====================================================

Both runs were built with Verilator 5.046 in a scratch folder, from the
files of ``designs/rdo_lane.json``, the three macro models and the bench,
once on ``rtl/`` and once on a copy of ``rtl/`` with line 151 of
``rdo_level_buf.sv`` inverted by hand:

.. code-block:: text

   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique -j 2
     --top-module rdo_lane_tb -Irtl (lane RTL) models/fakeregfile_128x64.v models/fakeram_256x64.v
     models/fakeram7_64x28.v tb/rdo_lane_tb.sv
   Vrdo_lane_tb [+verilator+rand+reset+1] +test=count +seed=1 +period_ns=0.909
   Vrdo_lane_tb [+verilator+rand+reset+1] +test=words +seed=2 +period_ns=0.909

Each build took about a minute. Each run was made from a start of zeros and
from one of all ones, and gave the same result from both:

==================  ==========================  ==========================================
run                 RTL as committed            mutant 2
==================  ==========================  ==========================================
``+test=count``     BENCH PASS, 7,727 cycles,   BENCH FAIL at cycle 6,640
                    0.1 s
``+test=words``     BENCH PASS, 44,175 cycles,  BENCH FAIL at cycle 42,873
                    0.4 s
==================  ==========================  ==========================================

.. code-block:: text

   requests held, 17 sent: 16 candidates held in 160 of 512 words, 0 of them without a cost taken, 26 sent, cycle 3726
   BENCH PASS

   BENCH FAIL at clk cycle 6640: requests held, 17 sent: 24 costs after 5000 cycles, expected 25. With 15
   candidates held in 156 of 512 words, 0 of them without a cost taken, the lane shows no room for candidate 24
   (4x4), where the specification gives room
   BENCH FAIL at clk cycle 42873: 8x8 and two 4x4 sent: 17 costs after 30000 cycles, expected 18. With 15
   candidates held in 468 of 512 words, 0 of them without a cost taken, the lane shows no room for candidate 17
   (4x4), where the specification gives room

The longest time from a free to the next cost was 223 cycles in ``count``
and 7,620 cycles in ``words`` (a 32x32), against quiet windows of 800 and
2,500 cycles, and 12,500 where a 32x32 waits, since it spends about 6,200
cycles in the forward transform first. As a check on the word bound, a
neighbour that gives room only with more than the block's words free
(``used_next <`` in place of ``<=``) passed ``count`` and failed ``words``:

.. code-block:: text

   BENCH FAIL at clk cycle 30146: ring filled: 13 costs after 30000 cycles, expected 14. With 13 candidates
   held in 496 of 512 words, 0 of them without a cost taken, the lane shows no room for candidate 13 (8x8),
   where the specification gives room

Icarus Verilog 13 also passes both runs on ``rtl/`` (12 to 17 s and 61 to 75
s). What was not run: the sign-off's own build of the bench on the RTL as
Yosys reads it, its coverage and its mutant draw. These wait for the next
``signoff run`` of the lane.

Why mutant 1 stays open
-----------------------

Mutant 1 gives position 10 of group (0, 0) the block's pattern-3 ``sig``
entry, held in a register since the block's first slot passed stage 9,
where the design reads the macro. In that group, with the right and lower
neighbours coded, position 10 has the pattern-3 context, whose address is
the one that the register copies, so the two differ only if the ``sig``
table is written while the block is in RDOQ. The rate-table loader starts
writing only when dispatch has been stopped for seven cycles and every lane
shows ``stat_rdoq_idle``, and dispatch stays stopped until the last write,
so the top never does that. The specification's Lane internals now state
this as the lane's rule: writes on ``rtw_`` come only while
``stat_rdoq_idle`` is high. A testbench that broke the rule would test
behaviour that no input within the contract reaches, so none was written.
The sign-off's own proofs start from zeros with free inputs, so they cannot
use the rule either, and the mutant stays a survivor.

Sign-off draw with the lane's testbench
---------------------------------------

``signoff run signoff/rdo_lane.toml -j 3 --only
lock,design,bench,coverage,mutants`` in the CI dry run of ba0cb5b (RTL of
204daaa, both testbenches) passed with 29 of 30 mutants caught in all
modules (2 others proved equivalent by the tool, 1 set aside) and 18 of 20
in control logic. The level buffer's ``count_next`` mutant is caught. The
survivors are mutant 1 (open) and mutants 3 and 4 (proved above):

.. code-block:: text

   all pass 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
   note all: 93.3% by the design's own bench alone, which is what binds at a release
   control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Coverage of the lane read 99.854% of lines and 99.138% of branches in the
same run. An earlier run of the same check beside the lane's detailed
router lost its survivors' proof step to memory (Yosys killed) and is not
counted here.
