# ECO 1 placement and routing

set platform $::env(PLATFORM_DIR)
set out_dir $::env(ECO1_DIR)
file mkdir $out_dir
source $::env(FLOW_DIR)/platform/margins.tcl
source $::env(FLOW_DIR)/platform/libraries.tcl
set hold_target [dict get $stage_hold_margin eco_target]
set hold_aim [dict get $stage_hold_margin eco]
set hold_buffer BUFx2_ASAP7_75t_R
set repair_rounds 3
set modes {func shift capture}
set corners {SS FF}
set hclk_chain 15

# read the libraries, the release layout and the three modes
foreach corner $corners {
  set libraries($corner) [corner_libraries $platform $corner]
  foreach library $libraries($corner) {
    read_liberty $library
  }
}
read_db $::env(IN_DB)
source $::env(FLOW_DIR)/platform/layer_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
foreach mode $modes {
  set_mode $mode
  set ::clock_tree_built 1
  read_sdc $::env(SDC_DIR)/${mode}_mode.sdc
  set_propagated_clock [all_clocks]
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO1_PATCH)

# Record the start cells, and lock those that are placed for the whole ECO, repairs included.
set start_cells {}
set start_locations {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match FILLER* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend start_locations [$inst getName] [$inst getLocation]
  }
}

proc eco_net {block ref} {
  lassign $ref kind name
  set net [$block findNet $name]
  if {$kind eq "old"} {
    if {$net eq "NULL"} {
      error "eco1: the layout has no net $name"
    }
  } elseif {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Follow a clock pin back through buffers to its port; a clock gate on the way makes it gated.
proc clock_root {net} {
  global clock_root_of
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  if {[info exists clock_root_of($name)]} {
    return $clock_root_of($name)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$root ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set root gated
    } else {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          set root [clock_root [$input getNet]]
          break
        }
      }
    }
  }
  set clock_root_of($name) $root
  return $root
}

# open the routing session with the fillers out
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# build the new gates and registers
set new_insts {}
foreach cell [concat $eco_cells $eco_registers] {
  lassign $cell name master pins
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "eco1: no cell $master"
  }
  set inst [odb::dbInst_create $block $lib_master $name]
  foreach {pin ref} $pins {
    [$inst findITerm $pin] connect [eco_net $block $ref]
  }
  lappend new_insts $inst
}
set new_registers [lrange $new_insts [llength $eco_cells] end]
puts "eco1: [llength $eco_cells] gates and [llength $new_registers] registers built"

# Connect the changed registers to their new cones, then take away what the old cones leave without loads.
set unloaded {}
set rerouted {}
foreach rewire $eco_rewired {
  lassign $rewire name pin ref
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: the layout has no register $name"
  }
  set iterm [$inst findITerm $pin]
  lappend unloaded [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $block $ref]
}
set removed {}
while {[llength $unloaded]} {
  set unloaded [lassign $unloaded net]
  if {[load_count $net] > 0} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  foreach driver $drivers {
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDFH|DFF|ICG|fakeram)} $master]} {
      continue
    }
    set busy 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && [load_count [$iterm getNet]] > 0} {
        set busy 1
      }
    }
    if {$busy} {
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed [list [$driver getName] $master]
    odb::dbInst_destroy $driver
    foreach input $inputs {
      if {[lsearch -exact $unloaded $input] < 0} {
        lappend unloaded $input
      }
      dict set rerouted [$input getName] 1
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco1: [llength $removed] gates of the old cones removed"

# Start each new cell at the mean of the cells that it connects to, drivers of wide nets only.
set anchors {}
set sum_x 0
set sum_y 0
set count 0
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {[lsearch -exact $new_insts $peer] >= 0} {
        continue
      }
      if {[llength [$net getITerms]] > 12 && ![$other isOutputSignal]} {
        continue
      }
      lassign [center $peer] x y
      dict lappend anchors [$inst getName] [list $x $y]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
}
set middle [list [expr {$sum_x / max(1, $count)}] [expr {$sum_y / max(1, $count)}]]
set position {}
foreach inst $new_insts {
  dict set position [$inst getName] $middle
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_insts {
    set points [expr {[dict exists $anchors [$inst getName]] ? [dict get $anchors [$inst getName]] : {}}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer ne $inst && [lsearch -exact $new_insts $peer] >= 0} {
          lappend points [dict get $position [$peer getName]]
        }
      }
    }
    if {[llength $points]} {
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      dict set position [$inst getName] [list $x $y]
    }
  }
}
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Legalize the given cells, with every other cell locked.
proc legalize {movable} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $movable $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize $new_insts
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  set moved [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]
  if {$moved > 20} {
    puts [format "eco1: %s placed %.1f um from its start" [$inst getName] $moved]
  }
}

# Clock each new register from the nearest leaf of ungated clk_core, with that register's scan enable.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $new_registers $inst] < 0} {
    lappend flops $inst
  }
}
set clock_sinks {}
foreach register $new_registers {
  set best ""
  set best_distance 0
  set here [center $register]
  foreach flop $flops {
    set gap [distance $here [center $flop]]
    if {($best eq "" || $gap < $best_distance) && [clock_root [[$flop findITerm CLK] getNet]] eq "clk_core"} {
      set best $flop
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "eco1: no register on ungated clk_core"
  }
  set clock_net [[$best findITerm CLK] getNet]
  [$register findITerm CLK] connect $clock_net
  [$register findITerm SE] connect [[$best findITerm SE] getNet]
  lappend clock_sinks [list [$register getName] [$clock_net getName] [$best getName]]
  puts [format "eco1: %s clocked by %s, beside %s (%.1f um)" [$register getName] [$clock_net getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}

# read the release chains
set chain_file [open $::env(SCAN_CHAINS_IN)]
set header ""
foreach line [split [read $chain_file] "\n"] {
  if {[string match "#*" $line]} {
    set header $line
    continue
  }
  if {[llength $line] == 4} {
    lassign $line chain position name clock
    lappend chain_members($chain) $name
    set chain_clock($chain) $clock
  }
}
close $chain_file
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

# Stitch each new register into the nearest clk_core chain, after the nearest member, taking its place on the
# hop to the next member, so that the hop's hold buffers stay in front of it.
set chain_edits {}
foreach register $new_registers {
  set here [center $register]
  set best ""
  foreach chain [lsort -integer [array names chain_members]] {
    if {$chain == $hclk_chain || $chain_clock($chain) ne "clk_core"} {
      continue
    }
    set index 0
    foreach name $chain_members($chain) {
      set gap [distance $here [center [dict get $by_name $name]]]
      if {$best eq "" || $gap < [lindex $best 2]} {
        set best [list $chain $index $gap]
      }
      incr index
    }
  }
  lassign $best chain index gap
  set members $chain_members($chain)
  if {$index + 1 < [llength $members]} {
    set next [[dict get $by_name [lindex $members [expr {$index + 1}]]] findITerm SI]
  } else {
    set next [[$block findInst "scan_out_buffer_$chain"] findITerm A]
  }
  set hop [$next getNet]
  $next disconnect
  $next connect [[$register findITerm QN] getNet]
  [$register findITerm SI] connect $hop
  dict set rerouted [$hop getName] 1
  set name [string map {\\ {}} [$register getName]]
  set chain_members($chain) [linsert $members [expr {$index + 1}] $name]
  dict set by_name $name $register
  lappend chain_edits [list $chain [expr {$index + 1}] $name [lindex $members $index]]
  puts [format "eco1: %s joins chain %d after %s (%.1f um)" $name $chain [lindex $members $index] [expr {$gap / double($dbu)}]]
}
set chain_file [open $out_dir/scan_chains.txt w]
puts $chain_file $header
foreach chain [lsort -integer [array names chain_members]] {
  set position 0
  foreach name $chain_members($chain) {
    puts $chain_file "$chain $position $name $chain_clock($chain)"
    incr position
  }
}
close $chain_file

# Take the wires off the nets that lost a pin; nets that only gained pins keep theirs.
proc clear_wires {block names} {
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
clear_wires $block [dict keys $rerouted]

# route the patch, then fill the rows again
proc route_patch {out_dir round} {
  global_route -end_incremental
  detailed_route -output_drc $out_dir/route_drc_$round.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  if {[file exists $out_dir/route_drc_$round.rpt] && [file size $out_dir/route_drc_$round.rpt] > 0} {
    error "eco1: detailed routing left violations, see $out_dir/route_drc_$round.rpt"
  }
}
route_patch $out_dir 1

# Extract the routed wires and time every scene.
proc extract_and_time {platform out_dir round modes corners libraries_name} {
  upvar #0 $libraries_name libraries
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out_dir/eco1_$round.spef
  read_spef -name eco1 $out_dir/eco1_$round.spef
  if {$round == 1} {
    foreach mode $modes {
      foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner) -spef eco1
      }
    }
  }
}

# the scan pin that each new register drives
set ends {}
foreach register $new_registers {
  foreach term {D SI} {
    lappend ends [$register findITerm $term]
  }
  set loads {}
  foreach iterm [[[$register findITerm QN] getNet] getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {SI A} && [$iterm getInst] ne $register} {
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match SDFH* $master] || [string match "scan_out_buffer_*" [[$iterm getInst] getName]]} {
        lappend ends $iterm
      }
    }
  }
}
foreach rewire $eco_rewired {
  lappend ends [[$block findInst [lindex $rewire 0]] findITerm [lindex $rewire 1]]
}

# worst setup and hold slack of each end over every scene, in ps
proc end_slacks {ends} {
  set slacks {}
  foreach iterm $ends {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [get_pins $name]
    lappend slacks [list $iterm $name [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  return $slacks
}

# Mend the patch's own ends: setup by resizing and buffering the patch alone, hold by a buffer in front of the end.
set hold_buffers {}
set setup_margin [dict get $stage_setup_margin eco]
for {set round 1} {1} {incr round} {
  extract_and_time $platform $out_dir $round $modes $corners libraries
  set late {}
  set early {}
  foreach entry [end_slacks $ends] {
    lassign $entry iterm name setup hold
    puts [format "eco1: round %d, %-60s setup %8.2f ps, hold %8.2f ps" $round $name $setup $hold]
    if {$setup < $setup_margin} {
      lappend late $name
      with_output_to_variable path {
        report_checks -to [get_pins $name] -path_delay max -format full_clock_expanded -fields {fanout cap slew}
      }
      puts $path
    } elseif {$hold < $hold_aim} {
      lappend early [list $iterm $name $hold]
    }
  }
  if {[llength $late] == 0 && [llength $early] == 0} {
    break
  }
  if {$round > $repair_rounds} {
    set short [lmap entry [end_slacks $ends] {expr {[lindex $entry 2] < 0 || [lindex $entry 3] < $hold_target ? [lindex $entry 1] : [continue]}}]
    if {[llength $short]} {
      error "eco1: [llength $short] patch ends miss setup or the hold target after $repair_rounds rounds"
    }
    puts "eco1: [llength $late] patch ends stay under the setup margin and [llength $early] under the hold aim, all met"
    break
  }
  remove_fillers
  global_route -start_incremental
  set movable {}

  # Only the patch's own cells may change in setup repair, with buffers on the nets that reach them.
  if {[llength $late]} {
    set patch_cells {}
    set patch_nets {}
    foreach inst [$block getInsts] {
      if {![dict exists $start_cells [$inst getName]] && ![string match FILLER* [$inst getName]]} {
        dict set patch_cells [$inst getName] [[$inst getMaster] getName]
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            dict set patch_nets [[$iterm getNet] getName] 1
          }
        }
      }
    }
    set frozen_cells [lmap inst [$block getInsts] {expr {[dict exists $patch_cells [$inst getName]] ? [continue] : [$inst getName]}}]
    set frozen_nets [lmap net [$block getNets] {expr {[dict exists $patch_nets [$net getName]] ? [continue] : [$net getName]}}]
    foreach name $frozen_cells {
      set_dont_touch [get_cells $name]
    }
    foreach name $frozen_nets {
      set_dont_touch [get_nets $name]
    }
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_cell_moves -skip_last_gasp \
      -skip_placing_again
    foreach name $frozen_cells {
      unset_dont_touch [get_cells $name]
    }
    foreach name $frozen_nets {
      unset_dont_touch [get_nets $name]
    }
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[string match FILLER* $name] || [dict exists $start_cells $name] && ![dict exists $patch_cells $name]} {
        continue
      }

      # Name what the repair adds as part of the patch.
      if {![dict exists $patch_cells $name] && ![string match eco1_* $name]} {
        $inst rename eco1_$name
        set name [$inst getName]
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match eco1_* [$net getName]]} {
            $net rename eco1_[$net getName]
          }
        }
      }
      if {![dict exists $patch_cells $name] || [dict get $patch_cells $name] ne [[$inst getMaster] getName]} {
        lappend movable $inst
        puts "eco1: setup repair changed $name to [[$inst getMaster] getName]"
      }
    }
  }

  # Put a hold buffer in front of each end that misses the aim, beside it.
  foreach entry $early {
    lassign $entry iterm name hold
    set index [llength $hold_buffers]
    lassign [center [$iterm getInst]] x y
    set buffer [insert_buffer -buffer_cell $hold_buffer -load_pins [list [get_pins $name]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco1_hold_$index -net_name eco1_hold_net_$index]
    set inst [$block findInst [get_full_name $buffer]]
    lappend movable $inst
    lappend hold_buffers [list [$inst getName] $name $hold]
    puts [format "eco1: hold buffer %s for %s (%.2f ps)" [$inst getName] $name $hold]
  }
  legalize $movable
  route_patch $out_dir [expr {$round + 1}]
}

foreach {name location} $start_locations {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# No start cell may have moved.
set moved {}
foreach {name location} $start_locations {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne $location} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "eco1: [llength $moved] start cells moved, such as [lindex $moved 0]"
}

# list what changed against the start
set changes [open $out_dir/changes.txt w]
set added_count 0
set moved_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $name]} {
    continue
  }
  if {![dict exists $start_cells $name]} {
    puts $changes "added $name $master"
    incr added_count
  } elseif {[dict get $start_cells $name] ne $master} {
    puts $changes "resized $name [dict get $start_cells $name] $master"
  }
}
foreach entry $removed {
  puts $changes "removed [lindex $entry 0] [lindex $entry 1]"
}
foreach entry $clock_sinks {
  puts $changes "clock_sink [lindex $entry 0] [lindex $entry 1]"
}
foreach entry $chain_edits {
  puts $changes "chain [lindex $entry 0] [lindex $entry 1] [lindex $entry 2] after [lindex $entry 3]"
}
foreach entry $hold_buffers {
  puts $changes "hold_buffer [lindex $entry 0] [lindex $entry 1]"
}
close $changes
puts "eco1: $added_count cells added, [llength $removed] removed, [llength $hold_buffers] hold buffers, [dict size $rerouted] nets cleared"

write_db $::env(OUT_DB)
puts "eco1: database written"
