# Slack at the ends that ECO 2 touches, in one mode at one corner, on the extracted wires of a final layout:
# setup at SS, hold at FF. Ends that a layout lacks or leaves untimed are reported as such.

source $::env(FLOW_DIR)/platform/libraries.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
foreach library [corner_libraries $::env(PLATFORM_DIR) $corner] {
  read_liberty $library
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set check [expr {$corner eq "FF" ? "min" : "max"}]

proc slack_ps {pins check} {
  set worst ""
  foreach pin $pins {
    set value [get_property $pin slack_$check]
    if {$value eq "" || [string is double -strict $value] == 0} {
      continue
    }
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

set out [open $::env(OUT) w]
foreach name $::env(ENDPOINTS) {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    puts $out [format "%-8s %-3s %-5s %-40s absent" $mode $corner $check $name]
    continue
  }
  set slack [slack_ps $pins $check]
  if {$slack eq "" || abs($slack) > 1e20} {
    puts $out [format "%-8s %-3s %-5s %-40s untimed" $mode $corner $check $name]
  } else {
    puts $out [format "%-8s %-3s %-5s %-40s %9.2f ps" $mode $corner $check $name $slack]
  }
}
set worst [expr {1e12 * [sta::worst_slack_cmd $check]}]
puts $out [format "%-8s %-3s %-5s %-40s %9.2f ps" $mode $corner $check "worst of the block" $worst]
close $out
