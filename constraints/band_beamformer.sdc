source /opt/signoff/sdc.tcl

# CLOCK
if {![info exists ::clk_period]} {
    set ::clk_period 6.666
}
create_clock -name clk -period $::clk_period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# PORTS
set sample_inputs [get_ports {smp_valid smp_first smp_ping_first smp_ping_last smp_set smp_data[*]}]
set config_inputs [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] run}]
set beam_outputs [get_ports {beam_valid beam_first beam_ping_first beam_ping_last beam_data[*]}]
set config_outputs [get_ports {cfg_ready cfg_rvalid cfg_rdata[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk rst_n scan_en}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $sample_inputs $config_inputs $scan_inputs]
set_load 0.02 [all_outputs]

# TRANSITION AND FANOUT LIMITS
# The kit's fanout limit of 8 is repeated here because the tree builder reads it only from the
# constraints, and put 11 leaf buffers on the pclk port without it. In the layout flow every
# stage is also held to 0.5 ns of transition, against the library's 2.5 ns, because global
# route misprices a net by up to a third and a weak driver turns that into delay. Sign-off and
# the views keep the library's transition limits.
set_max_fanout 8 [current_design]
if {![info exists ::SIGNOFF_ROLE]} {
    set_max_transition 0.5 [current_design]
}

# PORT BUDGETS
# Every port is registered inside the partition, so the top gets 60% of the
# period for its own register and the wire through the channels.
set outside [at_mean_arrival clk]
set port_delay [expr {0.6 * $::clk_period}]
set_input_delay {*}$outside -max $port_delay [concat $sample_inputs $config_inputs $scan_inputs]
set_input_delay {*}$outside -min 0.0 [concat $sample_inputs $config_inputs $scan_inputs]
set_output_delay {*}$outside -max $port_delay [concat $beam_outputs $config_outputs $scan_outputs]
set_output_delay {*}$outside -min 0.0 [concat $beam_outputs $config_outputs $scan_outputs]

# The scan enable is static in both modes and only its tree has to settle
# within one shift period, so it comes in at the clock edge.
set_input_delay {*}$outside -max 0.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]

# RESET
# rst_n is released by the top's synchronizer and taken again by the
# partition's own reset_sync, so it is asynchronous here and keeps only a bound.
set_max_delay $::clk_period -ignore_clock_latency -from [get_ports rst_n]
# Same reason as above: no hold check on the asynchronous reset input.
set_false_path -hold -from [get_ports rst_n]
