The lane's four surviving mutants
=================================

The lane's mutation check on commit 204daaa passes its bars with four
survivors. All four sit in RDOQ and the level buffer:

====  ==================================  ==========================================  ==========================
#     place                               mutant                                      outcome
====  ==================================  ==========================================  ==========================
1     rtl/rdo_quant.sv:427                ``stage_p[7] >= 4'd11`` read as ``>= 10``   open, out of the top's reach
2     rtl/rdo_level_buf.sv:151            ``lvw_valid && lvw_first`` inverted in      open, out of the top's reach
                                          ``count_next``
3     rtl/rdo_quant.sv:508                ``u_decide.valid`` stuck at 1               proved equivalent
4     rtl/rdo_quant.sv:524                ``stage_valid[1]`` stuck at 1 in the gt1    proved equivalent
                                          prefetch's ``prefetch_valid``
====  ==================================  ==========================================  ==========================

The lane is tested where it stands, by the top's testbench, which drives
only the top's ports. Mutants 3 and 4 change no output of the lane under any
input. ``make formal-mutants`` proves this for RDOQ, and the rest of the
lane follows by reading. Mutants 1 and 2 do change
the lane, but only in states that the top never produces, so no run of the
top's testbench can catch them, and they stay open. No testbench run was
changed and no ``signoff run`` was made for this record.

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

Why mutants 1 and 2 stay open
-----------------------------

Mutant 1 gives position 10 of group (0, 0) the block's pattern-3 ``sig``
entry, held in a register since the block's first slot passed stage 9,
where the design reads the macro. In that group, with the right and lower
neighbours coded, position 10 has the pattern-3 context, whose address is
the one that the register copies, so the two differ only if the ``sig``
table is written while the block is in RDOQ. The rate-table loader starts
writing only when dispatch has been stopped for seven cycles and every lane
shows ``stat_rdoq_idle``, and dispatch stays stopped until the last write,
so the top never does that.

Mutant 2 changes the level buffer's room flag only when a lane holds 15 or
16 candidates: it withholds room at 15 where the design gives it, and gives
room at 16 in the cycle after a first write. The top's decision takes no
cost from a lane whose best candidate waits for its copy, and the lane keeps
at most eight candidates without a taken cost, so a lane holds at most
about nine. A scratch build of the testbench with a probe on the level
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

Both would be caught by a testbench of the lane alone that withholds keep
and drop requests while taking costs, or that writes the ``sig`` table in
the middle of a block. Such a bench would be an ``[[extra_bench]]`` of
``signoff/rdo_lane.toml``, which does not exist yet. No proof covers these
two, since the claim that the top never reaches them rests on the whole
top and four lanes.
