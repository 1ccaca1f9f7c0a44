include = ["signoff/ldec_top.limits.toml", "signoff/ldec_top.views.toml"]
design = "designs/ldec_top.json"

[files]
synth = "build/ldec_top/synth.v"
odb = "build/ldec_top/final.odb"
gds = "build/ldec_top/final.gds"
