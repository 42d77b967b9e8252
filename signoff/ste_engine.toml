include = "signoff/ste_engine.limits.toml"
design = "designs/ste_engine.json"

[files]
synth = "build/flow/results/ihp-sg13g2/ste_engine/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/ste_engine/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/ste_engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ste_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ste_engine_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# the engine is tested where it stands, so its bench builds the top's prior table too
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# top interface: every in_, ctr_, sum_ and ctl_ port has a flip-flop at both ends, the top's in the spine beside the pins
[[timing.port]]
name = ["in_*", "ctr_*", "sum_*", "ctl_*"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# scan ports pass through buffers at the top, and shift at 40 ns
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through ste_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, so scan drives every reset from the pin"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flip-flops and are stitched into the declared chains after synthesis"

# at 3 lanes a kernel's window spans five or six words, so bit 2 of the word count is always 1
[[retimed]]
registers = ["u_sequencer.prepared_words*"]
reason = "synthesis removes bit 2 of the prepared word count, a constant 1 at 3 lanes"
