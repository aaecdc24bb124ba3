# Clock insertion delay and skew

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set corners {SS TT FF}
set clocks {clk_core hclk}
set macros {fakeram7_128x64 fakeram_256x128}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design [setting CLOCK_REPORT_DESIGN ""]
set platform [setting PLATFORM_DIR [file join $root build platform asap7]]
set insertion_limit [setting CLOCK_REPORT_INSERTION 380]
set skew_limit [setting CLOCK_REPORT_SKEW 60]

if {![info exists ::env(CLOCK_REPORT_CORNER)]} {
  set out [setting CLOCK_REPORT_DIR [file join $root build clock_report]]
  file mkdir $out

  # Check the inputs before timing anything
  set missing {}
  if {$design eq "" || ![file isfile $design]} {
    lappend missing "design '$design' (CLOCK_REPORT_DESIGN)"
  }
  foreach corner $corners {
    set spef [setting CLOCK_REPORT_SPEF_$corner ""]
    if {$spef eq "" || ![file isfile $spef]} {
      lappend missing "$corner parasitics '$spef' (CLOCK_REPORT_SPEF_$corner)"
    }
  }
  if {[llength $missing]} {
    foreach item $missing {
      puts "clock_report: missing $item"
    }
    puts "clock_report: FAIL"
    exit 1
  }
  puts "clock_report: $design, insertion limit $insertion_limit ps, skew limit $skew_limit ps"

  # Time each corner in a session of its own, all three at once
  set runs {}
  foreach corner $corners {
    set ::env(CLOCK_REPORT_CORNER) $corner
    set log [file join $out clock_[string tolower $corner].log]
    lappend runs $corner $log [open |[list [info nameofexecutable] -exit -no_init $script >& $log] w]
    puts "clock_report: timing $corner, log in $log"
  }
  unset ::env(CLOCK_REPORT_CORNER)

  # Collect and judge the figures
  set failures 0
  set results 0
  puts [format "%-6s %-9s %10s %10s %7s  %s" corner clock "insertion" skew sinks result]
  foreach {corner log channel} $runs {
    if {[catch {close $channel} message]} {
      puts "clock_report: $corner session failed: [string trim $message]"
      incr failures
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    set found {}
    foreach {line clock insertion skew sinks} [regexp -all -inline -line {^clock_report: result (\S+) (\S+) (\S+) (\d+)$} $text] {
      lappend found $clock
      set verdict PASS
      if {$sinks == 0 || $insertion > $insertion_limit || $skew > $skew_limit} {
        set verdict FAIL
        incr failures
      }
      incr results
      puts [format "%-6s %-9s %7.1f ps %7.1f ps %7d  %s" $corner $clock $insertion $skew $sinks $verdict]
    }
    set gated 0
    set gated_failures 0
    set gated_insertion 0.0
    set gated_spread 0.0
    foreach {line clock gate insertion spread offset sinks} [regexp -all -inline -line \
        {^clock_report: gated (\S+) (\S+) (\S+) (\S+) (\S+) (\d+)$} $text] {
      incr gated
      if {$sinks == 0 || $insertion > $insertion_limit || $spread > $skew_limit} {
        puts [format "%-6s %-9s gated subtree %s: %d sinks, insertion %.1f ps, spread %.1f ps  FAIL" $corner $clock \
          $gate $sinks $insertion $spread]
        incr gated_failures
      }
      set gated_insertion [expr {max($gated_insertion, $insertion)}]
      set gated_spread [expr {max($gated_spread, $spread)}]
    }
    if {[regexp -line {^clock_report: gates (\d+)$} $text -> expected] && $expected == $gated} {
      puts [format "%-6s %-9s %7.1f ps %7.1f ps %7d  %s" $corner "gated" $gated_insertion $gated_spread $gated \
        [expr {$gated_failures ? "FAIL" : "PASS"}]]
      incr failures $gated_failures
      incr results
    } else {
      puts [format "%-6s %-9s %10s %10s %7s  %s" $corner gated - - - "FAIL (gated subtrees missing, see $log)"]
      incr failures
    }
    set macros_seen 0
    foreach {line macro arrival launch launch_count capture capture_count} [regexp -all -inline -line \
        {^clock_report: sram (\S+) (\S+) (\S+) (\d+) (\S+) (\d+)$} $text] {
      if {$launch_count == 0 || $capture_count == 0} {
        puts [format "%-6s SRAM %s: no registers traced  FAIL" $corner $macro]
        incr failures
        continue
      }
      puts [format "%-6s SRAM %-40s clock %6.1f ps, %+6.1f ps against its %d input registers, %+6.1f ps against its %d read registers" \
        $corner $macro $arrival $launch $launch_count $capture $capture_count]
      incr macros_seen
    }
    if {$macros_seen != 20} {
      puts [format "%-6s %d of 20 SRAM clocks compared with their registers  FAIL" $corner $macros_seen]
      incr failures
    }
    foreach clock $clocks {
      if {$clock ni $found} {
        puts [format "%-6s %-9s %10s %10s %7s  %s" $corner $clock - - - "FAIL (no result, see $log)"]
        incr failures
      }
    }
  }
  puts "clock_report: $results results, $failures failures"
  exit [expr {$failures ? 1 : 0}]
}

# Load one corner, in the library versions that the flow reads
set corner $::env(CLOCK_REPORT_CORNER)
source [file join [file dirname [file dirname [file normalize [info script]]]] flow platform libraries.tcl]
foreach library [corner_libraries $platform $corner] {
  read_liberty $library
}

if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef [lindex [glob $platform/lef/asap7_tech_*.lef] 0]
  foreach vt {L R SL} {
    read_lef [lindex [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef] 0]
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  read_def $design
}

# Propagate both clocks through the extracted tree
create_clock -name clk_core -period 750.0 [get_ports clk_core]
create_clock -name hclk -period 2500 [get_ports hclk]
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_REPORT_SPEF_$corner)

# Measure latency at every register and SRAM clock pin
foreach clock $clocks {
  report_clock_latency -clock $clock
  set late ""
  set early ""
  set sinks [all_registers -clock $clock -clock_pins]
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$late eq "" || $arrival > $late} {
      set late $arrival
      set late_pin [get_full_name $pin]
    }
    set arrival [get_property $pin arrival_min_rise]
    if {$early eq "" || $arrival < $early} {
      set early $arrival
      set early_pin [get_full_name $pin]
    }
  }
  if {[llength $sinks] == 0} {
    puts "clock_report: result $clock 0 0 0"
    continue
  }
  puts "clock_report: $clock latest at $late_pin ($late ps), earliest at $early_pin ($early ps)"
  puts [format "clock_report: result %s %.1f %.1f %d" $clock $late [expr {$late - $early}] [llength $sinks]]
}

# Measure every gated subtree: its latest arrival, the spread of its own sinks, and the offset of its mean from
# the mean of its clock's ungated registers
proc subtree_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} {
        lappend sinks [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
puts "clock_report: gates [llength $gates]"
set gated_pins {}
foreach inst $gates {
  set sinks [subtree_sinks [[$inst findITerm GCLK] getNet]]
  dict set gated_pins [$inst getName] $sinks
}
set behind {}
dict for {name sinks} $gated_pins {
  foreach pin $sinks {
    dict set behind [get_full_name $pin] 1
  }
}
foreach clock $clocks {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![dict exists $behind [get_full_name $pin]]} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  dict set ungated_mean $clock [expr {$count ? $sum / $count : 0.0}]
}
foreach inst $gates {
  set sinks [dict get $gated_pins [$inst getName]]
  set clock [get_full_name [lindex [get_property [get_pins "[$inst getName]/CLK"] clocks] 0]]
  if {[llength $sinks] == 0 || $clock eq ""} {
    puts "clock_report: gated - [$inst getName] 0 0 0 0"
    continue
  }
  set late {}
  set early {}
  set sum 0.0
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    if {$late eq "" || $arrival > $late} {
      set late $arrival
    }
    set arrival [get_property $pin arrival_min_rise]
    if {$early eq "" || $arrival < $early} {
      set early $arrival
    }
  }
  puts [format "clock_report: gated %s %s %.1f %.1f %.1f %d" $clock [$inst getName] $late [expr {$late - $early}] \
    [expr {$sum / [llength $sinks] - [dict get $ungated_mean $clock]}] [llength $sinks]]
}

# Compare each SRAM clock with the registers that drive its inputs, through buffers and inverters, and those that take its
# read data
proc input_register {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return ""
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

proc mean_clock_arrival {names} {
  if {[llength $names] == 0} {
    return 0.0
  }
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [get_property [get_pins "$name/CLK"] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $names]}]
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set launch {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      set register [input_register [$iterm getNet]]
      if {$register ne ""} {
        lappend launch $register
      }
    }
  }
  set capture {}
  set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    set register [get_full_name [get_cells -of_objects $pin]]
    if {[get_pins -quiet "$register/CLK"] ne ""} {
      lappend capture $register
    }
  }
  set launch [lsort -unique $launch]
  set capture [lsort -unique $capture]
  set arrival [get_property [get_pins "[$inst getName]/clk"] arrival_max_rise]
  puts [format "clock_report: sram %s %.1f %.1f %d %.1f %d" [$inst getName] $arrival \
    [expr {$arrival - [mean_clock_arrival $launch]}] [llength $launch] \
    [expr {$arrival - [mean_clock_arrival $capture]}] [llength $capture]]
}
