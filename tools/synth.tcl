# Synthesis of worsted_omb

# words: output folder, platform folder, SDC, RTL files
set out_dir [lindex $argv 0]
set platform_dir [lindex $argv 1]
set sdc_file [lindex $argv 2]
set rtl_files [lrange $argv 3 end]
set project_dir [pwd]
set lib_dir $platform_dir/lib/NLDM

if {[info exists ::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
}

# Read the slow corner in all three Vt flavours, LVT first. The SRAM views come last, since the first file sets the units.
puts "synth: reading libraries"
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_128x64.lib

# wires of the process
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram7_128x64.lef
flow_source $project_dir/flow/platform/layer_rc.tcl

# cells that are barred
set dont_use {}
foreach list_name {dont_use.txt synth_dont_use.txt} {
  set list_file [open $project_dir/flow/platform/$list_name]
  foreach line [split [read $list_file] "\n"] {
    set pattern [string trim [lindex [split $line "#"] 0]]
    if {$pattern ne ""} {
      lappend dont_use $pattern
    }
  }
  close $list_file
}
set_dont_use $dont_use

# Keep every register of the RTL under its own name and polarity, so that the RTL check pairs them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

puts "synth: reading [llength $rtl_files] RTL files"
read_rtl -top worsted_omb -ignore_assertions $rtl_files
link_design worsted_omb
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the clock gates that the wrapper instantiates.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*_ASAP7_75t_L"]
puts "synth: [llength $gates] clock gates kept"
set_dont_touch $gates

puts "synth: building"
synthesize -effort medium -stages $out_dir/stages

# reports
report_results
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt

write_register_record $out_dir/synth_registers.tsv
write_netlist $out_dir/synth.v
puts "synth: netlist written to $out_dir/synth.v"
