# Unit group timing report

# List the worst setup path into every endpoint of each unit group of the descent loop, for the triage by
# unit. A group is named by the paths into or out of its cells, so that a path that is not its endpoint's
# worst still counts in the group.
proc report_unit_group {name args} {
  puts "unit group $name"
  report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format summary {*}$args
}

set pointer_rams [get_cells -filter "ref_name == fakeram7_128x64" *]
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
set report [open $::env(UNIT_REPORT) w]
puts $report $text
close $report
