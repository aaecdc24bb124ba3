# Power grid

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The bumps stand on two 50 um grids, VDD at 25 + 50k um and VSS at 50k um in x and y of the die.
# The M8 and M9 straps repeat every 50/7 um per net, so that three straps of the bump's own net run
# under each 16 um pad and the VSS straps fall on the VSS bumps. The floorplan generator gives the
# offsets of the strap centres from the core's corner.
source $::env(FLOORPLAN_SETTINGS)
set top_pitch $floorplan_top_pitch
set top_width $floorplan_top_width
set top_spacing $floorplan_top_spacing
set m8_offset $floorplan_m8_offset
set m9_offset $floorplan_m9_offset
set m8_width $floorplan_m8_width
set m8_spacing $floorplan_m8_spacing
set m7_extra_offset $floorplan_m7_extra_offset
set m7_extra_count $floorplan_m7_extra_count

# core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.608 -pitch 10.8 -offset 1.0
# extra M7 pairs halfway between those above, over the pointer macros and the lanes
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.608 -pitch 10.8 -offset $m7_extra_offset \
  -number_of_straps $m7_extra_count
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $top_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the stacked vias apart by the deck's via spacing, which the default arrays break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid: M5 straps across the M4 supply pins of each macro, joined to the core grid's M6
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
  -halo 0.3
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
