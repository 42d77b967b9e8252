Engine placement 1: long paths in front of the lanes
=====================================================

Run: ``ste_engine`` through detailed placement (ORFS 3_place) from the RTL of
commit 0d71724 at 3 lanes, on the generated floorplan (die 1,535.04 by
1,096.20 um, 1.4 to 1). Timing was read with OpenSTA on ``3_place.odb`` at
slow_1p08V_125C with placement parasitics, ideal clocks, 0.26 ns setup
uncertainty and 5% derate, ``scan_en`` held at 0 (the reading that ``scripts/sta_stage.tcl`` makes; the figures here came from an earlier copy of it that was not committed).

Tool lines::

    tns max -727.82
    wns max -3.38
    Startpoint: u_sequencer/tap_select$_DFFE_PN0P_
    Endpoint: g_lane[1].u_lane/pair_sum_q[17]$_DFF_P_
         5    0.20    1.24    0.97    1.26 ^ fanout8084/X (sg13g2_buf_1)
         1    0.03    0.23    0.43    3.15 ^ u_window/_2590_/X (sg13g2_mux2_1)
         8    0.13    0.81    0.83    5.32 ^ fanout6664/X (sg13g2_buf_1)
                                     11.35   data arrival time
                                     -3.38   slack (VIOLATED)

Failing endpoints by group (count, worst slack in ns):

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - worst
   * - lane cross-product stage ``pair_sum_q``, ``pair_carry_q``
     - 176
     - -3.38
   * - lane energy stage ``u_energy/pair_*_q``
     - 179
     - -2.59
   * - tracking energy ``u_track_energy/pair_*_q``
     - 37
     - -1.50
   * - kernel buffer ``track``
     - 32
     - -0.88
   * - store write control, ingress count, sum output entries
     - about 55
     - -0.57

Diagnosis: the multiply stage itself takes about 4.6 ns from Booth encoding to
the 4:2 compressor. In front of it, one ``tap_select`` flip-flop drove every
window multiplexer (2.4 ns of buffer chains) and each selected window sample
fanned out to the Booth encoders and multiplicand rows of several lanes
(another 2.2 ns). The sum output entries waited on a 37-bit final adder that
area mapping had turned into a ripple chain.

Fix (commit ea88bed): each lane registers its own reference and tracking
samples and runs one cycle later, ``tap_select`` has one copy per tap, the
tracking energy has its own input register, the lane's final adder feeds
result flip-flops, and the kernel buffer reads through per-beat select flops.
Synthesis grew by 455 flip-flops, and the unplaced netlist at zero wire load
gained 1.2 ns on the lane stage (3.36 to 4.52 ns of slack).

Also seen: the global placer reported 10.9% of its tiles over routing
capacity (``GPL-0042 Number of overflowed tiles: 3527``), and the SRAM data
inputs miss hold by 0.57 ns against the macro's 0.81 ns hold time, which the
clock tree stage's hold repair must cover.
