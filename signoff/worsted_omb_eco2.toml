# Worsted-OMB ECO 2 (release 2.1) sign-off configuration

include = ["signoff/worsted_omb.limits.toml", "signoff/worsted_omb.power.toml"]
design = "build/eco2/design.json"

[files]
synth = "build/eco2/synth.v"
def = "build/eco2/final.def"
gds = "build/eco2/final.gds"

# modes, the first being the main one
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# SRAM macros from the kit, with the project's own simulation models
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement; the RTL ties scan_out low"

# structure
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "kept at the boundary for the SoC test controller; the resets are synchronous and scan-controllable, so no logic needs it"

[[allow]]
what = "unread_input"
names = ["hsize", "haddr[1]", "haddr[0]", "htrans[0]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the slave decodes word accesses only: byte lanes, transfer size and the sequential bit carry nothing it uses"

[[allow]]
what = "unread_input"
names = ["pt_data[51]", "pt_data[52]", "pt_data[53]", "pt_data[54]", "pt_data[55]", "pt_data[56]", "pt_data[57]", "pt_data[58]", "pt_data[59]", "pt_data[60]", "pt_data[61]", "pt_data[62]", "pt_data[63]"]
reason = "flag bits other than 48 (point), 49 (last beat) and 50 (first beat) are reserved and ignored"

[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "the slave has no wait states and never signals an error"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
reason = "asynchronous core reset, released through the three-flop reset synchronizer in every mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.cfg_toggle*", "u_core_cfg.cfg_ack_toggle*", "u_core_cfg.core_rst_flag*", "u_ahb.snap_toggle*", "u_core_cfg.snap_ack_toggle*"]
reason = "toggles of the configuration and status handshakes and the core reset flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.cfg_data*", "u_core_cfg.snap_data*"]
reason = "configuration set and status snapshot, held while their toggle crosses and loaded only after the synchronized toggle changes"

# committed hand-off views of release 2.1, refreshed from the built ones by make eco2-views-commit
[[rebuilt]]
committed = "views/release_2.1/worsted_omb.lef"
built = "build/eco2/views/worsted_omb.lef"

[[rebuilt]]
committed = "views/release_2.1/worsted_omb_*.lib"
built = "build/eco2/views/worsted_omb_*.lib"

# The ECO is made in metal only: every cell and filler of release 2.0's final layout stays where it is, and
# M1, M8, V8 and M9 keep their shapes.
[frozen]
start = "build/worsted_omb/final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "M8", "V8", "M9"]
# The touched nets (build/eco2/eco_list.txt) whose new VIA12 stand on the M1 pins of the cells they connect. The
# frozen check counts such a via as an M1 change; its M1 pad lies inside the cell's M1 pin, and the comparison of
# the two GDS files (make eco2-masks) finds the M1 mask and every base layer unchanged. The hop net _010643_ has
# no new VIA12 and is not listed.
except = [
  "_019492_", "_019493_", "_019502_", "_019503_", "_019507_", "_019514_", "_031689_", "_031693_", "_031771_",
  "_042233_", "_048620_", "_058480_", "eco2_clr", "eco2_d", "eco2_hi", "eco2_hrdata0", "eco2_hrdata1",
  "eco2_hrdata2", "eco2_le9", "eco2_mid", "eco2_n89", "eco2_nclr", "eco2_ndec8", "eco2_nrd", "eco2_q",
  "eco2_rd2", "net10549", "net347", "net390", "net391", "net412", "net8400", "spare_13_high", "spare_13_low",
  "spare_24_high", "spare_6_high", "spare_6_low", "spare_7_high", "spare_7_low",
]
reason = "ECO 2 reconnects spare cells and named pins of release 2.0 in metal only, so the base layers, the clock tree, the pins and the outline stay as released; the excepted nets are the touched nets whose new V1 vias land inside M1 pins, which leaves the M1 mask unchanged (eco/gds_diff.py with M1 and every layer below it, V8, M8 and M9 held)"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the 40 nets whose pins the ECO changes (26 of release 2.0 and 14 new), listed in build/eco2/eco_list.txt
[[goal]]
figure = "nets_rerouted"
max = 40
