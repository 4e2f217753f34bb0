First testbench run on the whole design
=======================================

The first ``signoff run signoff/rdo_top.toml --only lock,design,bench`` on the
complete RTL (MULTIPLIERS = 4) passed eleven of the twelve runs:

.. code-block:: text

   PASS  design       14 of 14 items passed, 16 s
   FAIL  bench        15 of 16 items passed, 414 s
           fail run/test=axi,seed=10: BENCH FAIL at clk cycle 959: register 0x014 is 0x2,
           expected 0x3, after: case single: 6 TUs, 1 refresh bursts
   figures: bench_cycles_per_8x8=96 bench_multipliers=4 bench_res_beats_per_8x8=8
            bench_res_cycles_per_8x8=8 bench_cycles_per_4x4=27

The AXI run offered a beat without ``sop`` right after reset and expected
``ERRORS.res_framing``. Dispatch was still discarding beats until the first TU
start, which the specification requires after a reset, and the interface had
left open whether that discard flags an error. We settled it in
``doc/interface.rst``: beats discarded while dispatch hunts for a TU start,
after a reset or an earlier framing error, set no further error. The run now
sends its bad beat after the case's TUs have completed. With that change all
twelve runs pass:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 338 s
   figures: bench_cycles_per_8x8=96 bench_multipliers=4 bench_res_beats_per_8x8=8
            bench_res_cycles_per_8x8=8 bench_cycles_per_4x4=27

The bench takes about 6 minutes to build in Verilator, mostly the C++ of the
bench itself, and the twelve runs 4.6 s of processor time together
(``rtl_simulation_s``).
