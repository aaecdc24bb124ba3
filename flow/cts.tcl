# Clock trunk and tree set-up

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_cells [list]
set list_file [open [file join [file dirname [info script]] platform clock_buffers.txt]]
foreach line [split [read $list_file] "\n"] {
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line ne ""} {
    lappend buffer_cells $line
  }
}
close $list_file

# Estimate clock wires on M5, which is nearer the routed tree than the platform figure
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree, so that they are not balanced as a separate macro tree
set core_net [[$block findBTerm clk_core] getNet]
set ::clock_macro_pins {}
foreach iterm [$core_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::clock_macro_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $::clock_macro_pins] SRAM clock pins taken off clk_core"

# Find the clock gates of both clocks. Each stays a sink of its clock's tree, and the tree builder counts the
# gate and the tree behind it when it balances.
set ::clock_gate_pins {}
set gated_nets {}
foreach clock {clk_core hclk} {
  set clock_net [[$block findBTerm $clock] getNet]
  foreach iterm [$clock_net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend ::clock_gate_pins [list $clock [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      lappend gated_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    }
  }
}
puts "cts: [llength $::clock_gate_pins] clock gates on clk_core and hclk"

# Place each SRAM's gate beside the macro's clock pin and legalize, so that the gate drives the pin over a
# short wire. Left to the placer, a pointer bank's gate stood by its enable's logic, and the pin saw a slew
# of up to 260 ps at SS.
set moved 0
foreach name $gated_nets {
  set net [$block findNet $name]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] != 1 || ![[[[lindex $pins 0] getInst] getMaster] isBlock]} {
    continue
  }
  set pin [lindex $pins 0]
  set box [[$pin getInst] getBBox]
  lassign [$pin getAvgXY] found pin_x pin_y
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - 3 * $dbu}]
  } else {
    set x [expr {[$box xMax] + $dbu}]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setLocation $x $pin_y
      incr moved
    }
  }
}
detailed_placement
puts "cts: $moved SRAM gates placed beside their macros' clock pins"

# Find the root at the centroid of the clk_core sinks
set sinks {}
set x_sum 0
set y_sum 0
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    incr x_sum $x
    incr y_sum $y
    lappend sinks $iterm
  }
}
set root_x [expr {$x_sum / [llength $sinks]}]
set root_y [expr {$y_sum / [llength $sinks]}]
lassign [[$block findBTerm clk_core] getFirstPinLocation] found pin_x pin_y
puts [format "cts: %d clk_core sinks, pin at (%.1f, %.1f) um, root at (%.1f, %.1f) um" [llength $sinks] \
  [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}] [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]

# Place trunk buffers north from the pin to the root's row, then east to the root
set trunk_pitch [expr {60 * $dbu}]
set north [expr {abs($root_y - $pin_y)}]
set length [expr {$north + abs($root_x - $pin_x)}]
set stops [expr {max(1, int(ceil(double($length) / $trunk_pitch)))}]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set driver_net $core_net
set ::clock_trunk_nets [list [$core_net getName]]
for {set stop 1} {$stop <= $stops} {incr stop} {
  set travelled [expr {$length * $stop / $stops}]
  if {$travelled <= $north} {
    set x $pin_x
    set y [expr {$pin_y + ($root_y > $pin_y ? 1 : -1) * $travelled}]
  } else {
    set x [expr {$pin_x + ($root_x > $pin_x ? 1 : -1) * ($travelled - $north)}]
    set y $root_y
  }
  set buffer [odb::dbInst_create $block $trunk_master "clk_core_trunk_buffer_$stop"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block [expr {$stop == $stops ? "clk_core_root" : "clk_core_trunk_$stop"}]]
  $output setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $driver_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  set driver_net $output
  if {$stop < $stops} {
    lappend ::clock_trunk_nets [$output getName]
  }
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $driver_net
}
puts "cts: trunk of $stops [$trunk_master getName] to clk_core_root"

# Route the trunk at double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach name $::clock_trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
source_env_var_if_exists CLOCK_TRUNK_TCL

# Build the trees behind the register gates first, from each gate straight into sink clusters, so that a gate
# and its subtree take two cells and can hang low in the tree near their registers. A gate that drives one
# SRAM clock pin needs no tree.
set register_gated_nets {}
foreach name $gated_nets {
  if {[llength [[$block findNet $name] getITerms]] > 2} {
    lappend register_gated_nets $name
  }
}
puts "cts: trees behind [llength $register_gated_nets] register gates"
clock_tree_synthesis -clk_nets $register_gated_nets -buf_list $buffer_cells -sink_clustering_enable \
  -sink_clustering_size 40 -sink_clustering_max_diameter 40 -repair_clock_nets -max_skew 20

# Build the trees below the root and on hclk, through the gates
set tree_nets [list clk_core_root [[[$block findBTerm hclk] getNet] getName]]
puts "cts: trees on $tree_nets"
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -buf_list $buffer_cells -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable -balance_levels -repair_clock_nets -max_skew 40]
