# Clock tree stage set-up

# set the repair margins of this stage
source $::env(FLOW_DIR)/platform/margins.tcl
set ::env(SETUP_SLACK_MARGIN) [dict get $stage_setup_margin cts]
set ::env(HOLD_SLACK_MARGIN) [dict get $stage_hold_margin cts]
puts "pre_cts: setup margin $::env(SETUP_SLACK_MARGIN) ps, hold margin $::env(HOLD_SLACK_MARGIN) ps"

# repair with SLVT as the last resort
source $::env(FLOW_DIR)/repair.tcl

# keep the port buffers through repair
source $::env(FLOW_DIR)/port_buffers.tcl

# build the trunk and set up the trees
source $::env(FLOW_DIR)/cts.tcl
