# Scan flop swap

# Every DFFHQN becomes the SDFH of the same drive and Vt, under the same name and on the same nets.
# Scan enable goes to scan_en at once; scan inputs are stitched by location after the first placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no net scan_en"
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive vt]} {
    lappend flops [list $inst $drive $vt]
  }
}

set swapped 0
foreach entry $flops {
  lassign $entry old drive vt
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  if {$master eq "NULL"} {
    error "scan_swap: no scan twin SDFHx${drive}_ASAP7_75t_${vt} for [$old getName]"
  }

  # note the connections, free the name, then build the twin
  set name [$old getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$old findITerm $pin] getNet]
  }
  $old rename "${name}__swapped"
  set new [odb::dbInst_create $block $master $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$new findITerm $pin] connect $net
    }
  }
  [$new findITerm SE] connect $scan_enable
  odb::dbInst_destroy $old
  incr swapped
}
puts "scan_swap: $swapped flops swapped to their scan twins"
