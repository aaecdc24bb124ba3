# Unit group timing report

# List the worst setup path into every endpoint of each unit group of the descent loop, for the triage by
# unit. A group is named by the paths into or out of its cells, so that a path that is not its endpoint's
# worst still counts in the group.
proc report_unit_group {name args} {
  puts "unit group $name"
  report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format summary {*}$args
}

set pointer_rams [get_cells -filter "ref_name == fakeram7_128x64" *]
set moment_rams [get_cells -filter "ref_name == fakeram_256x128" *]
set leaf_router [get_cells u_leaf_router.*]
set moment_cells [get_cells g_mom_bank*]
with_output_to_variable text {
  report_unit_group pt_inputs -from [get_ports pt_*]
  report_unit_group grant_cycle -to $pointer_rams
  report_unit_group read_cycle -from $pointer_rams
  report_unit_group leaf_router -to $leaf_router
  report_unit_group leaf_router -from $leaf_router
  report_unit_group moment_slices -to $moment_cells
  report_unit_group all
}

# worst setup slack of one selection of paths, or nothing where no path is timed
proc unit_slack {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# One line per unit group: the worst of its selections, each a list of report options.
set unit_groups [list \
  ingest [list [list -from [get_ports {pt_valid pt_data*}]] [list -to [get_cells u_ingest.*]] [list -to [get_ports pt_ready]]] \
  export [list [list -from [get_ports ex_ready]] [list -to [get_cells u_control.u_export.*]] \
    [list -to [get_ports {ex_valid ex_data* ex_last}]]] \
  lanes [list [list -to [get_cells g_lane*]]] \
  crossbar_grant [list [list -to $pointer_rams]] \
  crossbar_read [list [list -from $pointer_rams]] \
  leaf_router [list [list -to $leaf_router]] \
  moment_address [list [list -to $moment_rams]] \
  moment_products [list [list -to [get_cells -filter "ref_name != fakeram_256x128" g_mom_bank*]]] \
  eigen [list [list -to [get_cells u_control.u_eigen.*]]] \
  split_allocator [list [list -to [get_cells u_control.u_split_alloc.*]]] \
  control [list [list -to [get_cells {u_control.u_pending.* u_control.u_maintenance.* u_control.u_tile_ctrl.* \
    u_control.u_analysis.*}]]] \
  ahb [list [list -to [get_cells {u_ahb.* u_core_cfg.*}]] \
    [list -from [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]]] \
  all [list {}]]
set summary {}
foreach {name selections} $unit_groups {
  set worst {}
  foreach selection $selections {
    set found [unit_slack {*}$selection]
    if {$found ne {} && ($worst eq {} || [lindex $found 0] < [lindex $worst 0])} {
      set worst $found
    }
  }
  if {$worst eq {}} {
    lappend summary [format "units: %-16s no path" $name]
  } else {
    lappend summary [format "units: %-16s %9.2f ps  %s" $name {*}$worst]
  }
}
puts [join $summary \n]

set report [open $::env(UNIT_REPORT) w]
puts $report [join $summary \n]
puts $report $text
close $report
