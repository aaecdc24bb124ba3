# Core outline

# setup margin for the floorplan's repair
source $::env(FLOW_DIR)/platform/margins.tcl
set ::env(SETUP_SLACK_MARGIN) [dict get $stage_setup_margin floorplan]

# Take the die and core from the floorplan generator, which sizes them from the area frozen with the RTL.
source $::env(FLOORPLAN_SETTINGS)
set ::env(DIE_AREA) $floorplan_die
set ::env(CORE_AREA) $floorplan_core

# sum the cell and macro areas of this netlist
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

lassign $floorplan_core core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "outline: cells %.1f um2, macros %.1f um2, %.1f%% of the core before taps" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts [format "outline: die %s, core %s (%.1f um2)" $floorplan_die $floorplan_core $core_area]
