include = "signoff/lombok_ste.limits.toml"
design = "design.json"
patience = 3

[vars]
engine = "build/flow/results/ihp-sg13g2/ste_engine/base"

[files]
synth = "build/flow/results/ihp-sg13g2/lombok_ste/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/lombok_ste/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/lombok_ste/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lombok_ste_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lombok_ste_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "ste_engine"
lef = "$engine/ste_engine.lef"
gds = "$engine/6_final.gds"
lib = { slow = "$engine/ste_engine_slow.lib", typical = "$engine/ste_engine_typ.lib", fast = "$engine/ste_engine_fast.lib" }

# in shift the functional ports keep their functional delays against the slower clocks
[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# scan ports shift at 40 ns
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.offset]]
name = ["u_link_ingress/bf_valid_q*", "u_link_ingress/bf_ready*", "u_link_ingress/bf_data_q*",
        "u_link_ingress/bf_line_q*", "u_link_ingress/bf_frame_q*"]
reason = "the link budget counts from the clk pin, so its port flip-flops take a short early branch of the tree"

# AHB-Lite register port
[[allow]]
what = "unread_input"
names = ["hsize[2]", "htrans[0]", "hwdata[1]", "hwdata[2]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]",
         "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]",
         "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]",
         "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]",
         "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "only CTRL.ENABLE (hwdata[0]) is writable, transfers are at most a word, and SEQ and NONSEQ are handled alike"

[[allow]]
what = "constant_output"
names = ["hresp"]
reason = "every transfer completes with OKAY"

# read-only tables, which synthesis turns into ROMs with their address register moved to the data side
[[retimed]]
registers = ["u_normalizer.g_pipe*.u_reference_rsqrt.mantissa_q*", "u_normalizer.u_track_rsqrt.mantissa_q*",
             "u_peak_fit.u_divide.operand_a_q*"]
reason = "the seed, square and offset tables of the roots and the divide's seed table are read from a registered index"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_engine0", "u_engine1", "u_engine2", "u_engine3"]
modes = ["func"]
reason = "each engine takes rst_n at its pin and releases it through its own ste_reset_sync, signed off at its level"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through ste_reset_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so scan drives every reset from its pin"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_sync/request_q", "u_control_sync/acknowledge_q", "u_status_sync/request_q",
        "u_status_sync/acknowledge_q"]
reason = "four-phase request and acknowledge of the control and status handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_sync/core_alive"]
reason = "level set once the core leaves reset, read by the fabric through ste_sync"

[[crossing]]
scheme = "qualified"
from = ["u_control_sync/hold_q", "u_status_sync/hold_q"]
reason = "holding copies, loaded only while no transfer is in flight and captured after the synchronized request"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flip-flops and are stitched into the declared chains after synthesis"

# runs that reach the reference-energy extremes: centers at -128 and 127, peaks inside the window near both
# limits, full-scale samples and energies
[[extra_bench]]
top = "lombok_ste_extremes_tb"
files = ["tests/benches/lombok_ste_extremes_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=centers", "+test=full_scale", "+test=full_scale +stalls +seed=2", "+test=centers_inside"]

# the sign-off bench takes twelve runs at most, so the bench's run sum_path, which the own check probe-sum-path runs
# and requires to pass, counts for coverage and mutants here
[[extra_bench]]
top = "lombok_ste_tb"
files = ["tb/lombok_ste_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=sum_path"]
