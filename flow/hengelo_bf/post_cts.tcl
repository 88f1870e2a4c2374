# Port delays count from the mean clock arrival, which exists only once the tree is built,
# so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# PIXEL OUTPUT HOLD
# Flat timing with the partitions' netlists and coupling removed takes the ports' reference
# register from every level's clock arrivals, later than the top's own, and read the pixel
# outputs under the 0.2 ns hold tolerance: by 0.01 ns with no extra hold (release 1.2), and
# by 0.023 ns at pix_data[6] with 0.05 ns extra on the filled layout (run r65). Hold repair
# keeps 0.13 ns more at those ports in the flow only: the 0.073 ns that flat timing read under
# the flow's margin, and 0.057 ns beside it. The pixel outputs have over 2 ns of setup slack.
# The constraints' budget stays at -0.2 ns.
set_output_delay {*}$::at_clk -min [expr {$::port_hold_min - 0.13}] [get_ports {pix_valid pix_data[*]}]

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
