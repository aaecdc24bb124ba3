# Repair with SLVT as the last resort

# list the SLVT cells that the platform allows
proc slvt_cells {} {
  set cells {}
  foreach cell [get_lib_cells *_SL] {
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern [get_name $cell]]} {
        set barred 1
        break
      }
    }
    if {!$barred} {
      lappend cells $cell
    }
  }
  return $cells
}

# Repair first without SLVT cells, then again with them for the ends that still miss the stage's margin.
if {[info commands repair_timing_any_vt] eq ""} {
  rename repair_timing_helper repair_timing_any_vt
}
proc repair_timing_helper {args} {
  set slvt [slvt_cells]
  puts "repair: first without the [llength $slvt] SLVT cells"
  set_dont_use $slvt
  repair_timing_any_vt {*}$args
  unset_dont_use $slvt
  puts "repair: then with SLVT cells for what still misses"
  repair_timing_any_vt {*}$args
}
