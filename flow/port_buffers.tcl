# Port buffer protection

# Mark the buffer or inverter next to each switching port as don't-touch. Timing repair after
# placement may otherwise merge it into the logic behind it, and the port then meets logic directly.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set kept 0
set bare {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set direction [$bterm getIoType]
  foreach iterm [$net getITerms] {
    if {$direction eq "INPUT" && ![$iterm isInputSignal]} {
      continue
    }
    if {$direction eq "OUTPUT" && ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      $inst setDoNotTouch 1
      incr kept
    } elseif {![string match TIE* $master]} {
      lappend bare "[$bterm getName] ($master)"
    }
  }
}
puts "port_buffers: $kept port buffers kept"
if {[llength $bare]} {
  error "port_buffers: ports that meet logic directly: [join $bare {, }]"
}
