# Clock gate levels

# The tree builder hangs every clock gate at the level of the tree that leaves its registers level with the
# rest, counting the gate and the tree behind it. Measure each gated subtree against the ungated registers of
# its clock, and close what is left of an early subtree with delay buffers ahead of its gate.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set late_limit 2.0
set hoist_limit 2
set delay_cell BUFx4_ASAP7_75t_L
set delay_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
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

# remove the delay buffer that drives a gate's clock pin, and hang the pin on the net that fed the buffer
proc take_back_delay {iterm feed} {
  set delay_net [$iterm getNet]
  set delay_buffer [[$delay_net getFirstOutput] getInst]
  $iterm disconnect
  $iterm connect $feed
  odb::dbInst_destroy $delay_buffer
  odb::dbNet_destroy $delay_net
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

# Bring each SRAM clock to its registers' mean. The tree builder balances an SRAM gate's clock pin about 40 ps
# before the registers, short of the gate's own 50 to 60 ps into the macro's clock pin, so the macros came out
# 6 to 26 ps late. Hang a late gate at the input of the buffer that drives it, then add ahead of it the delay
# buffer of the clock cell list that brings the macro nearest, while one brings it nearer, and keep the gate as
# built where that was nearer still.
set trunk_nets [concat [list [[[$block findBTerm clk_core] getNet] getName] clk_core_root] $::clock_trunk_nets]
foreach entry $gates {
  lassign $entry clock inst_name term_name sinks is_macro
  if {!$is_macro} {
    continue
  }
  set target [dict get $means $clock]
  set iterm [[$block findInst $inst_name] findITerm $term_name]
  set offset [expr {[mean_arrival $sinks] - $target}]
  set start $offset
  set built [$iterm getNet]
  set hoists 0
  while {$hoists < $hoist_limit && $offset > $late_limit} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set parent ""
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set parent [$input getNet]
      }
    }
    if {$parent eq "" || [$parent getName] in $trunk_nets} {
      break
    }
    $iterm disconnect
    $iterm connect $parent
    estimate_parasitics -placement
    set offset [expr {[mean_arrival $sinks] - $target}]
    incr hoists
  }

  set delays {}
  set delay_names {}
  while {[llength $delays] < $delay_limit && $offset < -$late_limit} {
    set feed [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_offset $offset
    foreach cell $delay_cells {
      insert_buffer -buffer_cell $cell -load_pins [sta::find_pin "$inst_name/$term_name"] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clock_gate_delay \
        -net_name clock_gate_delay
      estimate_parasitics -placement
      set trial [expr {[mean_arrival $sinks] - $target}]
      if {abs($trial) < abs($best_offset)} {
        set best $cell
        set best_offset $trial
      }
      take_back_delay $iterm $feed
    }
    if {$best eq ""} {
      break
    }
    insert_buffer -buffer_cell $best -load_pins [sta::find_pin "$inst_name/$term_name"] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clock_gate_delay \
      -net_name clock_gate_delay
    lappend delays $feed
    lappend delay_names $best
    estimate_parasitics -placement
    set offset [expr {[mean_arrival $sinks] - $target}]
  }

  # Keep the gate where the tree builder hung it if that was nearer
  if {abs($offset) >= abs($start)} {
    foreach feed [lreverse $delays] {
      take_back_delay $iterm $feed
    }
    set delays {}
    set delay_names {}
    $iterm disconnect
    $iterm connect $built
    set hoists 0
    estimate_parasitics -placement
    set offset [expr {[mean_arrival $sinks] - $target}]
  }
  puts [format "gate_levels: %s from %+.1f to %+.1f ps against its registers, %d levels higher, delay cells %s" \
    $inst_name $start $offset $hoists [expr {[llength $delay_names] ? [join $delay_names ,] : "none"}]]
}

# Add delay buffers ahead of register gates whose sinks arrive early, one round for all gates at a time
for {set round 1} {$round <= $delay_limit} {incr round} {
  set added 0
  foreach entry $gates {
    lassign $entry clock inst_name term_name sinks is_macro
    set target [dict get $means $clock]
    if {$is_macro || $target - [mean_arrival $sinks] < $early_limit} {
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
