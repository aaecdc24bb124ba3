# Post-route ECO

set platform $::env(PLATFORM_DIR)
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir
source $::env(FLOW_DIR)/platform/margins.tcl
set hold_target [dict get $stage_hold_margin eco_target]
set hold_margin [dict get $stage_hold_margin eco]
set setup_margin [dict get $stage_setup_margin eco]
set modes {func shift capture}
set corners {SS FF}

source $::env(FLOW_DIR)/platform/libraries.tcl

# Extract the routed wires and hand them to every scene.
proc extract {platform eco_dir name} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $eco_dir/$name.spef
  read_spef -name $name $eco_dir/$name.spef
}

# worst setup and hold slack of each scene, in ps
proc scene_slacks {modes corners} {
  set slacks {}
  foreach mode $modes {
    foreach corner $corners {
      set scene ${mode}_$corner
      set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] max]}]
      set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] min]}]
      dict set slacks $scene [list $setup $hold]
    }
  }
  return $slacks
}

proc report_slacks {label slacks} {
  set lines {}
  dict for {scene values} $slacks {
    lassign $values setup hold
    lappend lines [format "eco: %-7s %-11s setup %8.2f ps, hold %8.2f ps" $label $scene $setup $hold]
  }
  puts [join $lines \n]
  return $lines
}

# cell names and masters, to find what the repair changed
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# read the libraries, the routed layout and the three modes
foreach corner $corners {
  set libraries($corner) [corner_libraries $platform $corner]
  foreach library $libraries($corner) {
    read_liberty $library
  }
}
read_db $::env(IN_DB)
source $::env(FLOW_DIR)/platform/layer_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

# extract and set up the scenes of each mode at each corner
set step $::env(ECO_STEP)
set spef [dict get {repair before report after} $step]
extract $platform $eco_dir $spef
foreach mode $modes {
  set_mode $mode
}
foreach mode $modes {
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner) -spef $spef
  }
}

# Read the mode constraints only now, so that the port budgets count from the reference pin of the
# extracted clock tree. Read before extraction, they took it from unloaded wires.
foreach mode $modes {
  set_mode $mode
  set ::clock_tree_built 1
  read_sdc $::env(SDC_DIR)/${mode}_mode.sdc
  set_propagated_clock [all_clocks]
}
set slacks [scene_slacks $modes $corners]
set lines [report_slacks $spef $slacks]
set setup_worst [tcl::mathfunc::min {*}[lmap values [dict values $slacks] {lindex $values 0}]]
set hold_worst [tcl::mathfunc::min {*}[lmap values [dict values $slacks] {lindex $values 1}]]

# The report step writes the figures and the worst paths of each scene, and fails on a violation.
if {$step eq "report"} {
  set summary [format "eco: worst setup %.2f ps, worst hold %.2f ps, hold target %.1f ps %s" $setup_worst $hold_worst \
    $hold_target [expr {$hold_worst >= $hold_target ? "met" : "missed"}]]
  set report [open $eco_dir/eco_timing.rpt w]
  puts $report [join [concat $lines [list $summary]] \n]
  foreach scene [dict keys $slacks] {
    with_output_to_variable paths {
      report_checks -scenes $scene -path_delay max -group_path_count 3 -format end
      report_checks -scenes $scene -path_delay min -group_path_count 3 -format end
    }
    puts $report "\n$scene\n$paths"
  }
  close $report
  puts $summary
  if {$setup_worst < 0 || $hold_worst < 0} {
    puts "eco: FAIL, a scene violates setup or hold"
    exit 1
  }
  puts "eco: PASS"
  exit
}

# A layout that meets its targets is passed on unchanged.
if {$setup_worst >= 0 && $hold_worst >= $hold_target} {
  puts [format "eco: targets met (setup %.2f ps, hold %.2f ps against %.1f ps), no change" $setup_worst $hold_worst $hold_target]
  write_db $::env(OUT_DB)
  exit
}
puts [format "eco: setup %.2f ps, hold %.2f ps against a target of %.1f ps, repairing" $setup_worst $hold_worst $hold_target]

# repair setup, then hold, on the extracted wires
remove_fillers
set masters_before [cell_masters]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
if {$setup_worst < 0} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# Legalize only the new and resized cells: every other cell is locked where it was routed.
set masters_after [cell_masters]
set touched {}
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [dict get $masters_after $name]} {
    lappend touched $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# list the changes
set added [llength [lmap inst $touched {expr {[dict exists $masters_before [$inst getName]] ? [continue] : 1}}]]
set resized [expr {[llength $touched] - $added}]
set removed [llength [lmap name [dict keys $masters_before] {expr {[dict exists $masters_after $name] ? [continue] : $name}}]]
puts "eco: $added cells added, $resized resized, $removed removed"
set changes [open $eco_dir/changes.txt w]
foreach inst $touched {
  set name [$inst getName]
  if {[dict exists $masters_before $name]} {
    puts $changes "resized $name [dict get $masters_before $name] [dict get $masters_after $name]"
  } else {
    puts $changes "added $name [dict get $masters_after $name]"
  }
}
close $changes

# Take the wires off every net of a changed cell, so that the router connects them anew.
set nets {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets to route again"

# route the touched nets, then fill the rows again
global_route -end_incremental
detailed_route -output_drc $eco_dir/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The router writes its violations to the report; an ECO that leaves any fails.
if {[file size $eco_dir/eco_drc.rpt] > 0} {
  error "eco: detailed routing left violations, see $eco_dir/eco_drc.rpt"
}

write_db $::env(OUT_DB)
