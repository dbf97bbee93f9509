include = "signoff/rop_partition.limits.toml"
design = "designs/rop_partition_eco.json"

[vars]
build = "build"

[files]
synth = "$build/rop_partition_eco/1_synth.v"
def = "$build/rop_partition_eco/6_final.def"
gds = "$build/rop_partition_eco/6_final.gds"

[frozen]
start = "$build/rop_partition/6_final.def"
keep = ["base_layers", "placement", "ports", "pins", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]
reason = "the saturating counters are a metal-only ECO on the base's finished layout: spare cells are rewired on Metal1 to Metal5, and every cell, the clock tree and the supply grid stay"
