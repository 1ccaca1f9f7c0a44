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
