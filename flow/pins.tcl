# Pin places

# Place every signal pin where the released abstract has it, so that the pins and their order stay as
# integration holds them.
source $::env(FLOORPLAN_SETTINGS)
foreach pin $floorplan_pin_places {
  lassign $pin name layer x0 y0 x1 y1
  place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}
puts "pins: [llength $floorplan_pin_places] pins placed as released, of [llength [get_ports *]] ports"
