# ECO 2, step 1: the edit list applied to release 2.0's final database. No cell is created, removed, moved or
# resized. dont_touch is cleared only on the spares and tie nets that the edits use, and set again after. The
# wires of every touched net are taken off, and the result is written as DEF for the routing step.

read_db $::env(IN_DB)
set block [ord::get_db_block]

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco2 edit: no instance $name"
  }
  return $inst
}

proc find_iterm {block name pin} {
  set iterm [[find_inst $block $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco2 edit: $name has no pin $pin"
  }
  return $iterm
}

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco2 edit: no net $name"
  }
  return $net
}

# read the edits
set edits {}
set handle [open $::env(EDITS)]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lappend edits [split [string trim $line]]
}
close $handle

# the cells and tie nets that the edits use, with their dont_touch as released
set spares {}
set ties {}
foreach edit $edits {
  switch [lindex $edit 0] {
    spare { lappend spares [find_inst $block [lindex $edit 1]] }
    tie { lappend ties [find_net $block [lindex $edit 1]] }
  }
}
set released_spares [lmap inst $spares {$inst isDoNotTouch}]
set released_ties [lmap net $ties {$net isDoNotTouch}]
puts "eco2 edit: [llength $spares] spares ([llength [lsearch -all $released_spares 1]] dont_touch),\
 [llength $ties] tie nets ([llength [lsearch -all $released_ties 1]] dont_touch)"
foreach inst $spares {
  $inst setDoNotTouch 0
}
foreach net $ties {
  $net setDoNotTouch 0
}

# Apply the edits in order. A pin that the edits reconnect is taken off its net first.
set touched {}
set counts [dict create create 0 disconnect 0 connect 0]
foreach edit $edits {
  lassign $edit kind first second third
  switch $kind {
    create {
      if {[$block findNet $first] ne "NULL"} {
        error "eco2 edit: net $first exists"
      }
      dict set touched $first [odb::dbNet_create $block $first]
    }
    disconnect {
      set iterm [find_iterm $block $first $second]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "eco2 edit: $first/$second has no net to leave"
      }
      dict set touched [$net getName] $net
      $iterm disconnect
    }
    connect {
      set iterm [find_iterm $block $first $second]
      if {[$iterm getNet] ne "NULL"} {
        error "eco2 edit: $first/$second is still on [[$iterm getNet] getName]"
      }
      set net [find_net $block $third]
      $iterm connect $net
      dict set touched $third $net
    }
    spare - tie {
      continue
    }
    default {
      error "eco2 edit: unknown edit $kind"
    }
  }
  dict incr counts $kind
}
puts "eco2 edit: [dict get $counts create] nets created, [dict get $counts disconnect] pins disconnected,\
 [dict get $counts connect] connected"

# set dont_touch again as released
foreach inst $spares value $released_spares {
  $inst setDoNotTouch $value
}
foreach net $ties value $released_ties {
  $net setDoNotTouch $value
}

# The touched nets lose their wires and are routed again; nothing else changes.
set unrouted 0
dict for {name net} $touched {
  if {[$net isSpecial]} {
    error "eco2 edit: touched net $name is special"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
set list [open $::env(TOUCHED) w]
foreach name [lsort [dict keys $touched]] {
  puts $list $name
}
close $list
puts "eco2 edit: [dict size $touched] touched nets, $unrouted of them had wires"

# no cell may have changed
set cells 0
foreach inst [$block getInsts] {
  incr cells
}
puts "eco2 edit: $cells instances"
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
