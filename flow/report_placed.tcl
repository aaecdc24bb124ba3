# Placed timing report

# Report the slow corner with placement parasitics, the SDC's derates and uncertainty in force.
estimate_parasitics -placement
with_output_to_variable text {
  puts "placed: [llength [get_cells *]] instances"
  puts "placed: [llength [get_cells spare_*]] of them spare cells"
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay max -fields {slew cap fanout} -digits 1
}
set report [open $::env(REPORTS_DIR)/3_placed_timing.rpt w]
puts $report $text
close $report
puts $text
