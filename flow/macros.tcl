# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# M4 tracks, on which the macros' pins must land
set m4_pitch 0.048
set m4_offset 0.012

# Place a macro, then shift it down onto the M4 track grid by its first pin.
proc place_on_track {inst x y orientation} {
  global dbu m4_pitch m4_offset
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  set pin_box [[$inst findITerm rd_out\[0\]] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set step [expr {round($m4_pitch * $dbu)}]
  set off [expr {(round(($pin_y - $m4_offset) * $dbu) % $step + $step) % $step}]
  if {$off != 0} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x [expr {$y - double($off) / $dbu}]] -orientation $orientation -exact
  }
}

# find the macros by master
set moment_macros {}
set pointer_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128"} {
    regexp {g_mom_bank\\?\[(\d+)\\?\]\.g_slice\\?\[(\d+)\\?\]} [$inst getName] -> bank slice
    lappend moment_macros [list [expr {3 * $bank + $slice}] $inst]
  } elseif {$master eq "fakeram7_128x64"} {
    regexp {g_ptr_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
    lappend pointer_macros [list $bank $inst]
  }
}
if {[llength $moment_macros] != 12 || [llength $pointer_macros] != 8} {
  error "macros: expected 12 moment and 8 pointer macros, found [llength $moment_macros] and [llength $pointer_macros]"
}

# Moment macros: one row along the north edge, placed where the floorplan generator put each bank and slice.
source $::env(FLOORPLAN_SETTINGS)
foreach entry $moment_macros {
  lassign $entry position inst
  lassign [dict get $floorplan_moment [list [expr {$position / 3}] [expr {$position % 3}]]] x y orientation
  place_on_track $inst $x $y $orientation
}
puts [format "macros: moment row at y %.3f, channels %.3f um wide" [lindex [dict get $floorplan_moment {0 0}] 1] $floorplan_moment_channel]

# Pointer macros: two rows of two face-to-face pairs in the band, pins facing the channels and
# clock and address facing the gap between the rows, where the lanes and crossbar sit.
foreach entry $pointer_macros {
  lassign $entry bank inst
  lassign [dict get $floorplan_pointer $bank] x y orientation
  place_on_track $inst $x $y $orientation
}
puts [format "macros: pointer cluster at x %.3f, rows at y %.3f and %.3f" $floorplan_pointer_x \
  [lindex [dict get $floorplan_pointer 0] 1] [lindex [dict get $floorplan_pointer 4] 1]]

# The band below the moment row must hold the logic.
puts [format "macros: band height %.3f um" $floorplan_band_height]
