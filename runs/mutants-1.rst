First mutation runs
===================

``signoff run --only mutants`` at both levels, on the RTL of commit 3bf0c90
with the level buffer's gathering rewritten (commit c3bcf38), MULTIPLIERS =
4.

The first lane run stopped before drawing any mutant: with no mutant on, every
bench run failed on the RTL as Yosys reads it (levels 1 to 3 of each gathered
word read zero). The level buffer stored each level with a variable
part-select, which Yosys writes out as a select at a negative offset, and
Verilator reads such a select as zero. Icarus reads the same netlist
correctly. The gathering is now a case on the lane index, and the next run
went through.

=======  ==========================  ==============================  ========
level    all modules (30 drawn)      control logic (20 drawn)        verdict
=======  ==========================  ==============================  ========
lane     26 or more caught           16 or more caught               PASS
top      23 caught (76.7%)           not reached                     FAIL
=======  ==========================  ==============================  ========

The lane run passed with eight survivors (four of each draw) and twelve
mutants set aside by the tool's rule (RAM pins while idle, unused reads, word
order or scan mode):

.. code-block:: text

   survivor 10 (all): rtl/rdo_quant.sv:437: bit 0 of a constant inverted in 'stage_p[7] >= 4'd11'
   survivor 27 (all): rtl/rdo_level_buf.sv:151: 'lvw_valid && lvw_first' inverted
   survivor 29 (all): rtl/rdo_quant_decide.sv:180: u_quant.u_decide.below_coded stuck at 1
   survivor 30 (all): rtl/rdo_xform_core.sv:595: 'out_valid[k] && slot == 3'(e)' stuck at 1
   survivor 93 (control): rtl/rdo_quant.sv:493: u_quant.u_decide.valid stuck at 1
   survivor 96 (control): rtl/rdo_xform_core.sv:663: 'readout && q < (4 << ...) && slot == 3'(e)' stuck at 0
   survivor 102 (control): rtl/rdo_quant.sv:509: 'stage_valid[1]' stuck at 1
   survivor 107 (control): rtl/rdo_xform_queue.sv:175: u_fwd.u_core.second_running stuck at 1

The top draws over the whole design, lanes included, and missed the bar with
seven survivors among all modules:

.. code-block:: text

   survivor 1 (all): rtl/rdo_quant_decide.sv:180: level_read_s12[0] inverted
   survivor 14 (all): rtl/rdo_quant_ctx.sv:46: bit 0 of '{1'b0, xp} + {1'b0, yp}' inverted
   survivor 18 (all): rtl/rdo_event_count.sv:28: count[3] inverted in 'count[15:0] == 16'hFFFE'
   survivor 20 (all): rtl/rdo_dispatch.sv:331: lane_at[1] stuck at 0 in 'lane_at[k] + 2'd1'
   survivor 22 (all): rtl/rdo_winner_buf.sv:145: rst_n stuck at 1 in the skid buffer
   survivor 24 (all): rtl/rdo_pkg.sv:58: bit 0 of the dequantization scale index stuck at 0
   survivor 29 (all): rtl/rdo_sram_1p256x64.sv:11: lv1 addr[5] inverted at the macro

Each survivor needs a better test, and the design is not changed to remove
one. The transform engines were rewritten for area after these runs (commit
4ff7454), which moves the draw for the mutants inside them. The same checks on
commit f34f750, which has that RTL, run as in CI from a clean clone (``make
ci``), passed at both levels:

=======  ==========================  ==============================  ========
level    all modules (30 drawn)      control logic (20 drawn)        verdict
=======  ==========================  ==============================  ========
lane     pass, 5 survivors in all    (included)                      PASS
top      26 caught (86.7%)           18 caught (90%)                 PASS
=======  ==========================  ==============================  ========

.. code-block:: text

   lane survivor 10 (all): rtl/rdo_quant.sv:437: bit 0 of a constant inverted in 'stage_p[7] >= 4'd11'
   lane survivor 29 (all): rtl/rdo_level_buf.sv:151: 'lvw_valid && lvw_first' inverted
   lane survivor 30 (all): rtl/rdo_quant_decide.sv:180: below_coded stuck at 1
   lane survivor 94 (control): rtl/rdo_quant.sv:493: u_quant.u_decide.valid stuck at 1
   lane survivor 106 (control): rtl/rdo_quant.sv:509: 'stage_valid[1]' stuck at 1
   top survivor 2 (all): rtl/rdo_quant_decide.sv:180: level_read_s12[0] inverted
   top survivor 18 (all): rtl/rdo_event_count.sv:28: count[3] inverted in 'count[15:0] == 16'hFFFE'
   top survivor 20 (all): rtl/rdo_dispatch.sv:331: lane_at[1] stuck at 0 in 'lane_at[k] + 2'd1'
   top survivor 22 (all): rtl/rdo_winner_buf.sv:145: rst_n stuck at 1 in the skid buffer
   top survivor 93 (control): rtl/rdo_xform_core.sv:727: readout term stuck at 0
   top survivor 95 (control): rtl/rdo_xform_core.sv:727: readout inverted

The top passes by one mutant, so these survivors are the next tests to
write. The top's draw took 29 minutes in CI and the lane's 19.

On commit 44c75a9, with the pipelined engines and the neighbours case in the
groups run, the CI run from a clean clone gave:

=======  ==========================  ==============================  ========
level    all modules (30 drawn)      control logic (20 drawn)        verdict
=======  ==========================  ==============================  ========
lane     pass, 2 survivors           pass, 2 survivors               PASS
top      26 caught (86.7%)           20 caught (100%)                PASS
=======  ==========================  ==============================  ========

.. code-block:: text

   lane survivor 9 (all): rtl/rdo_quant.sv:437: bit 0 of a constant inverted in 'stage_p[7] >= 4'd11'
   lane survivor 28 (all): rtl/rdo_level_buf.sv:151: 'lvw_valid && lvw_first' inverted
   lane survivor 94 (control): rtl/rdo_quant.sv:493: u_quant.u_decide.valid stuck at 1
   lane survivor 106 (control): rtl/rdo_quant.sv:509: 'stage_valid[1]' stuck at 1
   top survivor 2 (all): rtl/rdo_quant_decide.sv:180: level_read_s12[0] inverted
   top survivor 19 (all): rtl/rdo_event_count.sv:28: count[3] inverted in 'count[15:0] == 16'hFFFE'
   top survivor 21 (all): rtl/rdo_dispatch.sv:331: lane_at[1] stuck at 0 in 'lane_at[k] + 2'd1'
   top survivor 22 (all): rtl/rdo_winner_buf.sv:145: rst_n stuck at 1 in the skid buffer

The neighbours case caught the lane mutant that forces the lower neighbour's
coded flag (``BENCH FAIL at clk cycle 5441: TU 0 lvl_cost is 0x8ca, expected
0x926``). Of the lane survivors, 9 and 28 were traced in a debug build and
cannot be reached through the top (9 only matters if the tables are written
during a block, which a refresh never does; 28 needs 15 candidates held in one
lane, and the top lets a lane hold about 10), and 94 and 106 change no output
(RDOQ's gaps carry position 0, and every block rewrites the prefetch entries
before reading them). Those are weaknesses of a top-level-only bench: a lane
bench that withholds decisions or writes the tables mid-block would reach
them. The four top survivors have no better test yet and were not traced: the TU
counter's low half at 65,534, a bit of dispatch's round-robin pointer, the
winner buffer's skid reset, and bit 0 (1/256 bit) of the significance rate
entry on RDOQ's ordinary path.

The same four lane mutants survive on commit 204daaa. Survivors 94 and 106
have since been proved to change no level or rate, and 9 and 28 stay out of
the top's reach (``mutants-2.rst``).
