source /opt/signoff/sdc.tcl

# SCAN PORTS
# Chains 0 to 6 shift on clk_core, chain 7 on clk_ring.
set core_period [get_property [get_clocks clk_core] period]
set ring_period [get_property [get_clocks clk_ring] period]
set core_edge [at_mean_arrival clk_core]
set ring_edge [at_mean_arrival clk_ring]
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_edge -max [expr {0.4 * $ring_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_edge -max [expr {0.4 * $ring_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[7]}]
