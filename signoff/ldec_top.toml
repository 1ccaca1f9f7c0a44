include = "signoff/ldec_top.limits.toml"
design = "designs/ldec_top.json"

[files]
synth = "build/ldec_top/synth.v"
odb = "build/ldec_top/final.odb"
gds = "build/ldec_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ldec_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldec_top.sdc"]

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
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each synchronised on its own clock by ldec_reset_sync"
