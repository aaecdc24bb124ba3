# After global placement

# Free the port registers for legalization and repair
foreach inst $::port_registers {
  $inst setPlacementStatus PLACED
}
puts "post_global_place: [llength $::port_registers] port registers free again"

# Drop the lane region, so that repair buffers and clock cells can stand beside the lanes that they serve.
# Only global placement needs the fence to pull the lanes and the crossbar into the pointer cluster.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set members 0
  foreach group [$region getGroups] {
    set members [expr {$members + [llength [$group getInsts]]}]
    odb::dbGroup_destroy $group
  }
  puts "post_global_place: region [$region getName] of $members cells removed"
  odb::dbRegion_destroy $region
}

source $::env(FLOW_DIR)/scan_enable_tree.tcl
