# MODE
# Sign-off names the mode. The layout flow times func with scan_en left free, so that the
# enable gets a buffer tree and the shift paths between scan flops get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} else {
    set mode layout
}
if {$mode ni {func shift layout}} {
    error "hengelo_bf.sdc: unknown mode $mode"
}

# CLOCKS
if {$mode eq "shift"} {
    set clk_period 40.0
    set pclk_period 40.0
} else {
    set clk_period 6.666
    set pclk_period 20.0
}

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# CASE ANALYSIS
# The scan enable is held low in func and high in shift, as the tester drives it.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
set input_ports [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $input_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk pclk}]
set_load 0.01 [all_outputs]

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

source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_pclk [at_mean_arrival pclk]

# OUTPUT BUDGETS IN THE FLOW
# Sign-off captures an output budget at its reference register's late clock arrival, with no
# reconvergence credit, where the router's timer takes the early arrival with credit. In the
# flow's own sessions each output's -max budget therefore counts from the clock edge plus that
# register's late arrival at the slowest corner loaded, so that both time the same relation.
# Flat timing sets early_output_capture and keeps the early capture with credit, which is the
# check that stands in for sign-off's at the outputs.
proc output_budget_clock {reference} {
    if {[info exists ::SIGNOFF_ROLE] || [info exists ::early_output_capture] || [llength $reference] < 4} {
        return [list $reference 0.0]
    }
    sta::worst_slack_cmd max
    set late 0.0
    set paths [[lindex [[lindex $reference 3] vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set late [expr {max($late, [[$paths next] arrival])}]
    }
    $paths finish
    return [list [lrange $reference 0 1] [sta::time_sta_ui $late]]
}
lassign [output_budget_clock $at_clk] out_clk out_clk_late
lassign [output_budget_clock $at_pclk] out_pclk out_pclk_late

# HOLD TOLERANCE AT THE PORTS
# Every hold budget below lies 0.2 ns under the nominal 0.0 ns, so that hold repair leaves
# each port that much slack. The chip may then clock its registers at the ports up to
# 0.2 ns off this block's mean clock arrival.
set port_hold_min -0.2

# SAMPLE STREAM
set sample_ports [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$at_clk -max 2.7 $sample_ports
set_input_delay {*}$at_clk -min $port_hold_min $sample_ports

# PIXEL STREAM
set pixel_ports [get_ports {pix_valid pix_data[*]}]
set_output_delay {*}$out_clk -max [expr {3.3 - $out_clk_late}] $pixel_ports
set_output_delay {*}$at_clk -min $port_hold_min $pixel_ports

# APB
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay {*}$at_pclk -max 8.0 $apb_inputs
set_input_delay {*}$at_pclk -min $port_hold_min $apb_inputs

set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$out_pclk -max [expr {8.0 - $out_pclk_late}] $apb_outputs
set_output_delay {*}$at_pclk -min $port_hold_min $apb_outputs

# SCAN
# Chains 0 to 2 are the top's own in clk, chain 3 is the top's own in pclk, and chains 4 to 19
# belong to the partitions, four each, in clk. Every scan port gets a fifth of the clk period.
# In func the case analysis leaves only the partitions' scan inputs live, since their views
# do not see the enable.
set scan_budget [expr {0.2 * $clk_period}]
set scan_pclk_in [get_ports {scan_in[3]}]
set scan_pclk_out [get_ports {scan_out[3]}]
set scan_clk_in {}
set scan_clk_out {}
for {set chain 0} {$chain < 20} {incr chain} {
    if {$chain == 3} continue
    lappend scan_clk_in [get_ports "scan_in\[$chain\]"]
    lappend scan_clk_out [get_ports "scan_out\[$chain\]"]
}

set_input_delay {*}$at_clk -max $scan_budget $scan_clk_in
set_input_delay {*}$at_clk -min $port_hold_min $scan_clk_in
set_input_delay {*}$at_pclk -max $scan_budget $scan_pclk_in
set_input_delay {*}$at_pclk -min $port_hold_min $scan_pclk_in
set_output_delay {*}$out_clk -max [expr {$scan_budget - $out_clk_late}] $scan_clk_out
set_output_delay {*}$at_clk -min $port_hold_min $scan_clk_out
set_output_delay {*}$out_pclk -max [expr {$scan_budget - $out_pclk_late}] $scan_pclk_out
set_output_delay {*}$at_pclk -min $port_hold_min $scan_pclk_out

# The enable is static in both sign-off modes. The layout times it from the clock edge only
# so that it gets a buffer tree, and the partitions' own scan_en setup is over half a period.
if {$mode eq "layout"} {
    set_input_delay {*}$at_clk 0.0 [get_ports scan_en]
}

# RESETS
# Neither reset has a timing relation to a clock at its pin. rst_n is taken on the D pins of
# u_core_reset's first stage in clk and of u_apb_slave.u_core_reset_sync's first stage in pclk.
# presetn clears u_apb_reset at once and is released through it in pclk. Each is bounded as a
# pure delay from the pin to those first stages, one period of the fastest clock it reaches,
# so that a change reaches them within one edge. The top's Liberty views carry no arc for either pin (Hengelo-BF
# integration, Resets).
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]    ;# asynchronous at the pin, so no hold relation exists
set_max_delay -ignore_clock_latency $pclk_period -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]  ;# asynchronous at the pin, so no hold relation exists

# CLOCK CROSSINGS
# The APB bridge crosses with a request and acknowledge handshake through two-flop
# synchronizers, and the held address, data and read data are stable for at least two
# destination edges before they are taken. Each direction is bounded to one clk period,
# the shorter of the two, which keeps the held words settled ahead of the synchronized flag.
set crossing_bound $clk_period
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks pclk]

# HOLD ACROSS THE CLOCKS
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]  ;# no phase relation between the clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]  ;# no phase relation between the clocks
