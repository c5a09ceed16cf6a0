# Erice-BPU top, both revisions
include = ["signoff/bpu_top.limits.toml", "signoff/bpu_top.common.toml", "signoff/revisions/bpu_top-$variant.toml"]
name = "bpu_top-$variant"
design = "designs/bpu_top-$variant.json"

[vars]
variant = "base"
# The ECO round reads the parasitics of the filled layout (stage 11_fill).
stage = "final"

# Release 1.1 outline: partitions of 146.9 x 67.23 um, 303.912 x 190.08 um
[[goal]]
figure = "die_area_um2"
max = 58000

[files]
synth = "build/bpu_top-$variant/synth/results/1_2_yosys.v"
def = "build/bpu_top-$variant/$stage.def"
gds = "build/bpu_top-$variant/final.gds"
