# Routed timing report

# Read the extracted wires into each corner, since the final report reads them once for both.
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
with_output_to_variable text {
  puts "routed: [llength [get_cells *]] instances"
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  report_checks -path_delay max -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -fields {slew cap fanout} -digits 1
}
set report [open $::env(REPORTS_DIR)/6_final_timing.rpt w]
puts $report $text
close $report
puts $text

# Write the 100 worst paths of each group again with their input pins, so that cell and wire delay can be split.
report_checks -path_delay max -group_path_count 100 -fields {slew cap input_pins} -format full_clock_expanded \
  > $::env(REPORTS_DIR)/6_final_paths.rpt
report_checks -path_delay min -group_path_count 100 -fields {slew cap input_pins} -format full_clock_expanded \
  >> $::env(REPORTS_DIR)/6_final_paths.rpt

set ::env(UNIT_REPORT) $::env(REPORTS_DIR)/6_final_units.rpt
source $::env(FLOW_DIR)/report_units.tcl
