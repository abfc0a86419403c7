# Functional mode
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins
# Scan and the reset bypass are off in this mode. The flow leaves both pins
# free, so that it times and repairs the shift paths too.
if {![info exists ::env(FLOW_TEST_PINS_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Port drivers and loads (pF)
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {out_* scan_out*}]
set_load 0.025 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Samples from the down-converter (west)
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 3.3 [get_ports in_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports in_*]

# Residual to the event buffer (east)
set_output_delay {*}$core_outside -max 3.3 [get_ports out_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports out_*]

# APB4
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Scan ports
# They are static in this mode, but the scan flops check their scan data
# whatever scan_en is. The shift budget of 10 ns does not fit in a clk cycle,
# so chains 0 to 6 get the 3.3 ns of the sample ports against clk, and chain
# 7, which is on pclk, gets the 10 ns of the APB ports against pclk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 3.3 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 3.3 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

set_input_delay {*}$apb_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[7]}]

# Crossings between clk and pclk
# The clocks are asynchronous and meet only in the APB bridge, through two-flop
# synchronizers and held data. Each path between them is bounded to 8 ns
# whatever the tree does, and has no hold check, because the edges of the
# two clocks have no fixed relation.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Reset pins
# rst_n and presetn assert asynchronously and are released through reset_sync
# in their own domain, so they have no input delay. They are bounded to 8 ns
# with no hold check, like the crossings.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
