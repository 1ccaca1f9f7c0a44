include = ["signoff/ldec_top.limits.toml", "signoff/ldec_top.views.toml"]
name = "ldec_top-eco1"
design = "designs/ldec_top_eco1.json"

[files]
synth = "build/eco1/tree/build/ldec_top/synth.v"
odb = "build/eco1/tree/build/ldec_top/final.odb"
gds = "build/eco1/tree/build/ldec_top/final.gds"

[frozen]
start = "build/ldec_top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 adds PEAK_BLOCKS to the routed top of 1.0 by a functional patch, placed and routed around the start cells"
# The gates of the old cones of the six rewired response registers that drive nothing once the new cones
# take their inputs, as the patch's sweep removes them, and the clock gate and five flops that the patch
# hangs on the clk tree.
except = ["_17043_", "_17044_", "_17045_", "_17046_", "_17047_", "_17048_", "_17049_", "_17050_", "_17052_",
  "_17053_", "_17054_", "_17055_", "_17057_", "_17058_", "_17059_", "_17060_", "_17061_", "_17062_", "_17063_",
  "_17064_", "_17065_", "_17066_", "_17067_", "_17068_", "_17069_", "_17070_", "_17071_", "_17072_", "_17073_",
  "_17074_", "_17075_", "_17076_", "_17238_",
  "u_top_regs.peak_blocks[0]_reg", "u_top_regs.peak_blocks[1]_reg", "u_top_regs.peak_blocks[2]_reg",
  "u_top_regs.peak_blocks[3]_reg", "u_top_regs.peak_blocks[4]_reg", "u_top_regs.u_peak_gate.u_cell"]

# the change's size, derived in runs/r30_eco1.rst
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_removed"
max = 33

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 404
