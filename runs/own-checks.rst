Project checks: scan shift, four-state reset and cost path
===========================================================

Three targets of the specification are not measured by ``signoff``: every
scan chain must shift, no control output of ``rdo_top`` may be unknown after
reset, and a lane's cost must reach the decision register within five cycles.
Each has a script of its own, and each was run on the newest database or
netlist there was and on one or more broken copies, to see it fail.

==================  ============================  ======================================
check               script                        input
==================  ============================  ======================================
scan shift          ``scripts/scan_shift.py``     placed or final database of a level
four-state reset    ``scripts/xcheck.py``         RTL of ``rdo_top`` with the SRAM models
cost path           ``scripts/cost_path.py``      synthesized top and lane netlists
==================  ============================  ======================================

Scan shift
----------

The script writes the netlist of the database with OpenROAD and follows each
chain from ``scan_in[k]`` through buffers and inverters, flop by flop, to its
scan output. The stitcher connects every SI to the QN of the flop before it,
and the SDFH cells have QN only, so a chain inverts once per flop (and once
more per inverter on a link). The trace fails when a chain breaks, forks,
ends on another chain's output, or leaves a scan flop out. The chain's length
and parity come from this trace, never from the simulation.

The simulation (Verilator, or Icarus with ``--simulator icarus``) takes cell
models from the SS Liberty files through ``read_liberty``, a model of the
ICG cells written in the script (``read_liberty`` leaves their latch out), and
the SRAM models in ``models/``. Inputs set by ``set_case_analysis`` in the
level's shift constraints are held (``scan_en`` at 1), both clocks run in
phase at 10 ns, the resets are held inactive and every other input is 0. The
testbench ``tb/checks/scan_shift_tb.sv`` shifts a pseudo-random pattern 64
bits longer than the longest chain into every chain at once, and each
``scan_out[k]`` must give back the whole pattern exactly the chain's length
later, inverted when the parity is 1. In the top each lane is replaced by a
model of its four chains, with lengths and parity traced from the lane's own
netlist. Verilator was still building the top with the four lane netlists
after 44 minutes and was stopped (``FAIL: verilator build exited with
143``), so the lanes' chains are checked in the lane's own run.

.. code-block:: text

   scripts/scan_shift.py --level lane --work $WORK \
     build/flow-lane/r3/results/3_place.odb

   rdo_lane: 4 chains
   chain  length  parity  checked  mismatches  result
       0    3874       0     3939           0  PASS
       1    3874       0     3939           0  PASS
       2    3874       0     3939           0  PASS
       3    3875       1     3939           0  PASS
   scan_shift: PASS

The Verilator build takes about 6.5 of the 7 minutes at two threads, for
123,479 cells and 3,476 taps. The top of run 2 passes all 18 chains in 40
seconds (``--level top --lane-netlist build/flow-lane/r3/results/3_place.odb``
on ``build/flow-top/r2/results/3_place.odb``). Chain 0 on ``clk`` has 2,296
flops and chain 1 on ``aclk`` 143, and chains 2 to 17 are the lanes' 3,874,
3,874, 3,874 and 3,875 in order, the last of each lane with parity 1.

Three broken copies of the lane's netlist were checked: the SI pins of the
100th flops of chains 0 and 1 swapped, the SI of the 100th flop of chain 0
left open, and the SE of the clock gate with the most loads
(``u_inv/u_core/_52385_``) tied to 0.

=============  ====================================================================
copy           result
=============  ====================================================================
SI swapped     ``FAIL: chain 0 starts at scan_in[0] and ends at scan_out[1]``
SI open        ``FAIL: chain 0 ends after 99 flops``
ICG SE at 0    chains 0 and 1 FAIL with 1,997 and 1,956 of 3,939 bits wrong from
               cycle 3,874, chains 2 and 3 PASS, ``FAIL: 2 of 4 chains``
=============  ====================================================================

In a copy of the top's netlist with lane 0's ``scan_in[1]`` and
``scan_in[2]`` swapped, the trace stops with ``FAIL: chain 3 starts at
scan_in[3] and ends at scan_out[4]``.

Four-state reset
----------------

``tb/checks/xcheck_tb.sv`` runs ``rdo_top`` in Icarus from the RTL, with every
register at X, as Icarus starts it. Every input is at a known value. Both
resets are held for 16 clk cycles and released together. From then on the
outputs below are sampled at every falling clk edge for 1,484 cycles, while a
complete refresh burst of 129 words, one 4x4 candidate (two beats, alone in
its TU) and one AXI read of ID are sent. The run fails if a sample is X or Z,
or if the candidate's four level words with ``lvl_last`` or the read do not
come back.

========================  ==================================================
checked                   outputs
========================  ==================================================
every cycle               ``res_ready``, ``rt_ready``, ``lvl_valid``,
                          ``lvl_last``, ``s_axi_awready``, ``s_axi_wready``,
                          ``s_axi_bvalid``, ``s_axi_arready``,
                          ``s_axi_rvalid``, ``scan_out``
with ``s_axi_bvalid``     ``s_axi_bresp``
with ``s_axi_rvalid``     ``s_axi_rresp``, ``s_axi_rdata``
with ``lvl_valid``        ``lvl_data``, ``lvl_candidate``, ``lvl_cost``,
                          ``lvl_tag``
========================  ==================================================

The block has no interrupt output.

.. code-block:: text

   scripts/xcheck.py --work $WORK

   sampled 1484 cycles after reset, 0 unknown samples
   s_axi_bresp unknown while s_axi_bvalid low in 1483 cycles
   level words 4, last 1
   AXI read of ID: done 1, data 4a520001, response 00
   xcheck: PASS

The write response register has no reset, so ``s_axi_bresp`` is X until the
first write response. AXI4-Lite reads it only with ``s_axi_bvalid``, so the
script counts these cycles and does not fail on them.

Icarus 13 (``iverilog -g2012``) compiles the RTL without a change. It prints
641 lines of ``sorry: constant selects in always_* processes are not fully
supported``, mostly for ``rdo_xform_butterfly.sv`` and ``rdo_xform_core.sv``.
They only make a process sensitive to the whole vector.

A copy of ``rdo_winner_buf.sv`` without the reset of ``skid_count`` fails at
once:

.. code-block:: text

   scripts/xcheck.py --work $WORK --replace $COPY/rdo_winner_buf.sv

   FAIL lvl_last unknown at cycle 17: X
   ...
   FAIL lvl_valid unknown at cycle 21: X
   ...
   sampled 1485 cycles after reset, 4305 unknown samples
   s_axi_bresp unknown while s_axi_bvalid low in 1484 cycles
   level words 0, last 0
   AXI read of ID: done 1, data 4a520001, response 00
   xcheck: FAIL
   xcheck: FAIL: see the lines above

``lvl_last`` is unknown from the first sample, and ``lvl_valid`` from cycle
21, when the units leave reset four cycles after the pins.

Cost path
---------

The script reads both netlists into Yosys with the library cells and macros
as black boxes. In the lane it checks that every ``cost_`` port is driven
through logic alone by registers named ``cost_``, so the lane adds no stage
after its cost register. In the flattened top it searches from each lane
instance's ``cost_valid``, ``cost_value``, ``cost_candidate`` and
``cost_slot`` pins for the fewest registers on the way to a register matching
``u_decide.slot_best[``, the best key of each slot. A register counts one
stage, logic and clock gates none. The grant wait of up to two cycles from
the specification is added as given (``--grant-wait 2``), because it is a
handshake wait and not a register stage.

.. code-block:: text

   scripts/cost_path.py --grant-wait 2 --work $WORK \
     --lane-netlist build/flow-lane/r3/results/1_2_yosys.v \
     build/flow-top/toptime/results/1_2_yosys.v

   lane cost_value: driven by 32 registers through logic alone, 0 stages
   decision registers: 288 (u_decide.slot_best)
   u_lane2 cost_valid: 3 stages (1 bits)
   u_lane2 cost_value: 3 stages (32 bits)
   u_lane2 cost_candidate: 3 stages (4 bits)
   u_lane2 cost_slot: not connected in the top
   cost path: lane 0 + top 3 + grant wait 2 = 5 cycles, limit 5
   cost_path: PASS

The three stages are ``key_q``, ``cmp_key`` and ``slot_best``, the same in the
top of run 2 and in the newer netlist with the pipelined compare (``win`` and
``head_best`` registered). ``cost_slot`` is left open in the top, since the
decision's slot queues match costs to TUs.

=====================================  ==================================================
top of run 2                           result
=====================================  ==================================================
``--limit 1``                          ``FAIL: 5 cycles is above the limit of 1``
a register added before                lane 2 ``cost_value`` 4 stages,
``key_q[2][20]``                       ``FAIL: 6 cycles is above the limit of 5``
=====================================  ==================================================

SLVT gate and constraint check
------------------------------

Both run inside the flow. ``scripts/vt_share.py --max-slvt 35`` is the only
gate of the SLVT share (``signoff`` does not measure it), and its Makefile
recipes pipe it into ``tee``. The Makefile sets ``SHELL := /bin/bash`` and
``.SHELLFLAGS := -o pipefail -c`` (commit 214890d), so the recipe's status is
the script's. Bad input ``tests/cases/vt/all_slvt.v``, two SLVT inverters,
through the recipe's own line:

.. code-block:: text

   make --eval='vt-probe: ; $(PYTHON) scripts/vt_share.py --name all_slvt \
     --max-slvt 35 tests/cases/vt/all_slvt.v | tee /tmp/vt_probe.txt' vt-probe

   SLVT                                    2  100.0%
   FAIL: SLVT share 100.0% is over 35.0%
   make: *** [<builtin>: vt-probe] Error 1         (exit 2)

The same command with ``SHELL=/bin/sh .SHELLFLAGS=-c``, as the Makefile ran
before, printed the same FAIL and exited 0.

``scripts/check_constraints.tcl`` fails on any line that ``check_setup
-verbose -unconstrained_endpoints -no_clock -multiple_clock -loops`` prints,
as ``scripts/flat_timing.tcl`` does. Bad input
``tests/cases/constraints/unclocked.v`` with ``unclocked.sdc``: flop ``f2``
is clocked from an input that no clock names. Its database was written by
``tests/cases/constraints/make_odb.tcl``, and both runs went through the ORFS
``run`` target with ``DESIGN_CONFIG=flow/rdo_lane/config.mk``,
``SDC_FILE=tests/cases/constraints/unclocked.sdc`` and ``CHECK_ODB`` naming
it:

.. code-block:: text

   Warning: There is 1 unclocked register/latch pin.
     f2/CLK
   Warning: There is 1 unconstrained endpoint.
     f2/D

   FAIL check_setup reports: Warning: There is 1 unclocked register/latch pin.
   FAIL 6 supply pins without their supply net

The script of 6f6898e printed the same warnings and only the supply
failure: its pattern (``unconstrained endpoints|no clock|multiple
clocks|combinational loop``) matches neither the singular endpoint line nor
the unclocked-register line. The netlist has no supplies or rows, so the
supply check also fails and the grid check stops on DPL-0027 in both runs.

Not run
-------

No level has a routed or final database yet, so the scan check has run on
placed databases only. The top of run 2 was placed with the lane of run 2,
while its lane model took the chains of run 3. The four-state check covers
one start-up sequence and no reset in mid-traffic, which the top-level
testbench covers. The grant wait in the cost path is taken from the
specification and not measured.
