# ECO 2, step 4: the spliced DEF as the release 2.1 database. The spare cells and tie nets keep dont_touch as in
# release 2.0, the wiring is checked for opens and the router's rules, and the database is written.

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

set spares 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spares
  }
}
set ties 0
foreach net [$block getNets] {
  if {[regexp {^spare_[0-9]+_(low|high)$} [$net getName]]} {
    $net setDoNotTouch 1
    incr ties
  }
}
puts "eco2 finish: $spares spare cells and $ties tie nets under dont_touch"

set faults [check_wiring]
detailed_route -check_only -output_drc $::env(DRC_REPORT) -bottom_routing_layer M2 -top_routing_layer M7
set violations [expr {[file exists $::env(DRC_REPORT)] ? [file size $::env(DRC_REPORT)] : 0}]
puts "eco2 finish: $faults wiring faults, violation report of $violations bytes"
if {$faults > 0 || $violations > 0} {
  error "eco2 finish: the spliced layout has wiring faults or violations"
}
write_db $::env(OUT_DB)
