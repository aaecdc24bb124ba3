# Global route timing report

# Report both corners on global-route parasitics, with the tree propagated.
with_output_to_variable text {
  puts "grt: [llength [get_cells *]] instances"
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  report_checks -path_delay max -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -fields {slew cap fanout} -digits 1
}
set report [open $::env(REPORTS_DIR)/5_1_grt_timing.rpt w]
puts $report $text
close $report
puts $text

set ::env(UNIT_REPORT) $::env(REPORTS_DIR)/5_1_grt_units.rpt
source $::env(FLOW_DIR)/report_units.tcl
