# Global route timing report

# count the cells of each threshold-voltage flavour
proc vt_counts {} {
  set counts [dict create SLVT 0 LVT 0 RVT 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [string match spare_* [$inst getName]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
      dict incr counts [dict get {SL SLVT L LVT R RVT} $flavour]
    }
  }
  return $counts
}

proc vt_line {label} {
  set counts [vt_counts]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  return [format "grt: %s: SLVT %d of %d cells (%.2f%%), LVT %d, RVT %d, worst setup %.2f ps" $label \
    [dict get $counts SLVT] $total [expr {100.0 * [dict get $counts SLVT] / $total}] [dict get $counts LVT] \
    [dict get $counts RVT] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

# Count the flavours after the repair. No threshold-voltage recovery follows it: on release 3.0 it saved
# 0.09 mW of cell leakage at TT and left every path at the stage margin, which routing then took (runs/release_4.0.rst).
set vt_after [vt_line "after the repair"]
puts $vt_after

# Report both corners on global-route parasitics, with the tree propagated.
with_output_to_variable text {
  puts "grt: [llength [get_cells *]] instances"
  puts $vt_after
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
