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
# the link counts from the clk pin in every mode
[[timing.port]]
name = ["bf_*"]
modes = ["shift"]
input_ns = [0.0, 5.65]
output_ns = [0.0, 5.65]
against = "pin"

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
