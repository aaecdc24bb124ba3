# Unit group slack of a saved stage

# Inputs from the environment: STAGE_DB and STAGE_SDC (a stage's database and constraints), STAGE_WIRES
# (placement, or global_route to route the database first as the global-route stage does before its repair),
# PLATFORM_DIR, FLOW_DIR and UNIT_REPORT.
set platform $::env(PLATFORM_DIR)
source $::env(FLOW_DIR)/platform/libraries.tcl
foreach library [corner_libraries $platform SS] {
  read_liberty $library
}
read_db $::env(STAGE_DB)
source $::env(FLOW_DIR)/platform/layer_rc.tcl

# read the constraints with the tree built, where the stage has one
set ::clock_tree_built [expr {$::env(STAGE_WIRES) eq "global_route"}]
read_sdc $::env(STAGE_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# estimate the wires as the stage did
if {$::env(STAGE_WIRES) eq "global_route"} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
puts "stage_units: [llength [get_cells *]] instances, wires by $::env(STAGE_WIRES)"
report_worst_slack -max
source $::env(FLOW_DIR)/report_units.tcl
