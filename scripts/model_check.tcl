# Timing models against flat timing

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set corners {SS TT FF}
set sides {flat model}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ports and the clock that times each
set inputs {
  pt_valid clk_core  pt_data[0] clk_core  pt_data[48] clk_core
  ex_ready clk_core
  hsel hclk  hwrite hclk  haddr[2] hclk
  scan_en clk_core  scan_in[0] clk_core
  rst_core_n clk_core
}
set outputs {
  pt_ready clk_core
  ex_valid clk_core  ex_data[0] clk_core  ex_last clk_core
  hrdata[0] hclk  hrdata[31] hclk
  scan_out[0] clk_core  scan_out[15] hclk
}
set outputs [concat $outputs [setting MODEL_CHECK_OUTPUTS ""]]
set input_figures {setup hold capture_latency}
set output_figures {max min launch_latency max_underated min_underated}
set clock_figures {earliest mean latest tree_min tree_max}

set design [setting MODEL_CHECK_DESIGN ""]
set sdc [setting MODEL_CHECK_SDC ""]
set views [setting MODEL_CHECK_VIEWS [file join $root build views]]
set platform [setting PLATFORM_DIR [file join $root build platform asap7]]
set out [setting MODEL_CHECK_DIR [file join $root build model_check]]

if {![info exists ::env(MODEL_CHECK_SIDE)]} {
  file mkdir $out

  # Check the inputs before timing anything
  set missing {}
  foreach {name path} [list design $design constraints $sdc] {
    if {$path eq "" || ![file isfile $path]} {
      lappend missing "$name '$path'"
    }
  }
  foreach corner $corners {
    set lib [file join $views worsted_omb_[string tolower $corner].lib]
    if {![file isfile $lib]} {
      lappend missing "$corner model '$lib'"
    }
  }
  if {[llength $missing]} {
    foreach item $missing {
      puts "model_check: missing $item"
    }
    puts "model_check: FAIL"
    exit 1
  }

  # Time each side at each corner in a session of its own, one after the other
  set failures 0
  foreach corner $corners {
    foreach side $sides {
      set ::env(MODEL_CHECK_CORNER) $corner
      set ::env(MODEL_CHECK_SIDE) $side
      set log [file join $out ${side}_[string tolower $corner].log]
      puts "model_check: timing $side at $corner, log in $log"
      if {[catch {exec [info nameofexecutable] -exit -no_init $script >& $log} message]} {
        puts "model_check: $side session at $corner failed: [lindex [split [string trim $message] \n] end]"
        incr failures
      }
      set handle [open $log]
      foreach line [split [read $handle] \n] {
        if {[regexp {^model_check: figure (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> found_side found_corner port kind value]} {
          set figure($found_side,$found_corner,$port,$kind) $value
        } elseif {[regexp {^model_check: figure } $line]} {
          puts "model_check: unparsed line in $log: $line"
          incr failures
        }
      }
      close $handle
    }
  }
  unset ::env(MODEL_CHECK_CORNER) ::env(MODEL_CHECK_SIDE)

  # List the rows of the table, and the figures that the two sides give alike
  set rows {}
  foreach corner $corners {
    foreach {port clock} $inputs {
      foreach kind $input_figures {
        lappend rows $corner $port $kind
      }
    }
    foreach {port clock} $outputs {
      foreach kind $output_figures {
        lappend rows $corner $port $kind
      }
    }
    foreach clock {clk_core hclk} {
      foreach kind $clock_figures {
        lappend rows $corner $clock $kind
      }
    }
  }
  set compared {setup hold max_underated min_underated tree_min tree_max}
  set tolerance 1.0

  # Tabulate the figures and mark like figures that differ. A figure that a session did not print fails the check.
  set differing 0
  set table [open [file join $out model_check.txt] w]
  set header [format "%-6s %-12s %-16s %10s %10s %10s" corner port figure flat model model-flat]
  puts $header
  puts $table $header
  foreach {corner port kind} $rows {
    set values {}
    foreach side $sides {
      if {[info exists figure($side,$corner,$port,$kind)]} {
        lappend values $figure($side,$corner,$port,$kind)
      } else {
        lappend values missing
        incr failures
      }
    }
    lassign $values flat model
    set difference -
    set mark ""
    if {[string is double -strict $flat] && [string is double -strict $model]} {
      set difference [format %.1f [expr {$model - $flat}]]
      if {$kind in $compared && abs($model - $flat) > $tolerance} {
        set mark " *"
        incr differing
      }
    }
    set line [format "%-6s %-12s %-16s %10s %10s %10s%s" $corner $port $kind $flat $model $difference $mark]
    puts $line
    puts $table $line
  }
  close $table
  puts "model_check: table in [file join $out model_check.txt], $differing figures differ by more than $tolerance ps (*), $failures failures"
  exit [expr {$failures ? 1 : 0}]
}

set corner $::env(MODEL_CHECK_CORNER)
set side $::env(MODEL_CHECK_SIDE)

# print one figure in ps, or none where no path is timed
proc figure {port kind value} {
  if {$value ne "none"} {
    set value [format %.1f $value]
  }
  puts "model_check: figure $::side $::corner $port $kind $value"
}

proc ps {seconds} {
  expr {1e12 * $seconds}
}

# earliest and latest arrival of a clock at its register clock pins
proc sink_range {clock} {
  set early {}
  set late {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

# time every port from and to its clock's edge at the port, with no budget
proc time_ports {inputs outputs suffix} {
  foreach {port clock} $inputs {
    set_input_delay 0 -clock $clock [get_ports $port]
  }
  foreach {port clock} $outputs {
    set_output_delay 0 -clock $clock [get_ports $port]
  }

  if {$suffix eq ""} {
    foreach {port clock} $inputs {
      set setup [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
      set hold [lindex [find_timing_paths -from [get_ports $port] -path_delay min] 0]
      if {$setup eq "" || [$setup is_unconstrained]} {
        figure $port setup none
        figure $port capture_latency none
      } else {
        set latency [ps [$setup target_clk_delay]]
        figure $port setup [expr {[ps [$setup data_arrival_time]] - $latency + [ps [$setup margin]]}]
        figure $port capture_latency $latency
      }
      if {$hold eq "" || [$hold is_unconstrained]} {
        figure $port hold none
      } else {
        figure $port hold [expr {[ps [$hold target_clk_delay]] + [ps [$hold margin]] - [ps [$hold data_arrival_time]]}]
      }
    }
  }

  foreach {port clock} $outputs {
    foreach limit {max min} {
      set end [lindex [find_timing_paths -to [get_ports $port] -path_delay $limit] 0]
      if {$end eq "" || [$end is_unconstrained]} {
        figure $port $limit$suffix none
        if {$limit eq "max" && $suffix eq ""} {
          figure $port launch_latency none
        }
        continue
      }
      figure $port $limit$suffix [ps [$end data_arrival_time]]
      if {$limit eq "max" && $suffix eq ""} {
        # The path lists its pins from the end, so the launch clock pin follows the startpoint.
        set pins [[$end path] pins]
        set start [lsearch -exact [lmap pin $pins {get_full_name $pin}] [get_full_name [$end startpoint]]]
        set clock_pin [lindex $pins [expr {$start + 1}]]
        if {$start < 0 || $clock_pin eq ""} {
          figure $port launch_latency none
        } else {
          figure $port launch_latency [get_property $clock_pin arrival_max_rise]
        }
      }
    }
  }
}

if {$side eq "flat"} {
  # Read the routed layout with its extracted wires and the constraints of the timing models
  source [file join $root flow platform libraries.tcl]
  foreach library [corner_libraries $platform $corner] {
    read_liberty $library
  }
  read_db $design
  source [file join $root flow platform layer_rc.tcl]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file join $out flat_[string tolower $corner].spef]
  write_spef $spef
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # Measure the clock at its register sinks, SRAMs included
  foreach clock {clk_core hclk} {
    lassign [sink_range $clock] early late
    figure $clock earliest $early
    figure $clock mean [mean_clock_arrival $clock]
    figure $clock latest $late
  }

  time_ports $inputs $outputs ""

  # Time the clock and the outputs again without the derates, which the models leave out of their delay arcs
  unset_timing_derate
  foreach clock {clk_core hclk} {
    lassign [sink_range $clock] early late
    figure $clock tree_min $early
    figure $clock tree_max $late
  }
  time_ports {} $outputs _underated
  file delete $spef
} else {
  # Read the model as one cell of a top that wires every pin to a port
  set lib [file join $views worsted_omb_[string tolower $corner].lib]
  read_liberty $lib
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set ports {}
  set bits {}
  foreach {-> name direction} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction : (\w+);} $text] {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      dict set ports $bus $direction
      dict lappend bits $bus $bit
    } else {
      dict set ports $name $direction
    }
  }
  set declarations {}
  set connections {}
  dict for {name direction} $ports {
    set range ""
    if {[dict exists $bits $name]} {
      set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
    }
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
  set top [file join $out top_[string tolower $corner].v]
  set handle [open $top w]
  puts $handle "module top([join [dict keys $ports] {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  worsted_omb u_block([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $top
  link_design top

  # Give the top the block's clocks and output load, with no derates
  create_clock -name clk_core -period 750.0 [get_ports clk_core]
  create_clock -name hclk -period 2500 [get_ports hclk]
  set_propagated_clock [all_clocks]
  set_load 10 [all_outputs]

  # Read the clock tree arcs of each clock pin at zero transition
  foreach clock {clk_core hclk} {
    foreach kind {earliest mean latest} {
      figure $clock $kind none
    }
    foreach {kind type} {tree_min min_clock_tree_path tree_max max_clock_tree_path} {
      set pattern [format {pin\("%s"\).*?timing_type : %s;\s*cell_rise\(\w+\) \{\s*values\("([-0-9.e]+),} $clock $type]
      if {[regexp $pattern $text -> value]} {
        figure $clock $kind $value
      } else {
        figure $clock $kind none
      }
    }
  }

  time_ports $inputs $outputs ""
  time_ports {} $outputs _underated
}
