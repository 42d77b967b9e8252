Mutation runs at the top
========================

``signoff run signoff/lombok_ste.toml --only mutants,coverage -j 6``, default
draw, on the RTL at 3 lanes.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - all (30)
     - control (20)
   * - 1 (commit 0d71724)
     - cases at full amplitude
     - 25, fail
     - 19
   * - 2 (commit 0f7fdce)
     - short and tags step through eight amplitudes, slow sine lines, reset
       release check
     - 28
     - 19

Diagnosis of run 1: the normalization shift ``(C << (st + sr)) >> 20`` drops
the low bits of the lag sums when the samples are near full scale, so stuck
bits there (survivors 4 and 10, in a lane's compressor and in the sum output)
never reached a result. Survivor 8 delayed the core's first acknowledge by two
edges, which no run timed. The fix was stimulus only: quiet and loud steps in
the short and tags cases and a check that ``bf_ready`` and ``res_valid`` stay low
for four edges after ``rst_n`` rises.

Survivors of run 2, each argued from the RTL, with no test that could show it
at a port in functional mode:

- ``u_status_sync.u_core_active_sync.meta_q`` not reset: after a fabric reset
  the status copy loads 0 in either design on the first edge, and the capture
  cannot happen before the request synchronizer, which is reset, has seen a
  request.
- ``u_engine0`` reset synchronizer bypassed: the engine leaves reset two edges
  early, while every input it sees comes from a top flip-flop still in reset.
- ``!clear`` dropped from the center server's write push: the write queue's
  pointers are cleared anyway, and a row written during the clear is
  rewritten before it is read.

A second draw (``--seed 2``) was run as a review only and caught 27 of 30 after
the same changes. Its survivors are a bank written at beat 0 that beat 2
overwrites, the choice between two valid status snapshots around a core reset,
and a product bit of the reciprocal square root that reaches ``y`` only through
a rare carry. No test was written for the last one.

Run 3 (commit 7410def, after the top's timing rounds) passed the bar with
three survivors: the two reset-synchronizer survivors above and a new one in
the sum arbiter, ``bit 0 of 'next_engine_q + 2'(k)' inverted`` in the
round-robin search (``rtl/ste_sum_arbiter.sv``). That mutant changes the order
in which the engines' kernels are granted. The bench compares words per line
and the order between lines is free, so no run can see it; a test of the
round-robin order itself (every engine granted within four kernels while all
are ready) has not been written and stays open.
