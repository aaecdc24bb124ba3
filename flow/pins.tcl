# Pin sides

# Constrain each interface to the edge and interval that the floorplan generator gave it.
source $::env(FLOORPLAN_SETTINGS)
foreach region $floorplan_pins {
  lassign $region names edge interval
  set_io_pin_constraint -pin_names [get_ports $names] -region $edge:$interval
  puts "pins: $names on the $edge edge at $interval um"
}
puts "pins: [llength [get_ports *]] ports constrained to their edges"
