# Lane region

read_db $::env(IN_DB)
source $::env(FLOORPLAN_SETTINGS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}]
}

# Start from the registers of the lanes and the crossbar and the inputs of the pointer macros
set members [dict create]
set stack {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[regexp {^(g_lane\[\d+\]|u_ptr_xbar)\.} $name] && [sequential $inst]} {
    dict set members [$inst getName] $inst
  } elseif {$master ne "fakeram7_128x64"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI clk}} {
      lappend stack [$iterm getNet]
    }
  }
}
set registers [dict size $members]

# Add the logic that feeds them, back to the first register or port
set seen [dict create]
while {[llength $stack]} {
  set stack [lassign $stack net]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [sequential $inst] || [dict exists $members [$inst getName]]} {
      continue
    }
    dict set members [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend stack [$input getNet]
      }
    }
  }
}

# Check that the region holds the members at the placement density
set area 0.0
dict for {name inst} $members {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set region_area 0.0
foreach box $floorplan_lane_region {
  lassign $box x0 y0 x1 y1
  set region_area [expr {$region_area + ($x1 - $x0) * ($y1 - $y0)}]
}
puts [format "lane_region: %d registers and %d gates of the lanes and crossbar, %.1f um2" $registers \
  [expr {[dict size $members] - $registers}] $area]
puts [format "lane_region: region of %.1f um2 in %d boxes, %.1f um2 needed at a density of %.2f" $region_area \
  [llength $floorplan_lane_region] [expr {$area / $floorplan_lane_density}] $floorplan_lane_density]
if {$area / $floorplan_lane_density > $region_area} {
  if {$::env(LANE_REGION)} {
    error "lane_region: the region is too small for the lanes and the crossbar"
  }
  puts "lane_region: the region is too small to fence the lanes and the crossbar at this density"
}

# Fence the members into the region for global placement
if {$::env(LANE_REGION)} {
  set region [odb::dbRegion_create $block lane_region]
  $region setRegionType EXCLUSIVE
  foreach box $floorplan_lane_region {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region lane_group]
  dict for {name inst} $members {
    $group addInst $inst
  }
  puts "lane_region: [dict size $members] cells fenced into lane_region"
} else {
  puts "lane_region: no region, by LANE_REGION = 0"
}

# List the members and the region for the floorplan check
set listing [open $::env(LANE_REGION_FILE) w]
puts $listing "# lane region boxes and members"
puts $listing "fenced $::env(LANE_REGION)"
foreach box $floorplan_lane_region {
  puts $listing "box $box"
}
dict for {name inst} $members {
  puts $listing "member [string map {\\ {}} $name]"
}
close $listing
write_db $::env(OUT_DB)
