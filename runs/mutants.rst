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

Survivors after the sum path change
-----------------------------------

The sum arbiter is gone with the beat-by-beat merge, and its round-robin
survivor with it. The question that it left open, whether every engine is
served in turn, is answered by the assertion in ``ste_sum_merge`` that no input
with a beat waiting is passed over more than three times. Mutants are drawn
without assertions, so the assertion still watches a mutated merge. The
specification (section Sum path) records that a merge serving input 0 first
trips it in the ``hold_results`` run. No mutation run has been made on the
merge yet, so whether the drawn mutants of its turn logic are caught is not
known.

The two reset-synchronizer survivors stay listed. Neither can be shown at a
port, for the following reasons.

``u_status_sync.u_core_active_sync.meta_q`` without its reset changes
``core_active`` only between the first and the second ``hclk`` edge after
``fabric_rst_n`` rises, where it shows the stage's value from before the reset
instead of 0. ``core_active`` is read only by ``status_q``, which loads at the
second edge only if ``capture`` is high or ``core_active`` is low. ``capture``
needs ``request_seen_q``, which leaves reset at 0 and takes ``request_seen`` at
the first edge, and ``request_seen`` is then still the reset value 0 of
``u_request_sync``. So ``capture`` is low at the second edge. With a stale 1
``status_q`` keeps its reset value 0, and with a stale 0 it loads 0, as in the
design. From the second edge on both hold the same state.

``u_engine0`` reset synchronizer with its ``test_mode`` select changed lets
engine 0 leave reset two ``clk`` edges before or after the top's core logic,
which ``u_core_reset_sync`` releases in the same two stages. Assertion stays
asynchronous. Over those two edges every valid and clear input of engine 0
comes from a top flip-flop held in reset, and the engine has nothing to send,
so it only raises ``in_ready``, which reaches its idle value one edge after
release. The top drives no beat, center reply or clear to an engine before its
ingress holds a control set, and that set passes ``u_control_sync``'s request
synchronizer and capture after the top's own release, at least four edges in
functional and in test mode. By then engine 0 is idle in the same state in
both designs. A run with ``test_mode`` high would not show the mutant either,
since the top's synchronizer is bypassed there too and the same four edges
remain.

The bench gained the ``sum_path`` run since run 3 (twelve runs). It has not
been part of a mutation run yet.
