# Worsted-OMB constraints

# Times in ps and loads in fF, the units of the ASAP7 libraries.
# The mode file sets omb_mode to func, capture, shift or layout before this file is read.
# Layout is func with scan_en left free, so that the steps time and repair the shift paths too.

# clock periods
# func_period is clk_core's functional period. The crossing and reset bounds below follow it in every mode,
# shift included, so that a new speed grade edits this one line.
set func_period 750.0
if {$omb_mode eq "shift"} {
  set core_period 10000.0
  set hclk_period 10000.0
} else {
  set core_period $func_period
  set hclk_period 2500.0
}

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# hclk
create_clock -name hclk -period $hclk_period [get_ports hclk]
if {$omb_mode eq "shift"} {
  set_clock_uncertainty -setup 28 [get_clocks hclk]
} else {
  set_clock_uncertainty -setup 75 [get_clocks hclk]
}
set_clock_uncertainty -hold 8 [get_clocks hclk]

# test pins
# test_mode reaches no logic: the resets are synchronous and scan loads the reset synchronizer like any
# other flop, so the modes differ by scan_en alone.
if {$omb_mode eq "func"} {
  # Functional mode: scan shift off
  set_case_analysis 0 [get_ports scan_en]
} elseif {$omb_mode eq "capture"} {
  # Scan capture: flops load their functional data
  set_case_analysis 0 [get_ports scan_en]
} elseif {$omb_mode eq "shift"} {
  # Scan shift: flops load their scan input
  set_case_analysis 1 [get_ports scan_en]
}

if {$omb_mode eq "layout"} {
  # scan_en settles between shift and capture under the 10 ns tester clock; give the layout steps ten core
  # cycles for it. The sign-off modes hold it by case analysis instead.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  # Keep the scan_en hold check at the launch edge.
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set hclk_edge [at_mean_arrival hclk]

set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]

if {$omb_mode eq "shift"} {
  # shift: every port at 30% of the 10 ns period
  set shift_budget [expr {0.3 * $core_period}]
  set_input_delay {*}$core_edge -min 0 [get_ports {pt_valid pt_data* ex_ready}]
  set_input_delay {*}$core_edge -max $shift_budget [get_ports {pt_valid pt_data* ex_ready}]
  set_input_delay {*}$core_edge -min 0 $core_test_inputs
  set_input_delay {*}$core_edge -max $shift_budget $core_test_inputs
  set_output_delay {*}$core_edge -min 0 [get_ports {pt_ready ex_valid ex_data* ex_last}]
  set_output_delay {*}$core_edge -max $shift_budget [get_ports {pt_ready ex_valid ex_data* ex_last}]
  set_output_delay {*}$core_edge -min 0 $core_test_outputs
  set_output_delay {*}$core_edge -max $shift_budget $core_test_outputs
  set_input_delay {*}$hclk_edge -min 0 $ahb_inputs
  set_input_delay {*}$hclk_edge -max $shift_budget $ahb_inputs
  set_input_delay {*}$hclk_edge -min 0 [get_ports {scan_in[15]}]
  set_input_delay {*}$hclk_edge -max $shift_budget [get_ports {scan_in[15]}]
  set_output_delay {*}$hclk_edge -min 0 $ahb_outputs
  set_output_delay {*}$hclk_edge -max $shift_budget $ahb_outputs
  set_output_delay {*}$hclk_edge -min 0 [get_ports {scan_out[15]}]
  set_output_delay {*}$hclk_edge -max $shift_budget [get_ports {scan_out[15]}]
} else {
  # point stream, west edge
  set_input_delay {*}$core_edge -min 0 [get_ports {pt_valid pt_data*}]
  set_input_delay {*}$core_edge -max 375 [get_ports {pt_valid pt_data*}]
  set_output_delay {*}$core_edge -min 0 [get_ports pt_ready]
  set_output_delay {*}$core_edge -max 375 [get_ports pt_ready]

  # export stream, east edge
  set_input_delay {*}$core_edge -min 0 [get_ports ex_ready]
  set_input_delay {*}$core_edge -max 470 [get_ports ex_ready]
  set_output_delay {*}$core_edge -min 0 [get_ports {ex_valid ex_data* ex_last}]
  set_output_delay {*}$core_edge -max 470 [get_ports {ex_valid ex_data* ex_last}]

  # AHB-Lite, south edge
  set_input_delay {*}$hclk_edge -min 0 $ahb_inputs
  set_input_delay {*}$hclk_edge -max 1250 $ahb_inputs
  set_output_delay {*}$hclk_edge -min 0 $ahb_outputs
  set_output_delay {*}$hclk_edge -max 1250 $ahb_outputs

  # test and reset ports at 30% of the core period
  set test_budget [expr {0.3 * $core_period}]
  set_input_delay {*}$core_edge -min 0 $core_test_inputs
  set_input_delay {*}$core_edge -max $test_budget $core_test_inputs
  set_output_delay {*}$core_edge -min 0 $core_test_outputs
  set_output_delay {*}$core_edge -max $test_budget $core_test_outputs
  set test_budget [expr {0.3 * $hclk_period}]
  set_input_delay {*}$hclk_edge -min 0 [get_ports {scan_in[15]}]
  set_input_delay {*}$hclk_edge -max $test_budget [get_ports {scan_in[15]}]
  set_output_delay {*}$hclk_edge -min 0 [get_ports {scan_out[15]}]
  set_output_delay {*}$hclk_edge -max $test_budget [get_ports {scan_out[15]}]
}

# scan ports outside shift
if {$omb_mode in {func capture}} {
  # Scan data moves only in shift, so scan_in is no functional path. A 30% budget of the 10 ns shift
  # period cannot fit the functional clk_core period (DR-8 in the design review), and shift mode times these ports.
  set_false_path -from [get_ports scan_in*]
  # Scan data moves only in shift, so scan_out is no functional path (DR-8 in the design review).
  set_false_path -to [get_ports scan_out*]
}

# core reset
# rst_core_n is asynchronous and enters through the three-flop synchronizer; bound it to one core period.
# It has no input delay, since a delay of 30% of the 10 ns shift period would count into this bound.
set_max_delay $func_period -ignore_clock_latency -from [get_ports rst_core_n]
# rst_core_n is asynchronous, so it has no hold relation to either clock.
set_false_path -hold -from [get_ports rst_core_n]

# crossings between clk_core and hclk
# The clocks are asynchronous; toggles and held data cross through synchronizers, so bound the wires to one core period.
set_max_delay $func_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
# The same bound from hclk to clk_core.
set_max_delay $func_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
if {$omb_mode eq "layout"} {
  # scan_en reaches the hclk registers through the same crossing. It settles under the 10 ns tester clock, so the
  # layout steps give it the ten core cycles of its multicycle path instead of the crossing bound.
  set_max_delay [expr {10 * $core_period}] -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks hclk]
}
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so their delays carry 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
# The SRAMs have a typical view only, so their delays carry 10% both ways.
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
