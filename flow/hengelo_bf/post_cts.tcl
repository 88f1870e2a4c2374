# Port delays count from the mean clock arrival, which exists only once the tree is built,
# so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# PIXEL OUTPUT HOLD
# Flat timing with the partitions' netlists and coupling removed read the pixel outputs up to
# 0.01 ns under the 0.2 ns hold tolerance that sign-off confirmed, so hold repair keeps 0.05 ns
# more at those ports in the flow only. The constraints' budget stays at -0.2 ns.
set_output_delay {*}$::at_clk -min [expr {$::port_hold_min - 0.05}] [get_ports {pix_valid pix_data[*]}]

# PARTITION INPUT HOLD
# Repair at global route loads the slow corner alone and speeds up the nets into the
# partitions, which took up to 0.12 ns of fast-corner hold from the scan links into them.
# Hold repair here keeps 0.1 ns more at the partitions' clock pins, in the flow only.
set_clock_uncertainty -hold 0.15 [get_pins u_band*/clk]

# The partitions' scan outputs reach the top's scan_out ports through the top's wires only,
# and lost up to 0.11 ns of hold the same way, so the clk scan outputs keep 0.1 ns more.
set_output_delay {*}$::at_clk -min [expr {$::port_hold_min - 0.1}] $::scan_clk_out

repair_timing_helper
detailed_placement
check_placement -verbose
