Bench runs with the RTL's assertions on
=======================================

The sign-off command builds the top-level bench without Verilator's ``--assert``, so
the assertions in the units' CHECKS sections are not evaluated in its bench, mutant or
coverage runs. ``make bench-assert`` (``scripts/bench_assert.py``) builds the same
bench and RTL with ``--assert`` (the clock gate and macros take the models of the
pixel-path bench), runs the twelve plusargs entries of the design description with
the sign-off clock period (``+period_ns=0.943``), and fails a run that does not end
with ``BENCH PASS``, prints ``BENCH FAIL``, an assertion failure or a Verilator error,
exits non-zero, crashes or times out. ``make ci`` runs it after the model self tests.

On main (RTL of the freeze, bench of 7151f4d), one core::

   verilator build with --assert: 164 s
   test=workload: pass in 1 s
   ...
   test=fullwidth: pass in 6 s
   test=axierr: pass in 1 s
   bench with assertions: 192 s
   BENCH ASSERT PASS

Seen to fail on a bad input: the fill buffer's ``overrun`` assertion was changed to
``!beat_valid`` in a copy given with ``--rtl`` (an assertion that fires on the first
beat). Eleven runs failed and the idle run, which moves no beat, passed::

   test=workload: fail in 0 s
   test=idle: pass in 1 s
   BENCH ASSERT FAIL test=workload: bench exited with 1 (log .../test=workload.log): ...
   BENCH ASSERT FAIL test=workload: [4646000] %Error: atw_fill_buffer.sv:180: Assertion
   failed in bulbul_atw_tb.dut.g_lane[0].u_fill_buffer.overrun: 'assert' failed. (and 1 more)
   BENCH ASSERT FAIL test=workload: last line is not BENCH PASS

Not done: the sign-off command's own bench, mutant and coverage runs still build
without ``--assert``; this check stands beside them and does not change what they
count.
