# Erice-BPU top: modes, macros, crossings and scan, shared by the released
# tops and their ECOs

[[mode]]
name = "func"
sdc = ["constraints/bpu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpu_top.sdc"]

# Register files, in the strip and inside every partition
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

# Hardened partition, with the views of its own run
[[macro]]
name = "bpu_part"
lef = "build/bpu_part-$variant/abstract/bpu_part.lef"
gds = "build/bpu_part-$variant/final.gds"
lib = { slow = "build/bpu_part-$variant/abstract/bpu_part_WC.lib", typical = "build/bpu_part-$variant/abstract/bpu_part_TC.lib", fast = "build/bpu_part-$variant/abstract/bpu_part_BC.lib" }
model = ["rtl/bpu_part.sv"]
report = "build/signoff/bpu_part-$variant/report.json"

# Resets. Shift mode needs no entry of its own: once the chains are
# stitched it only shifts, and is not searched.
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and release through two-flop reset synchronisers, rst_n into clk and into cfg_clk for the acknowledge mask"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["cfg_req"]
reason = "four-phase request, synchronised into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_port.done"]
reason = "four-phase acknowledge, synchronised into cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["cfg_write", "cfg_addr", "cfg_wdata"]
reason = "held stable by the requester while cfg_req is high, and taken only under the synchronised request"

[[crossing]]
scheme = "other"
from = ["u_config_port.cfg_rdata"]
to = ["cfg_rdata"]
reason = "the holding register is loaded before the acknowledge leaves clk and holds while cfg_ack is high, so the requester samples stable data"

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

# Register port bits that no register uses
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the registers are word-addressed, so the byte offset is ignored, and no writable field is wider than 16 bits"
