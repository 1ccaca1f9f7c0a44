include = "signoff/ldec_group.limits.toml"
design = "designs/ldec_group.json"

[files]
synth = "build/ldec_group/synth.v"
odb = "build/ldec_group/final.odb"
gds = "build/ldec_group/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ldec_group.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldec_group.sdc", "constraints/shift_resets.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched after synthesis; the RTL ties scan_out low"

# partition port budgets (doc/plan.rst, Partition budgets)
[[timing.port]]
name = ["link_symbol", "link_valid"]
modes = ["func"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = ["link_busy"]
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["out_ready", "busy_in", "group_id"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each synchronised on its own clock by ldec_reset_sync"

[[crossing]]
scheme = "static"
from = ["ring_group_number*"]
to = ["group_number*"]
reason = "group_id is tied to a constant at the top; the core side copies the ring side's register of it"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.access_ack_reg", "u_ring_node.access_req_reg"]
reason = "request and acknowledge of the register handshake, each through a two-flop ldec_sync"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2_reg"]
reason = "the core reset, as synchronised on clk, is taken through a two-flop ldec_sync on ring_clk for the status bit"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.response_data*", "u_reg_bridge.response_status*"]
to = ["u_ring_node.frame*"]
reason = "response held by the core side until the synchronised acknowledge loads it into the ring frame"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_write*", "u_ring_node.access_data*", "u_ring_node.access_address*"]
to = ["u_reg_bridge.reg_*"]
reason = "access held by the ring side until the synchronised request loads it into the core-side registers"

[[allow]]
what = "constant_output"
names = ["out_desc[18]", "out_desc[19]", "out_desc[20]", "out_desc[21]", "out_desc[22]", "out_desc[23]"]
reason = "descriptor bits 23:18 are reserved and read as zero"
