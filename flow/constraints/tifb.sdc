source /opt/signoff/sdc.tcl

# Sign-off reads this file once per mode (func, shift). The flow reads it with
# no mode: func periods, scan_en and test_mode left free, so that shift paths
# are timed and get hold repair as well.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
set core_period [expr {$mode eq "shift" ? 40.0 : 9.943}]
set ring_period 40.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODES
if {$mode eq "func"} {
    # Functional mode: no shift, reset synchronizers and clock gates in use.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
    # Shift mode: chains enabled, resets bypassed and clock gates held open.
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# CHANNEL PORTS (clk_core)
set core_edge [at_mean_arrival clk_core]
if {$mode eq "shift"} {
    set channel_in_max [expr {0.45 * $core_period}]
    set channel_out_max [expr {0.35 * $core_period}]
} else {
    set channel_in_max 4.5
    set channel_out_max 3.5
}
set channel_inputs [get_ports {ch*_cell_valid ch*_cell_data[*] ch*_l1_valid ch*_l1_data[*] ch*_out_ready}]
set channel_outputs [get_ports {ch*_cell_ready ch*_l1_ready ch*_out_valid ch*_out_data[*] ch*_out_frame_start ch*_out_symbol_start}]
set_input_delay {*}$core_edge -max $channel_in_max $channel_inputs
set_input_delay {*}$core_edge -min 0.0 $channel_inputs
set_output_delay {*}$core_edge -max $channel_out_max $channel_outputs
set_output_delay {*}$core_edge -min 0.0 $channel_outputs

# RING PORTS (clk_ring)
set ring_edge [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_edge -max 16.0 $ring_inputs
set_input_delay {*}$ring_edge -min 0.0 $ring_inputs
set_output_delay {*}$ring_edge -max 16.0 $ring_outputs
set_output_delay {*}$ring_edge -min 0.0 $ring_outputs

# CLOCK DOMAIN CROSSINGS
# Every clk_ring <-> clk_core path is a synchronized crossing or data held
# stable behind one. Bound its delay to one clk_core period, and drop hold,
# which the synchronizers make meaningless between asynchronous clocks.
set_max_delay 9.943 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay 9.943 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# RESETS
# The resets are asserted asynchronously and released through synchronizers,
# so their raw inputs only need a bounded delay to the asynchronous pins.
set_max_delay 9.943 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# TEST MODE
if {$mode eq "flow"} {
    # test_mode is static and held by case analysis at sign-off. While the
    # flow leaves it free, time it as a clk_core input like scan_en, so that
    # its fanout to resets and clock-gate test enables is buffered. A
    # set_max_delay here left the clock-gate test enables unconstrained.
    set_input_delay {*}$core_edge -max [expr {0.4 * $core_period}] [get_ports test_mode]
    set_input_delay {*}$core_edge -min 0.0 [get_ports test_mode]
}
