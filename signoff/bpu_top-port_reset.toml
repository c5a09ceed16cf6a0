# Register port reset on the clk side, made on release 1.3's changed top
include = ["signoff/bpu_top.limits.toml", "signoff/bpu_top.common.toml"]
name = "bpu_top-port_reset-$variant"
design = "designs/bpu_top-port_reset-$variant.json"

[vars]
variant = "base"

[files]
synth = "build/bpu_top-port_reset-$variant/synth/results/1_2_yosys.v"
def = "build/bpu_top-port_reset-$variant/final.def"
gds = "build/bpu_top-port_reset-$variant/final.gds"

# The port reset, synchronised into clk, where it holds the handshake idle
[[crossing]]
scheme = "synchroniser"
from = ["u_config_port.u_port_reset.sync_rst_n"]
reason = "the register port reset, held low for at least one cfg_clk period after any pulse, synchronised into clk by two flops"

# Release 1.3's changed top as make rebuilds it, changed in metal again
[frozen]
start = "build/bpu_top-alloc_disable-$variant/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "V4", "V5", "V6"]
reason = "a metal-only change on spare cells: the base layers, pins and outline of the changed top, and the metal and via layers that its routing does not use"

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
