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
sdc = ["constraints/ldec_group.sdc"]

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
