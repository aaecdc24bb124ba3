# Clock gate enable slack

# Times the enable pin of every clock gate at SS on the routed layout's extraction, for the SRAM gates apart.
set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow platform libraries.tcl]
foreach name {GATE_ENABLES_DESIGN GATE_ENABLES_SDC GATE_ENABLES_SPEF PLATFORM_DIR} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "gate_enables: missing $name"
    puts "gate_enables: FAIL"
    exit 1
  }
}
foreach library [corner_libraries $::env(PLATFORM_DIR) SS] {
  read_liberty $library
}
read_db $::env(GATE_ENABLES_DESIGN)
read_sdc $::env(GATE_ENABLES_SDC)
read_spef $::env(GATE_ENABLES_SPEF)
set_propagated_clock [all_clocks]

# report the worst setup end among the enables of each kind of gate
set enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == ENA"]
set failures 0
foreach {label pattern} {pointer_srams g_ptr_bank* moment_srams g_mom_bank*u_ram* all_gates *} {
  set selected {}
  foreach pin $enables {
    if {[string match $pattern [get_full_name $pin]]} {
      lappend selected $pin
    }
  }
  set path [lindex [find_timing_paths -to $selected -path_delay max -group_path_count 1] 0]
  if {[llength $selected] == 0 || $path eq ""} {
    puts "gate_enables: $label: no timed enable"
    incr failures
    continue
  }
  set slack [get_property $path slack]
  if {$slack < 0} {
    incr failures
  }
  puts [format "gate_enables: %s, %d enables, worst setup %.2f ps at %s" $label [llength $selected] $slack \
    [get_full_name [get_property $path endpoint]]]
}
puts [expr {$failures ? "gate_enables: FAIL" : "gate_enables: PASS"}]
exit [expr {$failures ? 1 : 0}]
