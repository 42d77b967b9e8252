Engine routes 1 and 2: first full runs of the partition
========================================================

Engine route 1 took ``ste_engine`` from synthesis through scan, the clock
tree, global and detailed routing, fill and GDS at commit 3c20dca (RTL as at
commit 7410def), and ``signoff run signoff/ste_engine.toml`` ran on it in full
(folder ``build/signoff/ste_engine.full1``). Engine route 2 is the same flow
at commit 053bd8c with the fixes below, signed off the same way
(``build/signoff/ste_engine.full3``). Both ran at 8 threads.

Engine route 1
--------------

The flow met timing by its own reading: setup -0.059 ns after the repair at
global route, hold repaired at slow with 0.05 ns of margin, no global-route
overflow (Metal2 at 57.6%, Metal3 at 53.1%), and a clean detailed route.
Sign-off read otherwise::

    FAIL  slack  setup/func/slow_1p08V_125C: -0.4254 ns, u_ingress/read_pointer[2]$_DFF_PN0_/Q to
          u_store/u_bank3/u_address_gate/u_cell/GATE; 14 of 9420 endpoints miss
    FAIL  slack  hold/func/fast_1p32V_m40C: -0.016276 ns, u_store/u_bank3/address_q[8]$_DFF_P_/Q to
          u_store/u_bank3/u_macro/A_ADDR[8]
    FAIL  goals  die_area_um2: 1.7177e+06 (at most 1.7e+06)
    FAIL  rtl    registers: 2 of 4624 registers' next states differ from the RTL:
          u_sequencer.g_reader[0].left_q[2], u_sequencer.g_reader[1].left_q[2]
          note: 1 registers of the RTL have no partner: u_sequencer.prepared_words[2]
    PASS  lvs, drc (1807 s), routing, antenna, grid, electrical, equiv, crossings

Diagnosis:

- Sign-off times slow with max RC (nominal capacitance times 1.12) and fast
  with min RC (times 0.88), while the flow repairs against the nominal
  extraction. The setup miss is a clock-gate enable of a store bank, whose
  gate takes its clock about 0.7 ns before the flip-flops; its path ran
  through a ``sg13g2_nand2_1`` driving 155 fF at 1.45 ns of slew that the flow
  saw as meeting timing. The hold miss is a macro address input at the fast
  corner, 16 ps short.
- The die included a ring of 10.08 by 11.34 um around a core sized at 52%,
  which put it 1% over the goal of 1.7 mm2.
- Bit 2 of the prepared word count is a constant 1 at 3 lanes (a kernel's
  window spans five or six words), so synthesis removes that register and the
  RTL comparison finds no partner for it.
- The bench and everything built on it (gatesim, power, IR drop, coverage,
  mutants) could not run: the engine's design file still named the sum
  arbiter, which the top had just dropped.

Fixes (commit 053bd8c): both levels repair with 0.35 ns of setup and 0.1 ns of
hold margin; the engine's core keeps only a ring of 4.80 by 3.78 um, which
gives a die of 1,535.04 by 1,096.20 um at the same 52% starting utilization;
the removed register is listed under ``[[retimed]]`` in
``signoff/ste_engine.toml`` with its reason; the design file names the new
merge files.

Engine route 2
--------------

An interrupted run with only the margins (stopped in detailed routing when the
die area was found over the goal) is not recorded. Engine route 2 met every
timing, layout and deck check::

    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed, 1839 s
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  gatesim      0 of 22 items passed
          %Error: ste_sum_merge.sv:100: Assertion failed in
          lombok_ste_tb.dut.u_column_merge0.u_merge.g_fairness[0]
    ERROR record       runs/signoff.csv has no row for ste_engine

The gate-level runs start from random flip-flops, and the top's fairness
assertion, which the engine's bench carries, fired before reset had acted. The
assertion is now judged only out of reset (commit 053bd8c); the gate-level
runs of the engine have not been repeated since. The record check needs a
run with ``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - engine route 1 (3c20dca)
     - engine route 2 (053bd8c)
   * - setup slack, func, slow (ns)
     - -0.425
     - +0.239
   * - hold slack, fast (ns)
     - -0.016
     - +0.042
   * - hold slack, slow (ns)
     - not read
     - +0.201
   * - die (um)
     - 1,550.88 by 1,107.54
     - 1,535.04 by 1,096.20 (1.683 mm2, aspect 1.400)
   * - placed cells, utilization
     - not read
     - 52,689, 65.1% of the core
   * - clock latency, skew (ns)
     - not read
     - 1.640, 0.311
   * - port skew (ns)
     - not read
     - 0.117
   * - power, workload (mW)
     - not run
     - 39.1 (clock 13.4, macros 1.1)
   * - static IR drop
     - not run
     - 0.23% (2.76 mV)
   * - router and DRC violations
     - 0, 0
     - 0, 0

Power by unit (``scripts/power_by_unit.py`` on sign-off's
``power/instances.tsv`` of engine route 2, typical corner, workload run of
the bench on the final netlist, every pin annotated): lanes 17.1 mW (43.8%),
clock tree 13.1 mW (33.6%), reference window 3.1 mW, store 2.0 mW, sequencer
1.4 mW, kernel buffer 0.9 mW, sum output 0.6 mW, repair buffers 0.5 mW,
ingress 0.4 mW. The SRAM figures rest on the kit's Liberty views of the
macros and are estimates.

Not run on either route: the project's own scan shift simulation (run later
on the netlist of route 2, see ``runs/runs.rst``), flat timing with the top,
and the engine's views through the top's sign-off.
