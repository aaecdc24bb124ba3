# Worsted-OMB ECO 1 (release 1.1) sign-off configuration

include = ["signoff/worsted_omb.limits.toml", "signoff/worsted_omb.power.toml"]
design = "build/eco1/design.json"

# the patched RTL's netlist and the ECO layout
[files]
synth = "build/eco1/synth.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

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

# committed hand-off views of release 1.1, refreshed from the built ones by make eco1-views-commit
[[rebuilt]]
committed = "views/release_1.1/worsted_omb.lef"
built = "build/eco1/views/worsted_omb.lef"

[[rebuilt]]
committed = "views/release_1.1/worsted_omb_*.lib"
built = "build/eco1/views/worsted_omb_*.lib"

# The ECO keeps the release 1.0 layout but for the patch.
[frozen]
start = "build/worsted_omb/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # gates of the old export cones that the patch left without loads, removed
  "_105697_", "_104677_", "_104524_", "_105700_", "_105702_", "_109117_",
  "_104527_", "_105995_", "_105696_", "_104676_", "_104523_", "_105699_",
  "_105701_", "_104525_", "_104526_", "_105994_", "_105698_", "_097751_",
  # new registers, each a new sink of the clk_core tree
  "u_control.u_split_alloc.refusal_full*",
  "u_control.u_tile_ctrl.full_refusals*",
]
reason = "ECO 1 adds the count of splits refused for lack of a free block (trailer bits 119:112): the gates of the old export cones that it replaces are removed, and its new registers join the clk_core tree"

# Bounds from the trial run eco1-trial: 131 cells added (87 gates and 9 registers of the patch, 35 buffers
# of its setup repair, no hold buffer needed), 18 removed, none moved, 327 nets rerouted with the neighbours
# that the router moved; the bounds leave a tenth on top for a rerun.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 18

[[goal]]
figure = "cells_added"
max = 145

[[goal]]
figure = "nets_rerouted"
max = 360
