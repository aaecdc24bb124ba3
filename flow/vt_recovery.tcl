# Threshold-voltage recovery

# Put each SLVT cell back to RVT, or else LVT, wherever the worst path through it keeps the stage's setup
# margin after the swap, and each LVT cell to RVT likewise. The cells go in order of slack, most first, and a
# swap that takes a path under the margin is undone at once. Clock cells, spares and dont_touch cells stay.
proc vt_output_slack {inst} {
  set worst {}
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne {} && $slack ne "INF" && ($worst eq {} || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# The cells around an instance whose paths a swap also moves: the drivers of its inputs, by its input
# capacitance, and the loads of its outputs, whose output slew follows the slowest input.
proc vt_neighbours {inst} {
  set cells {}
  foreach {direction other} {input output output input} {
    foreach pin [get_pins -of_objects $inst -filter "direction == $direction"] {
      foreach net [get_nets -quiet -of_objects $pin] {
        foreach neighbour [get_pins -quiet -of_objects $net -filter "direction == $other"] {
          set cell [get_cells -quiet -of_objects $neighbour]
          if {$cell ne {} && [get_full_name $cell] ne [get_full_name $inst]} {
            lappend cells $cell
          }
        }
      }
    }
  }
  return [lsort -unique $cells]
}

proc vt_recover {margin} {
  set candidates {}
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    set name [get_full_name $inst]
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base flavour]} {
      continue
    }
    if {[string match spare_* $name] || [regexp {^(TAPCELL|FILLER|DECAP|ICG|DFF|SDF|DHL|DLL)} $master]} {
      continue
    }
    set odb_inst [[ord::get_db_block] findInst $name]
    if {[$odb_inst isDoNotTouch] || [sta::is_clock [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]]} {
      continue
    }
    set slack [vt_output_slack $inst]
    if {$slack eq {} || $slack < $margin} {
      continue
    }
    lappend candidates [list $slack $name $base $flavour]
  }

  set swapped [dict create SL_R 0 SL_L 0 L_R 0]
  set tried 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack name base flavour
    set inst [get_cells $name]
    set original [get_lib_cells */${base}_ASAP7_75t_$flavour]
    set targets [expr {$flavour eq "SL" ? {R L} : {R}}]
    foreach target $targets {
      set lib_cell [get_lib_cells -quiet */${base}_ASAP7_75t_$target]
      if {$lib_cell eq {}} {
        continue
      }
      incr tried
      set neighbours [vt_neighbours $inst]
      set neighbour_slacks [lmap neighbour $neighbours {vt_output_slack $neighbour}]
      replace_cell $inst [lindex $lib_cell 0]
      set after [vt_output_slack $inst]
      set kept [expr {$after ne {} && $after >= $margin}]
      foreach neighbour $neighbours before $neighbour_slacks {
        set now [vt_output_slack $neighbour]
        if {$kept && $before ne {} && $now ne {} && $now < $margin && $now < $before} {
          set kept 0
        }
      }
      if {$kept} {
        dict incr swapped ${flavour}_$target
        break
      }
      replace_cell $inst [lindex $original 0]
    }
  }
  puts [format "vt_recovery: %d candidates at or above %.1f ps, %d swaps tried: SLVT to RVT %d, SLVT to LVT %d, LVT to RVT %d" \
    [llength $candidates] $margin $tried [dict get $swapped SL_R] [dict get $swapped SL_L] [dict get $swapped L_R]]
}
