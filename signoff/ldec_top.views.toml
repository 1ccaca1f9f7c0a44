# modes, views, scan and crossings of the top, shared by 1.0 and its ECOs
[[mode]]
name = "func"
sdc = ["constraints/ldec_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldec_top.sdc", "constraints/shift_resets.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "ldec_group"
lef = "build/ldec_group/ldec_group.lef"
gds = "build/ldec_group/final.gds"
lib = { slow = "build/ldec_group/ldec_group_slow.lib", typical = "build/ldec_group/ldec_group_typ.lib", fast = "build/ldec_group/ldec_group_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched after synthesis; the RTL ties scan_out low"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_group*.rst_n", "u_group*.ring_rst_n"]
modes = ["func"]
reason = "raw resets into the hardened partitions, each synchronised inside on its own clock by ldec_reset_sync, which the partition's own sign-off checks as a reset crossing"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each synchronised on its own clock by ldec_reset_sync"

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
