# Release 1.3: CTRL bit 3, alloc_disable, made in metal on the released top
include = ["signoff/bpu_top.limits.toml", "signoff/bpu_top.common.toml"]
name = "bpu_top-alloc_disable-$variant"
design = "designs/bpu_top-alloc_disable-$variant.json"

[vars]
variant = "base"

[files]
synth = "build/bpu_top-alloc_disable-$variant/synth/results/1_2_yosys.v"
def = "build/bpu_top-alloc_disable-$variant/final.def"
gds = "build/bpu_top-alloc_disable-$variant/final.gds"

# The released top as make rebuilds it. Only spare cells are wired, so the
# base layers stay as they were. Its wiring is on M2 to M4, and reaches the
# cells on M1, so every layer from M5 up keeps every shape.
[frozen]
start = "build/bpu_top-$variant/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "V4", "V5", "V6"]
reason = "a metal-only change on spare cells: the base layers, pins and outline of the released top, and the metal and via layers that its routing does not use"

# Release 1.2 outline
[[goal]]
figure = "die_area_um2"
max = 58000

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
