# Gated clock tree balancing

# The tree builder balances each gated tree only within itself, and hangs its clock gate on the
# root, so a gated tree can arrive tens of ps before the ungated registers. Add clock buffers ahead
# of each gate until its registers arrive within half a buffer's delay of the ungated mean.
set block [ord::get_db_block]
set balance_cell BUFx4_ASAP7_75t_L
set balance_limit 4

# collect the nets of a tree below a net, through buffers
proc tree_nets {net} {
  set names {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend names [$net getName]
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
  return $names
}

# mean late arrival of the clk_core register pins on and off a set of nets
proc mean_arrivals {gated_nets} {
  set sums {0.0 0.0}
  set counts {0 0}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set index [expr {[get_full_name [get_nets -of_objects $pin]] in $gated_nets ? 0 : 1}]
    lset sums $index [expr {[lindex $sums $index] + [get_property $pin arrival_max_rise]}]
    lset counts $index [expr {[lindex $counts $index] + 1}]
  }
  if {[lindex $counts 0] == 0 || [lindex $counts 1] == 0} {
    error "balance_gates: no registers found on one side of the gate"
  }
  return [list [expr {[lindex $sums 0] / [lindex $counts 0]}] [expr {[lindex $sums 1] / [lindex $counts 1]}] \
    [lindex $counts 0]]
}

foreach pin $::clock_gate_pins {
  lassign $pin inst_name term_name
  set gate [$block findInst $inst_name]
  set gated_nets [tree_nets [[$gate findITerm GCLK] getNet]]
  for {set added 0} {1} {incr added} {
    estimate_parasitics -placement
    lassign [mean_arrivals $gated_nets] gated ungated registers
    puts [format "balance_gates: %s, %d registers at %.1f ps, ungated mean %.1f ps, %d buffers added" \
      $inst_name $registers $gated $ungated $added]
    if {$added == 0} {
      set step 0.0
    } else {
      set step [expr {($gated - $last_gated)}]
    }
    if {$ungated - $gated < max($step, 10.0) / 2 || $added >= $balance_limit} {
      break
    }
    set last_gated $gated
    lassign [[$gate findITerm $term_name] getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $balance_cell -load_pins [sta::find_pin "$inst_name/$term_name"] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clk_core_gate_delay \
      -net_name clk_core_gate_delay
  }
}
