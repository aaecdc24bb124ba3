# Clock gate levels

# The tree builder hangs every clock gate at the level of the tree that leaves its registers level with the
# rest, counting the gate and the tree behind it. Measure each gated subtree against the ungated registers of
# its clock, and close what is left of an early subtree with delay buffers ahead of its gate.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Let a gated SRAM clock lead the registers a little, since its read to add path is the block's worst.
set macro_lead 5.0
set delay_cell BUFx4_ASAP7_75t_L
set delay_limit 4
set early_limit 8.0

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

# Find every gate and the sinks behind it, and the ungated registers of each clock
set gates {}
foreach entry $::clock_gate_pins {
  lassign $entry clock inst_name term_name
  set gate [$block findInst $inst_name]
  set sinks [sink_pins [tree_nets [[$gate findITerm GCLK] getNet]]]
  if {[llength $sinks] == 0} {
    error "gate_levels: $inst_name drives no register or SRAM"
  }
  set is_macro [[[$block findInst [lindex [split [lindex $sinks 0] /] 0]] getMaster] isBlock]
  lappend gates [list $clock $inst_name $term_name $sinks $is_macro]
}
estimate_parasitics -placement
set means [dict create]
foreach clock {clk_core hclk} {
  set registers {}
  foreach pin [sink_pins [tree_nets [[$block findBTerm $clock] getNet]]] {
    if {![[[$block findInst [lindex [split $pin /] 0]] getMaster] isBlock]} {
      lappend registers $pin
    }
  }
  dict set means $clock [mean_arrival $registers]
  puts [format "gate_levels: %s, %d ungated registers at %.1f ps mean" $clock [llength $registers] \
    [dict get $means $clock]]
}

# Add delay buffers ahead of gates whose sinks arrive early, one round for all gates at a time
for {set round 1} {$round <= $delay_limit} {incr round} {
  set added 0
  foreach entry $gates {
    lassign $entry clock inst_name term_name sinks is_macro
    set target [expr {[dict get $means $clock] - ($is_macro ? $macro_lead : 0.0)}]
    if {$target - [mean_arrival $sinks] < $early_limit} {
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
