# Port registers by their pins

source $::env(FLOORPLAN_SETTINGS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}]
}

# Collect the registers that a port reaches through logic alone
proc port_registers {net direction} {
  set found {}
  set stack [list $net]
  set seen [dict create]
  while {[llength $stack]} {
    set stack [lassign $stack net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$direction eq "in" && [$iterm isInputSignal]} {
        if {[sequential $inst]} {
          if {$pin ni {CLK SE SI} && ![[$inst getMaster] isBlock]} {
            lappend found $inst
          }
        } else {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal]} {
              lappend stack [$out getNet]
            }
          }
        }
      } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
        if {[sequential $inst]} {
          if {![[$inst getMaster] isBlock]} {
            lappend found $inst
          }
        } else {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
              lappend stack [$input getNet]
            }
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

set reached [dict create]
set counts [dict create]

# Group the ports: the point stream at the west edge, the export stream at the east edge and the AHB slave
# at the south edge. Clocks, resets of the core and scan are left out.
set groups [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match pt_* $name]} {
    set group pt
  } elseif {[string match ex_* $name]} {
    set group ex
  } elseif {[string match h* $name] && $name ne "hclk"} {
    set group ahb
  } else {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "out" : "in"}]
  set registers [port_registers [$bterm getNet] $direction]
  if {[llength $registers] == 0} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  foreach inst $registers {
    dict lappend reached [$inst getName] [list $name [llength $registers] $pin_x $pin_y $group]
  }
}

# Give each register the pins that reach the fewest registers, since a shared enable (pt_valid, hsel)
# reaches a whole bank and says nothing of where a register belongs.
set targets {}
dict for {name ports} $reached {
  set fewest [tcl::mathfunc::min {*}[lmap port $ports {lindex $port 1}]]
  set x 0.0
  set y 0.0
  set count 0
  foreach port $ports {
    if {[lindex $port 1] == $fewest} {
      set x [expr {$x + [lindex $port 2]}]
      set y [expr {$y + [lindex $port 3]}]
      incr count
    }
  }
  lappend targets [list $name [expr {round($x / $count)}] [expr {round($y / $count)}] [lindex $ports 0 4]]
}

# macro keep-outs with the row halo
set halo_x [expr {round([lindex $floorplan_rows_halo 0] * $dbu)}]
set halo_y [expr {round([lindex $floorplan_rows_halo 1] * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}

# Fix each register for global placement on the free slot nearest its pins, so that the logic behind it
# follows. Slots are a register wide and a row high, on a grid from the core's corner.
lassign $floorplan_core core_x0 core_y0 core_x1 core_y1
set core_x0 [expr {round($core_x0 * $dbu)}]
set core_y0 [expr {round($core_y0 * $dbu)}]
set core_x1 [expr {round($core_x1 * $dbu)}]
set core_y1 [expr {round($core_y1 * $dbu)}]
set slot_width [expr {round(1.512 * $dbu)}]
set slot_height [expr {round(0.27 * $dbu)}]
set search [expr {round(12.0 * $dbu)}]
set taken [dict create]
set ::port_registers {}
foreach target [lsort -index 0 $targets] {
  lassign $target name pin_x pin_y group
  set inst [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_distance 0
  set column_low [expr {max(0, ($pin_x - $search - $core_x0) / $slot_width)}]
  set column_high [expr {min(($core_x1 - $width - $core_x0) / $slot_width, ($pin_x + $search - $core_x0) / $slot_width)}]
  set row_low [expr {max(0, ($pin_y - $search - $core_y0) / $slot_height)}]
  set row_high [expr {min(($core_y1 - $core_y0) / $slot_height - 1, ($pin_y + $search - $core_y0) / $slot_height)}]
  for {set column $column_low} {$column <= $column_high} {incr column} {
    for {set row $row_low} {$row <= $row_high} {incr row} {
      if {[dict exists $taken "$column $row"]} {
        continue
      }
      set x [expr {$core_x0 + $column * $slot_width}]
      set y [expr {$core_y0 + $row * $slot_height}]
      set clear 1
      foreach box $keepouts {
        lassign $box kx0 ky0 kx1 ky1
        if {$x < $kx1 && $x + $width > $kx0 && $y < $ky1 && $y + $slot_height > $ky0} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        continue
      }
      set distance [expr {hypot($x + $width / 2.0 - $pin_x, $y + $slot_height / 2.0 - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $column $row $x $y]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "port_registers: no free slot within 12 um of the pins of $name"
  }
  lassign $best column row x y
  dict set taken "$column $row" 1
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  lappend ::port_registers $inst
  dict incr counts $group
}
dict for {group count} $counts {
  puts "port_registers: $count $group registers fixed beside their pins for global placement"
}
