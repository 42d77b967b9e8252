Top placement 1: arbiter grant and tracking-energy path
=======================================================

Run: ``lombok_ste`` through global placement and resizing (ORFS 3_3 and 3_4)
from commit ea88bed, on the generated floorplan (die 3,161.76 by 2,831.22 um)
with the engine's early abstract from engine placement 2. Timing was read with
OpenSTA on ``3_4_place_resized.odb`` at slow_1p08V_125C, placement
parasitics, ideal clocks, 0.26 ns setup uncertainty and 5% derate, with the
engine's slow Liberty view (the reading that ``scripts/sta_stage.tcl`` makes; the figures here came from an earlier copy of it that was not committed).

Tool lines::

    worst slack max -5.06
    worst slack min -0.42
    tns max -443.70
    Startpoint: u_sum_arbiter/g_engine[2].u_beats/read_index[3]$_DFFE_PN0P_
    Endpoint: u_sum_arbiter/engine_q[1]$_DFFE_PN0P_
         5    0.18    1.83    1.93    9.04 ^ u_sum_arbiter/_0927_/Y (sg13g2_nor3_2)
                                     -5.06   slack (VIOLATED)
    u_normalizer/u_track_rsqrt/second_sum_q[23]$_DFF_P_/D   8.07   12.72   -4.65

Detailed placement then stopped with ``[ERROR DPL-0036] Detailed placement
failed`` on 71 instances, the repair buffers (``wire11077`` and others) and
register-file gates that resizing had put in the plain channel between
``u_engine0`` and ``u_engine1``, where a placement blockage keeps cells out.

Diagnosis:

- The sum arbiter decides its round-robin grant in one cycle from the read
  indexes and contents of four beat FIFOs, then steers the output register:
  13.1 ns of logic and buffering.
- The tracking-energy reciprocal square root shares one multiplier between two
  steps through a multiplexer in front of the Booth stage: 12.7 ns.
- The register port's wires cross about 1 mm of channel, and the repair that
  buffers them puts cells where the floorplan allows none.

Fix: pipelining the grant on registered per-engine kernel counts and splitting
the shared multiplier stage are the RTL changes under way. The channel needs
the register port's repair buffers kept at the spine or the north edge.
Neither was run to placement in this record, so the top's placed timing stays
open at -5.06 ns.

Top placement 2
---------------

Run: the same floorplan from commit d3a2e0a, with the arbiter's grant taken
one kernel ahead from registered kernel counts, the reciprocal square root's
operand select registered, and the detailed placer allowed to move the cells
taken out of the channels up to 1,000 um. Detailed placement completed, and
the channels between the engines hold no cells.

.. list-table::
   :header-rows: 1

   * - figure
     - top place 1 (resizing)
     - top place 2 (detailed placement)
   * - worst setup slack
     - -5.06 ns
     - -2.43 ns
   * - total negative slack
     - -443.70 ns
     - -92.41 ns
   * - worst hold slack
     - -0.42 ns
     - -0.08 ns

Tool lines::

    worst slack max -2.43
    tns max -92.41
    Startpoint: u_link_ingress/state[0]$_DFF_PN0_
    Endpoint: u_core_control/frames[12]$_DFFE_PN0P_
         2    0.19    0.58    0.60    8.37 ^ u_link_ingress/_419_/X (sg13g2_and2_2)
                                     -2.43   slack (VIOLATED)

The worst paths now run from the ingress state through the core control's
command decode, back into the ingress's send decision and on to the status
counters (-2.43 ns), then the arbiter's header FIFO read index (-1.91 ns),
its registered ``sum_ready`` (-1.58 ns), the clear counter (-1.57 ns) and the
divide's operand register (-1.12 ns). The gap to the target of -0.43 ns stays
open; the status counters can take their increments a cycle later from
registered pulses, and the other paths need shorter logic in front of their
registers.

Top placement 3
---------------

Run: commit 6bcf7c5 (command decode off the send path, registered status
pulses, one-hot engine select in the arbiter, divide seed in its own cycle),
same floorplan and flow.

Tool lines::

    worst slack max -4.01
    worst slack min -0.10
    tns max -259.86
    u_sum_arbiter/out_cross1   37 endpoints, worst -4.01
    u_sum_arbiter/out_energy1  30 endpoints, worst -3.47
    u_sum_arbiter/sum_ready     2 endpoints, worst -2.02

The control paths of placement 2 are gone, but the arbiter's output
multiplexer got worse: the one-hot engine select now drives all 147 bits of
four engines' queue heads without the buffering that placement alone gives,
and the output registers sit far from the four beat FIFOs. This run is worse
than placement 2 and the gap stays open; the next step is to register the
queue heads per engine next to the FIFOs and select among four registered
words.
