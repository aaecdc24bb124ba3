# Worsted-OMB sign-off configuration

include = "signoff/worsted_omb.limits.toml"
design = "design.json"

[files]
synth = "build/worsted_omb/synth.v"
def = "build/worsted_omb/final.def"
gds = "build/worsted_omb/final.gds"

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

# IR drop: VDD bumps at 25 + 50k um and VSS bumps at 50k um in x and y of the die, each with a 16 um pad.
# The feed points lie on the three M9 straps of the bump's net under its pad, at the pad's centre and 6 um
# either side. They follow the outline and must be redrawn if it changes.
[power]
sources.VDD = [
  ["M9", 17.857, 19.0], ["M9", 17.857, 25.0], ["M9", 17.857, 31.0], ["M9", 25.000, 19.0], ["M9", 25.000, 25.0], ["M9", 25.000, 31.0], ["M9", 32.143, 19.0], ["M9", 32.143, 25.0], ["M9", 32.143, 31.0],
  ["M9", 17.857, 69.0], ["M9", 17.857, 75.0], ["M9", 17.857, 81.0], ["M9", 25.000, 69.0], ["M9", 25.000, 75.0], ["M9", 25.000, 81.0], ["M9", 32.143, 69.0], ["M9", 32.143, 75.0], ["M9", 32.143, 81.0],
  ["M9", 17.857, 119.0], ["M9", 17.857, 125.0], ["M9", 17.857, 131.0], ["M9", 25.000, 119.0], ["M9", 25.000, 125.0], ["M9", 25.000, 131.0], ["M9", 32.143, 119.0], ["M9", 32.143, 125.0], ["M9", 32.143, 131.0],
  ["M9", 67.857, 19.0], ["M9", 67.857, 25.0], ["M9", 67.857, 31.0], ["M9", 75.000, 19.0], ["M9", 75.000, 25.0], ["M9", 75.000, 31.0], ["M9", 82.143, 19.0], ["M9", 82.143, 25.0], ["M9", 82.143, 31.0],
  ["M9", 67.857, 69.0], ["M9", 67.857, 75.0], ["M9", 67.857, 81.0], ["M9", 75.000, 69.0], ["M9", 75.000, 75.0], ["M9", 75.000, 81.0], ["M9", 82.143, 69.0], ["M9", 82.143, 75.0], ["M9", 82.143, 81.0],
  ["M9", 67.857, 119.0], ["M9", 67.857, 125.0], ["M9", 67.857, 131.0], ["M9", 75.000, 119.0], ["M9", 75.000, 125.0], ["M9", 75.000, 131.0], ["M9", 82.143, 119.0], ["M9", 82.143, 125.0], ["M9", 82.143, 131.0],
  ["M9", 117.857, 19.0], ["M9", 117.857, 25.0], ["M9", 117.857, 31.0], ["M9", 125.000, 19.0], ["M9", 125.000, 25.0], ["M9", 125.000, 31.0], ["M9", 132.143, 19.0], ["M9", 132.143, 25.0], ["M9", 132.143, 31.0],
  ["M9", 117.857, 69.0], ["M9", 117.857, 75.0], ["M9", 117.857, 81.0], ["M9", 125.000, 69.0], ["M9", 125.000, 75.0], ["M9", 125.000, 81.0], ["M9", 132.143, 69.0], ["M9", 132.143, 75.0], ["M9", 132.143, 81.0],
  ["M9", 117.857, 119.0], ["M9", 117.857, 125.0], ["M9", 117.857, 131.0], ["M9", 125.000, 119.0], ["M9", 125.000, 125.0], ["M9", 125.000, 131.0], ["M9", 132.143, 119.0], ["M9", 132.143, 125.0], ["M9", 132.143, 131.0],
  ["M9", 167.857, 19.0], ["M9", 167.857, 25.0], ["M9", 167.857, 31.0], ["M9", 175.000, 19.0], ["M9", 175.000, 25.0], ["M9", 175.000, 31.0], ["M9", 182.143, 19.0], ["M9", 182.143, 25.0], ["M9", 182.143, 31.0],
  ["M9", 167.857, 69.0], ["M9", 167.857, 75.0], ["M9", 167.857, 81.0], ["M9", 175.000, 69.0], ["M9", 175.000, 75.0], ["M9", 175.000, 81.0], ["M9", 182.143, 69.0], ["M9", 182.143, 75.0], ["M9", 182.143, 81.0],
  ["M9", 167.857, 119.0], ["M9", 167.857, 125.0], ["M9", 167.857, 131.0], ["M9", 175.000, 119.0], ["M9", 175.000, 125.0], ["M9", 175.000, 131.0], ["M9", 182.143, 119.0], ["M9", 182.143, 125.0], ["M9", 182.143, 131.0],
  ["M9", 217.857, 19.0], ["M9", 217.857, 25.0], ["M9", 217.857, 31.0], ["M9", 225.000, 19.0], ["M9", 225.000, 25.0], ["M9", 225.000, 31.0], ["M9", 232.143, 19.0], ["M9", 232.143, 25.0], ["M9", 232.143, 31.0],
  ["M9", 217.857, 69.0], ["M9", 217.857, 75.0], ["M9", 217.857, 81.0], ["M9", 225.000, 69.0], ["M9", 225.000, 75.0], ["M9", 225.000, 81.0], ["M9", 232.143, 69.0], ["M9", 232.143, 75.0], ["M9", 232.143, 81.0],
  ["M9", 217.857, 119.0], ["M9", 217.857, 125.0], ["M9", 217.857, 131.0], ["M9", 225.000, 119.0], ["M9", 225.000, 125.0], ["M9", 225.000, 131.0], ["M9", 232.143, 119.0], ["M9", 232.143, 125.0], ["M9", 232.143, 131.0],
]
sources.VSS = [
  ["M9", 42.857, 44.0], ["M9", 42.857, 50.0], ["M9", 42.857, 56.0], ["M9", 50.000, 44.0], ["M9", 50.000, 50.0], ["M9", 50.000, 56.0], ["M9", 57.143, 44.0], ["M9", 57.143, 50.0], ["M9", 57.143, 56.0],
  ["M9", 42.857, 94.0], ["M9", 42.857, 100.0], ["M9", 42.857, 106.0], ["M9", 50.000, 94.0], ["M9", 50.000, 100.0], ["M9", 50.000, 106.0], ["M9", 57.143, 94.0], ["M9", 57.143, 100.0], ["M9", 57.143, 106.0],
  ["M9", 42.857, 144.0], ["M9", 42.857, 150.0], ["M9", 42.857, 156.0], ["M9", 50.000, 144.0], ["M9", 50.000, 150.0], ["M9", 50.000, 156.0], ["M9", 57.143, 144.0], ["M9", 57.143, 150.0], ["M9", 57.143, 156.0],
  ["M9", 92.857, 44.0], ["M9", 92.857, 50.0], ["M9", 92.857, 56.0], ["M9", 100.000, 44.0], ["M9", 100.000, 50.0], ["M9", 100.000, 56.0], ["M9", 107.143, 44.0], ["M9", 107.143, 50.0], ["M9", 107.143, 56.0],
  ["M9", 92.857, 94.0], ["M9", 92.857, 100.0], ["M9", 92.857, 106.0], ["M9", 100.000, 94.0], ["M9", 100.000, 100.0], ["M9", 100.000, 106.0], ["M9", 107.143, 94.0], ["M9", 107.143, 100.0], ["M9", 107.143, 106.0],
  ["M9", 92.857, 144.0], ["M9", 92.857, 150.0], ["M9", 92.857, 156.0], ["M9", 100.000, 144.0], ["M9", 100.000, 150.0], ["M9", 100.000, 156.0], ["M9", 107.143, 144.0], ["M9", 107.143, 150.0], ["M9", 107.143, 156.0],
  ["M9", 142.857, 44.0], ["M9", 142.857, 50.0], ["M9", 142.857, 56.0], ["M9", 150.000, 44.0], ["M9", 150.000, 50.0], ["M9", 150.000, 56.0], ["M9", 157.143, 44.0], ["M9", 157.143, 50.0], ["M9", 157.143, 56.0],
  ["M9", 142.857, 94.0], ["M9", 142.857, 100.0], ["M9", 142.857, 106.0], ["M9", 150.000, 94.0], ["M9", 150.000, 100.0], ["M9", 150.000, 106.0], ["M9", 157.143, 94.0], ["M9", 157.143, 100.0], ["M9", 157.143, 106.0],
  ["M9", 142.857, 144.0], ["M9", 142.857, 150.0], ["M9", 142.857, 156.0], ["M9", 150.000, 144.0], ["M9", 150.000, 150.0], ["M9", 150.000, 156.0], ["M9", 157.143, 144.0], ["M9", 157.143, 150.0], ["M9", 157.143, 156.0],
  ["M9", 192.857, 44.0], ["M9", 192.857, 50.0], ["M9", 192.857, 56.0], ["M9", 200.000, 44.0], ["M9", 200.000, 50.0], ["M9", 200.000, 56.0], ["M9", 207.143, 44.0], ["M9", 207.143, 50.0], ["M9", 207.143, 56.0],
  ["M9", 192.857, 94.0], ["M9", 192.857, 100.0], ["M9", 192.857, 106.0], ["M9", 200.000, 94.0], ["M9", 200.000, 100.0], ["M9", 200.000, 106.0], ["M9", 207.143, 94.0], ["M9", 207.143, 100.0], ["M9", 207.143, 106.0],
  ["M9", 192.857, 144.0], ["M9", 192.857, 150.0], ["M9", 192.857, 156.0], ["M9", 200.000, 144.0], ["M9", 200.000, 150.0], ["M9", 200.000, 156.0], ["M9", 207.143, 144.0], ["M9", 207.143, 150.0], ["M9", 207.143, 156.0],
  ["M9", 242.857, 44.0], ["M9", 242.857, 50.0], ["M9", 242.857, 56.0], ["M9", 250.000, 44.0], ["M9", 250.000, 50.0], ["M9", 250.000, 56.0], ["M9", 257.143, 44.0], ["M9", 257.143, 50.0], ["M9", 257.143, 56.0],
  ["M9", 242.857, 94.0], ["M9", 242.857, 100.0], ["M9", 242.857, 106.0], ["M9", 250.000, 94.0], ["M9", 250.000, 100.0], ["M9", 250.000, 106.0], ["M9", 257.143, 94.0], ["M9", 257.143, 100.0], ["M9", 257.143, 106.0],
  ["M9", 242.857, 144.0], ["M9", 242.857, 150.0], ["M9", 242.857, 156.0], ["M9", 250.000, 144.0], ["M9", 250.000, 150.0], ["M9", 250.000, 156.0], ["M9", 257.143, 144.0], ["M9", 257.143, 150.0], ["M9", 257.143, 156.0],
]
