# Worst setup path of each unit group of a saved stage, in full

# Inputs from the environment as for scripts/stage_units.tcl (STAGE_WIRES placement, global_route or spef with
# STAGE_SPEF), and UNIT_PATHS, the report to write.
set platform $::env(PLATFORM_DIR)
source $::env(FLOW_DIR)/platform/libraries.tcl
foreach library [corner_libraries $platform SS] {
  read_liberty $library
}
read_db $::env(STAGE_DB)
source $::env(FLOW_DIR)/platform/layer_rc.tcl
set ::clock_tree_built [expr {$::env(STAGE_WIRES) ne "placement"}]
read_sdc $::env(STAGE_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {$::env(STAGE_WIRES) eq "global_route"} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
} elseif {$::env(STAGE_WIRES) eq "spef"} {
  read_spef $::env(STAGE_SPEF)
} else {
  estimate_parasitics -placement
}
set pointer_rams [get_cells -filter "ref_name == fakeram7_128x64" *]
set moment_rams [get_cells -filter "ref_name == fakeram_256x128" *]
set groups [list \
  ingest [list -to [get_cells u_ingest.*]] \
  pt_ready [list -to [get_ports pt_ready]] \
  export [list -to [get_cells u_control.u_export.*]] \
  lanes [list -to [get_cells g_lane*]] \
  crossbar_grant [list -to $pointer_rams] \
  crossbar_read [list -from $pointer_rams] \
  leaf_router [list -to [get_cells u_leaf_router.*]] \
  moment_address [list -to $moment_rams] \
  moment_products [list -to [get_cells -filter "ref_name != fakeram_256x128" g_mom_bank*]] \
  moment_read [list -from $moment_rams] \
  eigen [list -to [get_cells u_control.u_eigen.*]] \
  split_allocator [list -to [get_cells u_control.u_split_alloc.*]] \
  control [list -to [get_cells {u_control.u_pending.* u_control.u_maintenance.* u_control.u_tile_ctrl.* \
    u_control.u_analysis.*}]]]
set out [open $::env(UNIT_PATHS) w]
foreach {name selection} $groups {
  set failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 \
    -endpoint_path_count 1 {*}$selection]]
  puts $out "==== unit group $name, $failing failing ends"
  with_output_to_variable text {
    report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 {*}$selection
  }
  puts $out $text
}
close $out
