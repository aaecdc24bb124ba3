# Clock tree completion

set block [ord::get_db_block]
if {![info exists ::clock_macro_pins] || ![info exists ::clock_gate_pins]} {
  error "cts_post: the pins taken off clk_core before the tree were not recorded"
}

# Collect the leaf nets of the ungated clk_core tree
set leaves {}
set pending [list [[$block findBTerm clk_core] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {[string match SDF* $master] || [string match DFF* $master]} {
      incr registers
    }
  }
  if {$registers} {
    lappend leaves $net
  }
}
puts "cts_post: [llength $leaves] leaf nets on the ungated clk_core tree"

# Hang each SRAM clock pin on the nearest leaf buffer that has no SRAM yet
set used {}
foreach pin $::clock_macro_pins {
  lassign $pin inst_name term_name
  set iterm [[$block findInst $inst_name] findITerm $term_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net $leaves {
    if {[$net getName] in $used} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  $iterm connect $best
  lappend used [$best getName]
  puts [format "cts_post: %s/%s on %s, %.1f um from its driver" $inst_name $term_name [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Keep repair and resizing off the spare flops, now that they are sinks of the tree
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_*_flop [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "cts_post: $spare_flops spare flops on the tree, kept from repair"

# Time ports from the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# hang the clock gates at their levels of the tree
source $::env(FLOW_DIR)/gate_levels.tcl

# Repair and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
