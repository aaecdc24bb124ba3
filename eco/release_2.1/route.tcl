# ECO 2, step 2: route the touched nets alone, in a scratch session read from the edited DEF. Every other net
# with wires near the patch is made special, its shapes kept as special wires, so that the router can neither
# move nor reroute it; the splice step then takes only the touched nets' wiring from this session.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# the touched nets, and a window around all of their pins
set touched {}
set handle [open $::env(TOUCHED)]
while {[gets $handle name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco2 route: no net $name"
  }
  dict set touched $name $net
}
close $handle
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($::env(WINDOW_MARGIN) * $dbu)}]
set box {}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    error "eco2 route: touched net $name still has wires"
  }
  foreach iterm [$net getITerms] {
    set bbox [$iterm getBBox]
    if {$box eq ""} {
      set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
        [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
    }
  }
}
lassign $box x0 y0 x1 y1
set x0 [expr {$x0 - $margin}]
set y0 [expr {$y0 - $margin}]
set x1 [expr {$x1 + $margin}]
set y1 [expr {$y1 + $margin}]
puts [format "eco2 route: %d touched nets, window %.2f %.2f %.2f %.2f um" [dict size $touched] \
  [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]

# Hold the wiring of every other net that reaches into the window: its shapes become special wires.
set held 0
set shapes 0
set itr [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set bbox [$wire getBBox]
  if {[$bbox xMax] < $x0 || [$bbox xMin] > $x1 || [$bbox yMax] < $y0 || [$bbox yMin] > $y1} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbWireShapeItr_begin $itr $wire
  while {[odb::dbWireShapeItr_next $itr $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set viabox [$via getBBox]
      set x [expr {[$shape xMin] - [$viabox xMin]}]
      set y [expr {[$shape yMin] - [$viabox yMin]}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco2 route: $held nets held as special wiring, $shapes shapes"

# route the touched nets on M2 to M7; antennas are mended in metal only
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -verbose
detailed_route -output_drc $::env(DRC_REPORT) -bottom_routing_layer M2 -top_routing_layer M7 -no_timing \
  -bridge_antennas -verbose 1
set violations [expr {[file exists $::env(DRC_REPORT)] ? [file size $::env(DRC_REPORT)] : 0}]
set routed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
puts "eco2 route: $routed of [dict size $touched] touched nets routed, violation report of $violations bytes"
write_def $::env(OUT_DEF)
