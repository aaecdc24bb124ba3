# Picture of the ECO 2 area: the cells, with the touched nets and the spares used highlighted and every other
# net hidden

set platform $::env(PLATFORM_DIR)
read_lef [lindex [glob $platform/lef/asap7_tech_*.lef] 0]
foreach vt {L R SL} {
  read_lef [lindex [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef] 0]
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(IN_DEF)

set nets {}
set spares {}
set handle [open $::env(ECO_LIST)]
while {[gets $handle line] >= 0} {
  set words [split $line]
  switch [lindex $words 0] {
    net { lappend nets [lindex $words 1] }
    spare { lappend spares [lindex $words 1] }
  }
}
close $handle

proc save_eco_image {} {
  global nets spares
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $nets {
    select -type Net -name $name -highlight 1
  }
  foreach name $spares {
    select -type Inst -name $name -highlight 0
  }
  gui::clear_selections
  save_image -area $::env(AREA) -width $::env(IMAGE_WIDTH) $::env(OUT_IMAGE)
}
gui::show save_eco_image false
puts "eco_image: [llength $nets] nets and [llength $spares] spares highlighted in $::env(OUT_IMAGE)"
