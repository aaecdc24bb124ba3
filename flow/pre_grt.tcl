# Global route stage set-up

# set the repair margins of this stage
source $::env(FLOW_DIR)/platform/margins.tcl
set ::env(SETUP_SLACK_MARGIN) [dict get $stage_setup_margin grt]
set ::env(HOLD_SLACK_MARGIN) [dict get $stage_hold_margin grt]
puts "pre_grt: setup margin $::env(SETUP_SLACK_MARGIN) ps, hold margin $::env(HOLD_SLACK_MARGIN) ps"

# repair with SLVT as the last resort
source $::env(FLOW_DIR)/repair.tcl
