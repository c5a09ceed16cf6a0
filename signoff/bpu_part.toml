# Erice-BPU partition, both revisions
include = ["signoff/bpu_part.limits.toml", "signoff/revisions/bpu_part-$variant.toml"]
name = "bpu_part-$variant"
design = "designs/bpu_part-$variant.json"

[vars]
variant = "base"
# The ECO round reads the parasitics of the filled layout (stage 11_fill).
stage = "final"

[files]
synth = "build/bpu_part-$variant/synth/results/1_2_yosys.v"
def = "build/bpu_part-$variant/$stage.def"
gds = "build/bpu_part-$variant/final.gds"


[[mode]]
name = "func"
sdc = ["constraints/bpu_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpu_part.sdc"]

# Register files: the platform's abstract and typical view, our own model
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.v"]

# Port budgets, derived in doc/constraints.rst
[[timing.port]]
name = ["match_hit", "match_dir"]
modes = ["func"]
output_ns = [0.0, 0.616]

[[timing.port]]
name = ["s2_end"]
modes = ["func"]
input_ns = [0.0, 0.845]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["prov_*", "alt_*", "cand_valid"]
modes = ["func"]
output_ns = [0.0, 0.876]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["s1_taps", "fs_taps"]
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = ["s1_*", "s2_id", "ck_rd_*", "up_*", "wr_*", "fs_*"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 12.0

# The lengths are tie-offs at the top, different for each copy of the
# partition, and never change while the clock runs.
[[crossing]]
scheme = "static"
from = ["hist_len"]
reason = "history lengths are tie-offs at the top and never switch"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Power over the sustained workload window, after reset and the clearing walk
[power]
mode = "func"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
