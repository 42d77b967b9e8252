Mutation runs at the top
========================

``signoff run signoff/lombok_ste.toml --only mutants,coverage -j 6``, default
draw, on the RTL at 3 lanes. Runs 4 and 5 ran with
``--only lock,design,bench,coverage,mutants`` on the same draw. Run 3 is
described below the table.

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
   * - 4 (commit 25f6df2)
     - merged sum path, twelve runs with ``sum_path``
     - 25, fail
     - 19
   * - 5 (commit 7097f5f, with uncommitted bench changes)
     - exact seed case in ``stalls`` behind a slow result stream
     - 27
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
trips it in the ``hold_results`` run.

Run 4 (commit 25f6df2) was the first on the merged sum path and with the
``sum_path`` run. It caught 25 of 30 in the whole draw, one short of the bar,
and 19 of 20 in control logic. The engine's own run on the same RTL
(``signoff/ste_engine.toml``, whose bench has the eleven other runs) passed
with 29 of 30 and 17 of 20. The survivors of both, as the tool gives them:

.. code-block:: text

   top 18 (all): rtl/ste_sync.sv:13: u_status_sync.u_core_active_sync.meta_q is never reset
   top 20 (all): rtl/ste_rsqrt.sv:270: u_normalizer.u_track_rsqrt.second_sum_q[3] stuck at 1
   top 21 (all): rtl/ste_column_merge.sv:63: u_engine3.u_sum_output.sum_valid inverted in
                 'sum_valid[r] && sum_pair[r] == 3'd0', in the logic of u_column_merge1.g_engine[1].u_header_gate.enable
   top 23 (all): rtl/ste_sum_merge.sv:43: the value after 'end else if (clear) begin' stuck at 0,
                 in the logic of u_center_merge.last_q
   top 24 (all): rtl/ste_reset_sync.sv:22: u_engine0.u_reset_sync.test_mode inverted as the condition of
                 'test_mode ? rst_n : release_q', in the logic of u_engine3.u_store.u_bank0.rst_n
   top 104 (control): rtl/ste_center_server.sv:110: '!clear' stuck at 1, in the logic of u_center_server.write_push
   engine 21 (all): rtl/ste_sequencer.sv:356: u_sequencer.g_reader[1].left_q[2] stuck at 1 in 'left_q != 3'd1'
   engine 102 (control): rtl/ste_sum_output.sv:59: '~clear' stuck at 1, in the logic of u_sum_output.send
   engine 103 (control): rtl/ste_sequencer.sv:353: u_sequencer.prepared_wait[1] stuck at 0 in
                 'prepare ? first_wait : prepared_wait', in the logic of u_sequencer.g_reader[0].wait_q
   engine 110 (control): rtl/ste_sequencer.sv:171: u_sequencer.ctr_req_valid is never reset

Causes
~~~~~~

Top survivor 20 is a datapath bit that reaches a result through one carry. The
tracking energy's root forms ``y = T + (-(S + C))[29:17]``, where ``S + C`` is
the carry-save product ``T * e`` and ``e = p - 2^16``. Bit 3 of ``S`` can change
``y`` only where the low 17 bits of ``T * u`` lie within 8 of a carry into
bit 17. The model gives exactly 31 such mantissas out of 49,152, all with
``p = 2^16``. There ``e`` is 0, every Booth row of the second multiplier is 0
below bit 18, so bit 3 of ``S`` is 0 and the mutant lowers ``yt`` by one. No
kernel of the earlier cases had one of these mantissas.

Top survivor 21 loads the header register of engine 3 in every cycle in which
the engine's ``sum_valid`` is low and its last pair was 0. That gives the same
header unless pair 1 follows pair 0 directly. At 3 lanes pair 0 leaves alone
after pass 0, and pair 1 follows only after pass 1, 16 cycles later, unless
the top holds the engine's ready low in between. Before, only ``hold_results``
backed the sum path up into the engines, and there engine 3 halted after
pair 2 and resumed with pair 3.

Engine survivors 21 and 103 need the same back-pressure. Survivor 21 keeps
reader 1 of the sequencer firing every 4 cycles after its last word. A pass on
window row 0 that is prepared meanwhile keeps clear of those cycles, but a
pass that cannot start is re-armed every 11 cycles, which moves reader 0 by 3
cycles modulo 4. One restart in four then fires together with the stale reader,
the store reads the stale word and row 0 loses its own. Survivor 103 re-arms
reader 0 at a restart with bit 1 of its wait cleared, so the words of a pass
whose wait has that bit set land two cycles early. Row 0 carries passes 0 and
2, whose waits have bit 1 set when ``(c + 2) mod 8`` or ``c mod 8`` lies from 3
to 6. In a first tracking frame ``c`` is 0, which sets it only after an early
load, and the earlier runs restarted passes only during the one hold of
``hold_results``.

Fix
~~~

The fix is stimulus only. ``model/gen_cases.py`` writes the case
``exact_seed``, which has slow waves on every line. Each kernel's second hop is
fitted so that 992 of the 1,024 kernels of each of its two tracking frames have
one of the 31 mantissas. The model shows 185 and 202 words that change when ``yt`` is
one lower. The shifts leave centers of 3 (506 kernels) and 4 (353 kernels) in
the second tracking frame. The ``stalls`` run streams this case after its
short case, with the result stream taking one word every 17 to 24 cycles, a
cycle slower every 64 words, against one word every 16 cycles from the engines.
The sum path then backs up into the engines again and again, each time at
another point of a kernel. ``python3 model/gen_cases.py --unfitted`` shows the
case check rejecting the same frames without the fitted energies.

The ``stalls`` run grew from 32,472 to 89,776 cycles (0.8 to 1.9 s), and the
twelve runs take 9.2 s together. Each of the four mutants was first run alone,
with the testbench rebuilt on that run's mutated netlist in ``build/h6``, in
the ``stalls`` run with seeds 1 to 4. All four fail with every seed. The
first failing word with seed 1:

.. list-table::
   :header-rows: 1

   * - mutant
     - run 4
     - with the new ``stalls`` run
   * - top 20
     - survived
     - line 0 tracking frame 0 kernel 1: expected ``00e0fe00``, got ``00e1fe00``
   * - top 21
     - survived
     - line 19 tracking frame 0 kernel 24: expected ``0106ff98``, got ``01069598``
   * - engine 21
     - survived
     - line 1 tracking frame 1 kernel 0: expected ``00e9ff0c``, got ``0064f90c``
   * - engine 103
     - survived
     - line 1 tracking frame 1 kernel 0: expected ``00e9ff0c``, got ``0079f90c``

Survivors that no port shows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The following stay listed. Each was checked against the RTL of commit 7097f5f.

Top survivor 18. ``u_status_sync.u_core_active_sync.meta_q`` without its reset
changes ``core_active`` only between the first and the second ``hclk`` edge
after ``fabric_rst_n`` rises, where it shows the stage's value from before the
reset instead of 0. ``core_active`` is read only by ``status_q``, which loads at
the second edge only if ``capture`` is high or ``core_active`` is low.
``capture`` needs ``request_seen_q``, which leaves reset at 0 and takes
``request_seen`` at the first edge, and ``request_seen`` is then still the reset
value 0 of ``u_request_sync``. So ``capture`` is low at the second edge. With a
stale 1 ``status_q`` keeps its reset value 0, and with a stale 0 it loads 0, as
in the design. From the second edge on both hold the same state.

Top survivor 24. One engine's reset synchronizer with its ``test_mode`` select
inverted (engine 3's in this draw, whose ``test_mode`` net the tool names after
engine 0's port) lets that engine leave reset two ``clk`` edges before the
top's core logic, which ``u_core_reset_sync`` releases in the same two stages.
Assertion stays asynchronous. Over those two edges every valid and clear input
of the engine comes from a top flip-flop held in reset, and the engine has
nothing to send, so it only raises ``in_ready``, which reaches its idle value
one edge after release. The top drives no beat, center reply or clear to an
engine before its ingress holds a control set, and that set passes
``u_control_sync``'s request synchronizer and capture after the top's own
release, at least four edges in functional and in test mode. By then the
engine is idle in the same state in both designs. A run with ``test_mode`` high
would not show the mutant either, since the top's synchronizer is bypassed
there too and the same four edges remain.

Top survivor 23. A clear leaves the center merge's turn register at 0 instead
of its last value, so the first time after a clear that both column merges
offer a beat, input 1 goes first where the design may take input 0. This
changes only the order in which beats of different engines enter the
normalizer. Each engine's beats keep their order, the normalizer and the peak
unit keep per-engine state, and the turn alternates from there, so no input is
passed over more than once. Results of different lines may leave in any order
(interface chapter), so the bench compares words per line. A center is read
256 kernels after it is written, far beyond a shift of a few cycles.

Top survivor 104. Without its ``!clear`` term a table write offered during a
clear loads the write queue's row at the write pointer. The clear resets the
queue's pointers and count on the same edge, so the entry is not counted, and
after a clear rows are read in order from row 0, each only after a later push
has written it. The loaded row is therefore written again before it can be
read. ``write_ready`` does not depend on the clear, so the fit sees the same
handshake.

Engine survivor 102. The engine may send one beat in the first cycle of its
own clear, while its counters are being cleared, so its ``sum_valid`` is high
in the next cycle. The top's clear rises two cycles before the engine's clear
flop and falls three cycles after it (``ste_core_control``), so the column
merge, which captures ``sum_valid && !clear``, drops the beat and its ready
logic never counts it. The header register may load from the beat, but the
first beat of the engine's next kernel loads it again before any beat reads
it.

Engine survivor 110. Without its reset, ``ctr_req_valid`` keeps through a core
reset the value it had, so a request in flight when ``rst_n`` falls, or a
random one at power-up, is captured by the center server at the first edge
after the top leaves reset. The engine and the top release ``rst_n`` through
two-stage synchronizers on the same edge. The server reads the table and
replies to that engine five cycles after the release. The engine drops the
reply, because it has no request outstanding. It asks for a center only for a
tracking hop in its kernel buffer, and after a core reset no beat reaches it
before a control set has arrived and a new reference frame has passed. What
remains is the server's round-robin pointer, which can change the order of
later table reads between engines by a turn, and with it only the order of
results between lines.

Run 5
~~~~~

Run 5 (commit 7097f5f, with the uncommitted bench, case and generator changes
above) drew the same 50 mutants as run 4 and caught 27 of 30 (90%, at least
85) and 19 of 20 in control logic (95%, at least 70). Top survivors 20 and 21
are now caught in ``test=stalls,seed=1``. The survivors are 18, 23, 24 and 104,
each argued above:

.. code-block:: text

   survivor 18 (all): rtl/ste_sync.sv:13: u_status_sync.u_core_active_sync.meta_q is never reset
   survivor 23 (all): rtl/ste_sum_merge.sv:43: the value after 'end else if (clear) begin' stuck at 0, in the logic of u_center_merge.last_q
   survivor 24 (all): rtl/ste_reset_sync.sv:22: u_engine0.u_reset_sync.test_mode inverted as the condition of 'test_mode ? rst_n : release_q', in the logic of u_engine3.u_store.u_bank0.rst_n
   survivor 104 (control): rtl/ste_center_server.sv:110: '!clear' stuck at 1, in the logic of u_center_server.write_push

The engine's own run on the same tree
(``signoff run signoff/ste_engine.toml --only design,bench,coverage,mutants``)
drew the same mutants as its run on commit 25f6df2 and caught 30 of 30 and 18
of 20. Engine survivors 21 and 103 are caught in ``test=stalls,seed=1``, and
102 and 110 remain, each argued above.

The lock check of the top's run failed on ``timing.port.against`` in
``signoff/lombok_ste.toml``, a setting of the link budget that is not part of
this record. Coverage stayed at 100% of lines and 550 of 551 branches.

Release 1.2
-----------

The reference-energy unit and the new lanes change the RTL that the draw
comes from, so the mutants' numbers differ from the runs above. The engine's
sign-off of engine route r12h (commit 5dbbf7b, ``signoff run
signoff/ste_engine.toml``, folder ``build/signoff/ste_engine``) passed the
mutant bars with these survivors:

.. code-block:: text

   survivor 17 (all): rtl/ste_ref_energy.sv:64: u_energy.stream_high stuck at 1
   survivor 19 (all): rtl/ste_ref_energy.sv:64: u_energy.stream_add is never reset
   survivor 22 (all): rtl/ste_ref_energy.sv:76: 'stream_add & ~stream_load' stuck at 1 in
                      'end else if (clear) begin', in the logic of u_energy.stream_end
   survivor 104 (control): rtl/ste_sum_output.sv:62: '~clear' stuck at 1, in the logic of u_sum_output.send

Survivor 104 is survivor 102 of the runs above, argued there. The other three
change only when the unit's tracking-energy registers load, and each was
checked against the RTL of commit 5dbbf7b:

- Survivor 17 loads the high half of ``Et`` in every cycle instead of pass
  cycle 18 only. Its inputs, the carry-save ``Et`` and the low half's carry,
  change only in pass 0's cycles 1 to 17, and the load in cycle 18 follows the
  last of those changes. The sum output reads ``Et`` only in cycle
  ``T + 3 + N`` of a pass 0, so it reads the value that the design has there.
- Survivor 19 lets ``stream_add`` start at 1 for the first cycle after reset,
  which adds two squares of the stream registers' power-up contents to the
  carry-save sums. Pass 0 of every kernel restarts both sums with
  ``stream_first`` in its cycle 1, and no sum is read before a pass 0 has
  ended.
- Survivor 22 loads the low half of ``Et`` during a clear. A clear drops every
  kernel in the engine and at the top, and the next kernel's pass 0 loads both
  halves again before its header is written.

No input sequence can show any of the three at a port, because each changes
the registers only at times when no reader takes them. They stay listed.

At the top, ``signoff run signoff/lombok_ste.toml --only
lock,design,bench,coverage,mutants`` (CI's run on a clean clone of commit
9c99474, with the extremes bench as the top's extra bench) passed the bars
with these survivors:

.. code-block:: text

   survivor 3 (all): rtl/ste_ref_energy.sv:395: u_engine0.u_energy.walk_active stuck at 1 in 'prep_active | walk_active',
                     in the logic of u_engine0.u_energy.u_delta_gate.enable
   survivor 18 (all): rtl/ste_sync.sv:13: u_status_sync.u_core_active_sync.meta_q is never reset
   survivor 24 (all): rtl/ste_sum_merge.sv:43: the value after 'end else if (clear) begin' stuck at 0, in the logic of u_center_merge.last_q
   survivor 25 (all): rtl/ste_reset_sync.sv:22: u_engine0.u_reset_sync.test_mode inverted as the condition of
                      'test_mode ? rst_n : release_q', in the logic of u_engine3.u_store.u_bank0.rst_n
   survivor 105 (control): rtl/ste_center_server.sv:110: '!clear' stuck at 1, in the logic of u_center_server.write_push

Survivors 18, 24, 25 and 105 are survivors 18, 23, 24 and 104 of run 5, argued
above. Survivor 3 loads the walk's delta register in every cycle. The second
stage reads the register only in the cycle after a first-stage cycle of a
preparation or a walk step, where both designs load it with the same value,
so no port can show it, and it stays listed.

Release 1.3
-----------

At 4 lanes the top's ``signoff run signoff/lombok_ste.toml --only
lock,design,bench,coverage,mutants -j 4`` (working build of commit 3bd0a5f,
with the extremes bench's four runs) passed the bars with 26 of 30 and 19 of
20 caught:

.. code-block:: text

   survivor 3 (all): rtl/ste_ref_energy.sv:395: u_engine0.u_energy.walk_active stuck at 1 in 'prep_active | walk_active',
                     in the logic of u_engine0.u_energy.u_delta_gate.enable
   survivor 19 (all): rtl/ste_sync.sv:13: u_status_sync.u_core_active_sync.meta_q is never reset
   survivor 24 (all): rtl/ste_sum_merge.sv:43: the value after 'end else if (clear) begin' stuck at 0, in the logic of u_center_merge.last_q
   survivor 25 (all): rtl/ste_reset_sync.sv:22: u_engine0.u_reset_sync.test_mode inverted as the condition of
                      'test_mode ? rst_n : release_q', in the logic of u_engine3.u_store.u_bank0.rst_n
   survivor 105 (control): rtl/ste_center_server.sv:110: '!clear' stuck at 1, in the logic of u_center_server.write_push

These are the five survivors of release 1.2, with the synchronizer's
``meta_q`` drawn as number 19 instead of 18. Each argument above holds at 4
lanes: survivor 3 concerns only when the delta register loads, which the
walk's second stage reads in the same cycles at every lane count, and the
other four lie outside the engines' lanes. Coverage was 100% of lines and
branches.

The engine's full sign-off of the working build (``signoff run
signoff/ste_engine.toml``, folder ``build/signoff/ste_engine.s13c``, before
the engine's routed repair, which leaves the RTL unchanged) caught 27 of 30
and 19 of 20:

.. code-block:: text

   survivor 17 (all): rtl/ste_ref_energy.sv:64: u_energy.stream_high stuck at 1
   survivor 19 (all): rtl/ste_ref_energy.sv:64: u_energy.stream_add is never reset
   survivor 22 (all): rtl/ste_ref_energy.sv:76: 'stream_add & ~stream_load' stuck at 1 in
                      'end else if (clear) begin', in the logic of u_energy.stream_end
   survivor 105 (control): rtl/ste_sum_output.sv:62: '~clear' stuck at 1, in the logic of u_sum_output.send

They are release 1.2's survivors 17, 19, 22 and 104. The arguments for 17,
19 and 22 name pass cycles 1 to 18 of pass 0 and the read of ``Et`` in cycle
``T + 3 + N``, which hold at ``N`` = 4 as at 3, and survivor 105 is the
sum output's send during a clear, argued above as survivor 102.

Release 1.4
-----------

With the counters' change in ``ste_core_control`` and the bench runs of
release 1.4 (``status_coherent`` among the twelve of ``design.json``,
``sum_path`` as an extra bench), the top's ``signoff run
signoff/lombok_ste.toml --only lock,design,bench,coverage,mutants -j 6``
(working build of commit cdce219 with the bench change, folder
``build/signoff/lombok_ste.test2``) passed the bars with 26 of 30 and 19 of
20 caught by the design's own bench alone. The five survivors are release
1.3's, with the same numbers, places and changes, and the arguments above
hold for them: none lies in ``ste_core_control``. Coverage was 100% of lines
and branches by the design's own bench alone. The engine's RTL did not
change, and its full sign-off of engine route r14a caught 27 of 30 and 19 of
20.
