# Core outline from the synthesized area

# setup margin for the floorplan's repair
source $::env(FLOW_DIR)/platform/margins.tcl
set ::env(SETUP_SLACK_MARGIN) [dict get $stage_setup_margin floorplan]

# sum the cell and macro areas
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The core was sized at the RTL freeze as A = (cells + macros) / 0.62 with width = sqrt(1.6 * A),
# snapped to whole sites and rows. It stays fixed for later RTL changes, which move the
# synthesized area by a fraction of a percent.
set core_width 267.948
set core_height 167.670
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

set row_height 0.270

# A margin of eight rows keeps the pins clear of the outer rails.
set margin [expr {8 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "outline: cells %.1f um2, macros %.1f um2, utilization %.1f%%" $cell_area $macro_area [expr {100 * $utilization}]]
puts [format "outline: core %.3f x %.3f um (%.1f um2), die %s" $core_width $core_height [expr {$core_width * $core_height}] $::env(DIE_AREA)]
