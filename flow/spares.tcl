# Spare cell islands

read_db $::env(IN_DB)
source $::env(FLOORPLAN_SETTINGS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Each island holds this mix, all LVT, in two rows. Inputs of the NAND2 and AOI22 go to the island's TIEHI
# and every other input to its TIELO, so that every spare output rests at a known level.
set island_rows {
  {tielo TIELOx1 {}} {tiehi TIEHIx1 {}} {inv0 INVx1 low} {inv1 INVx1 low} {buf BUFx4 low} {nand2 NAND2x1 high}
    {nor2 NOR2x1 low} {aoi22 AOI22x1 high}
  {oai22 OAI22x1 low} {xor2 XOR2x1 low} {flop SDFHx1 low}
}
set first_row_cells 8

# note what stands in each row already (taps and end caps)
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# Return the row segment whose bottom edge is y and that spans x, in database units
proc row_at {block x y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
      return $row
    }
  }
  return "NULL"
}

# Find the first free x at or after x in a row for a cell of the given width
proc free_x {occupied y x width} {
  set moved 1
  while {$moved} {
    set moved 0
    foreach span [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}] {
      lassign $span low high
      if {$x < $high && $x + $width > $low} {
        set x $high
        set moved 1
      }
    }
  }
  return $x
}

set clock_nets [dict create clk_core [[$block findBTerm clk_core] getNet] hclk [[$block findBTerm hclk] getNet]]
set placed 0
set area 0.0
set index 0
foreach island $floorplan_spares {
  lassign $island centre_x centre_y clock

  # make the island's tie nets
  set tie_nets [dict create]
  foreach level {low high} {
    dict set tie_nets $level [odb::dbNet_create $block "spare_${index}_$level"]
  }

  # place the cells west to east, the first group on the row below the centre and the rest above it
  set half_width [expr {round(1.6 * $dbu)}]
  set centre_y [expr {round($centre_y * $dbu)}]
  set centre_x [expr {round($centre_x * $dbu)}]
  set position 0
  foreach entry $island_rows {
    lassign $entry role cell level
    set row_y [expr {$position < $first_row_cells ? $centre_y - round(0.27 * $dbu) : $centre_y}]
    set row [row_at $block $centre_x $row_y]
    if {$row eq "NULL"} {
      error "spares: island $index has no row at y [expr {double($row_y) / $dbu}]"
    }
    set site_width [[$row getSite] getWidth]
    set row_x [[$row getBBox] xMin]
    if {$position == 0 || $position == $first_row_cells} {
      set x [expr {$row_x + (($centre_x - $half_width - $row_x) / $site_width) * $site_width}]
    }
    set master [$db findMaster ${cell}_ASAP7_75t_L]
    if {$master eq "NULL"} {
      error "spares: no master ${cell}_ASAP7_75t_L"
    }
    set x [free_x $occupied $row_y $x [$master getWidth]]
    if {$x + [$master getWidth] > [[$row getBBox] xMax]} {
      error "spares: island $index runs off its row at x [expr {double($x) / $dbu}]"
    }

    set inst [odb::dbInst_create $block $master "spare_${index}_$role"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    dict lappend occupied $row_y [list $x [expr {$x + [$master getWidth]}]]
    set x [expr {$x + [$master getWidth]}]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr placed
    incr position

    # tie the inputs, leave the outputs open, and clock the flop from its island's clock
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER" || $type eq "GROUND"} {
        continue
      }
      if {$role eq "tielo" && $name eq "L"} {
        $iterm connect [dict get $tie_nets low]
      } elseif {$role eq "tiehi" && $name eq "H"} {
        $iterm connect [dict get $tie_nets high]
      } elseif {$name eq "CLK"} {
        $iterm connect [dict get $clock_nets $clock]
      } elseif {[$iterm isInputSignal]} {
        $iterm connect [dict get $tie_nets $level]
      }
    }

    # Keep repair and resizing off every spare. The flop stays free until the clock tree is built,
    # because the tree builder stops on a sink that it may not touch.
    if {$role ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [dict values $tie_nets] {
    $net setDoNotTouch 1
  }
  incr index
}
global_connect
puts [format "spares: %d islands, %d cells, %.1f um2" $index $placed $area]
write_db $::env(OUT_DB)
