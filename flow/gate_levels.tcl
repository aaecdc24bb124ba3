# Clock gate levels

# Each clock gate drives a subtree of its own, which makes its registers later than the gate's clock pin by the
# gate and that subtree. Hang each gate on the net of the ungated tree whose arrival leaves its registers level
# with the ungated mean, near the gate, and close what is left with delay buffers ahead of the gate.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Let a gated SRAM clock lead the registers a little, since its read to add path is the block's worst.
set macro_lead 5.0

# Count the wire from a tree net's driver to the gate, and a late arrival more than an early one, which a
# delay buffer can still mend.
set wire_cost 0.15
set late_cost 4.0
set delay_cell BUFx4_ASAP7_75t_L
set delay_limit 4

# collect the nets of a tree below a net, through buffers
proc tree_nets {net} {
  set nets {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

# list the register and SRAM clock pins on a set of nets
proc sink_pins {nets} {
  set pins {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

proc late_arrival {pin} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {$arrival eq ""} {
    error "gate_levels: no clock arrival at $pin"
  }
  return $arrival
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [late_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Hang every gate on its clock's root first, to measure the delay of the gate and its subtree
set roots [dict create clk_core [$block findNet clk_core_root] hclk [lindex [tree_nets [[$block findBTerm hclk] getNet]] 1]]
set gates {}
foreach entry $::clock_gate_pins {
  lassign $entry clock inst_name term_name
  set gate [$block findInst $inst_name]
  if {![info exists ::env(CLOCK_GATES_IN_TREE)]} {
    [$gate findITerm $term_name] connect [dict get $roots $clock]
  }
  set is_macro 0
  set sinks [sink_pins [tree_nets [[$gate findITerm GCLK] getNet]]]
  foreach pin $sinks {
    if {[[[$block findInst [lindex [split $pin /] 0]] getMaster] isBlock]} {
      set is_macro 1
    }
  }
  if {[llength $sinks] == 0} {
    error "gate_levels: $inst_name drives no register or SRAM"
  }
  lappend gates [list $clock $inst_name $term_name $sinks $is_macro]
}
estimate_parasitics -placement

# Measure the ungated mean and the tree nets that a gate may hang on, below each root
set means [dict create]
set candidates [dict create]
foreach clock [dict keys $roots] {
  set nets [tree_nets [dict get $roots $clock]]
  set registers {}
  foreach pin [sink_pins $nets] {
    if {![[[$block findInst [lindex [split $pin /] 0]] getMaster] isBlock]} {
      lappend registers $pin
    }
  }
  dict set means $clock [mean_arrival $registers]
  set found {}
  foreach net $nets {
    set driver [driver_pin $net]
    if {$driver eq ""} {
      set arrival 0.0
      lassign [[$block findBTerm $clock] getFirstPinLocation] found x y
    } else {
      set output ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal]} {
          set output "[$driver getName]/[[$iterm getMTerm] getName]"
        }
      }
      set arrival [late_arrival $output]
      lassign [$driver getLocation] x y
    }
    lappend found [list $net $arrival $x $y]
  }
  dict set candidates $clock $found
  puts [format "gate_levels: %s, %d registers on the ungated tree at %.1f ps mean, %d tree nets" $clock \
    [llength $registers] [dict get $means $clock] [llength $found]]
}

# Move each gate to the tree net that best meets its target arrival
foreach entry [expr {[info exists ::env(CLOCK_GATES_IN_TREE)] ? {} : $gates}] {
  lassign $entry clock inst_name term_name sinks is_macro
  set gate [$block findInst $inst_name]
  set iterm [$gate findITerm $term_name]
  set delay [expr {[mean_arrival $sinks] - [late_arrival "$inst_name/$term_name"]}]
  set target [expr {[dict get $means $clock] - $delay - ($is_macro ? $macro_lead : 0.0)}]
  lassign [$iterm getAvgXY] found gate_x gate_y
  set best ""
  foreach candidate [dict get $candidates $clock] {
    lassign $candidate net arrival x y
    set distance [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
    set estimate [expr {$arrival + $wire_cost * $distance}]
    if {$estimate > $target} {
      set cost [expr {$late_cost * ($estimate - $target)}]
    } else {
      set cost [expr {$target - $estimate}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_arrival $arrival
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "gate_levels: %s, %d sinks, gate and subtree %.1f ps, target %.1f ps, on %s at %.1f ps, %.1f um" \
    $inst_name [llength $sinks] $delay $target [$best getName] $best_arrival $best_distance]
}

# Add delay buffers ahead of gates whose sinks still arrive early, one round for all gates at a time
estimate_parasitics -placement
for {set round 1} {$round <= $delay_limit} {incr round} {
  set added 0
  foreach entry $gates {
    lassign $entry clock inst_name term_name sinks is_macro
    set target [expr {[dict get $means $clock] - ($is_macro ? $macro_lead : 0.0)}]
    set gated [mean_arrival $sinks]
    if {$target - $gated < 8.0} {
      continue
    }
    set iterm [[$block findInst $inst_name] findITerm $term_name]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $delay_cell -load_pins [sta::find_pin "$inst_name/$term_name"] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clock_gate_delay \
      -net_name clock_gate_delay
    incr added
  }
  puts "gate_levels: round $round, $added delay buffers added"
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}

# report where every gated subtree ends up
foreach entry $gates {
  lassign $entry clock inst_name term_name sinks is_macro
  puts [format "gate_levels: result %s %s %d sinks at %.1f ps, ungated mean %.1f ps" $clock $inst_name \
    [llength $sinks] [mean_arrival $sinks] [dict get $means $clock]]
}
