# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 15
set hclk_chain 15

# Follow a clock pin back through buffers and clock gates to its port
proc clock_source {net} {
  upvar #0 clock_of_net clock_of_net
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  if {[info exists clock_of_net($name)]} {
    return $clock_of_net($name)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$source ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set source [clock_source [[$driver findITerm CLK] getNet]]
    } else {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          set source [clock_source [$input getNet]]
          break
        }
      }
    }
  }
  set clock_of_net($name) $source
  return $source
}

# Order flops in columns that alternate up and down, so a chain starts and ends at the south
proc serpentine {flops dbu} {
  set xs {}
  foreach flop $flops {
    lappend xs [lindex [$flop getLocation] 0]
  }
  set x_low [tcl::mathfunc::min {*}$xs]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $x_low + 1}]
  set columns [expr {max(2, 2 * round($width / (6.0 * $dbu)))}]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set column [expr {min($columns - 1, ($x - $x_low) * $columns / $width)}]
    if {$column % 2} {
      set y [expr {-$y}]
    }
    lappend keyed [list $column $y $x $flop]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $ordered {lindex $entry 3}]
}

# Disconnect a port's drivers and delete the logic left without loads
proc remove_drivers {net} {
  set dead {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      lappend dead [$iterm getInst]
    }
  }
  while {[llength $dead]} {
    set dead [lassign $dead inst]
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loaded 1
      }
    }
    if {$loaded} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    puts "scan_stitch: removing [[$inst getMaster] getName] [$inst getName]"
    odb::dbInst_destroy $inst
    foreach input $inputs {
      set loads 0
      foreach iterm [$input getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$input getBTerms]] == 0} {
        foreach iterm [$input getITerms] {
          $iterm disconnect
          lappend dead [$iterm getInst]
        }
        odb::dbNet_destroy $input
      }
    }
  }
}

# Return the net of a port, making one if the port has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Sort the scan flops by clock, leaving the spare flops off the chains with their inputs tied
array unset ::clock_of_net
set flops(clk_core) {}
set flops(hclk) {}
set plain {}
set spares {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    if {[string match SDFH* $master]} {
      lappend spares [list [$inst getName] [clock_source [[$inst findITerm CLK] getNet]]]
    }
  } elseif {[string match SDFH* $master]} {
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {![info exists flops($clock)]} {
      error "scan_stitch: [$inst getName] is clocked by '$clock', not clk_core or hclk"
    }
    lappend flops($clock) $inst
  } elseif {[string match DFF* $master] || [string match SDF* $master]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  error "scan_stitch: [llength $plain] flops have no scan twin, such as [lindex $plain 0]"
}
puts "scan_stitch: [llength $flops(clk_core)] clk_core flops, [llength $flops(hclk)] hclk flops, [llength $spares] spare flops left out"

# Cut the clk_core flops into stripes of equal count, west to east
set by_x [lsort -integer -index 0 [lmap flop $flops(clk_core) {list [lindex [$flop getLocation] 0] $flop}]]
set total [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  set members($chain) [serpentine [lmap entry [lrange $by_x $first $last] {lindex $entry 1}] $dbu]
  set clock_of_chain($chain) clk_core
}
set members($hclk_chain) [serpentine $flops(hclk) $dbu]
set clock_of_chain($hclk_chain) hclk

# Keep a synchronizer's first stage off the end of a chain, where it would drive scan_out
set first_stage {(^|[./])u_\w*(sync|reset)\w*[./]stage1\M}
for {set chain 0} {$chain <= $hclk_chain} {incr chain} {
  set order $members($chain)
  for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
    if {![regexp $first_stage [[lindex $order $index] getName]]} {
      break
    }
  }
  set members($chain) [concat [lreplace $order $index $index] [list [lindex $order $index]]]
}

# Choose the buffer that drives each scan_out port
set buffer_master ""
if {[info exists ::env(MIN_BUF_CELL_AND_PORTS)]} {
  set buffer_master [[ord::get_db] findMaster [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]]
}
if {$buffer_master eq "" || $buffer_master eq "NULL"} {
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
}

# Stitch every chain from its scan_in port to its scan_out port
set scan_en [port_net $block scan_en]
set chains_file [expr {[info exists ::env(SCAN_CHAINS_FILE)] ? $::env(SCAN_CHAINS_FILE) : "$::env(RESULTS_DIR)/scan_chains.txt"}]
set listing [open $chains_file w]
puts $listing "# chain position instance clock"
for {set chain 0} {$chain <= $hclk_chain} {incr chain} {
  set previous [port_net $block "scan_in\[$chain\]"]
  set position 0
  foreach flop $members($chain) {
    foreach term {SI SE} net [list $previous $scan_en] {
      set iterm [$flop findITerm $term]
      $iterm disconnect
      $iterm connect $net
    }
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
      [$flop findITerm QN] connect $previous
    }
    puts $listing "$chain $position [string map {\\ {}} [$flop getName]] $clock_of_chain($chain)"
    incr position
  }

  set output [port_net $block "scan_out\[$chain\]"]
  remove_drivers $output
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  $buffer setLocation {*}[[lindex $members($chain) end] getLocation]
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $previous
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  puts "scan_stitch: chain $chain, $clock_of_chain($chain), [llength $members($chain)] flops, ends on [[lindex $members($chain) end] getName]"
}
foreach spare $spares {
  lassign $spare name clock
  puts $listing "spare - $name $clock"
}
close $listing
puts "scan_stitch: chain order written to $chains_file"
