# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef [lindex [glob $platform/lef/asap7_tech_*.lef] 0]
foreach vt {L R SL} {
  read_lef [lindex [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef] 0]
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(IN_DEF)

# Show cells, macros and signal wires without the supply grid, fill and names.
proc save_layout_image {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name spare_* -highlight 0
  gui::clear_selections
  save_image -width $::env(IMAGE_WIDTH) $::env(OUT_IMAGE)
}
gui::show save_layout_image false
puts "layout_image: $::env(OUT_IMAGE)"
