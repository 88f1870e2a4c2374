# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival, which exists only now, so
# the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(BAND_SDC)
estimate_parasitics -placement

# PORT NETS
# Hold repair would otherwise put its delay cells on the wire between a port
# and its buffer, so the port nets are kept and the delays go behind.
set port_nets 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 0} {
        $net setDoNotTouch 1
        incr port_nets
    }
}
puts "ports: $port_nets port nets kept"

# SRAM HOLD MARGIN
# With 0.1 ns in hand at repair, the kernel table's data inputs read -0.011 ns
# at sign-off's fast corner, and a flow-wide margin of 0.2 ns took 1,975 delay
# cells. The SRAMs' clock pins get 0.15 ns more hold uncertainty here, in the
# flow only; it is written into the later stages' constraints with the rest.
set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_CLK"]
set_clock_uncertainty -hold 0.2 $sram_clocks
puts "sram hold margin: [llength $sram_clocks] clock pins"

repair_timing_helper
detailed_placement
check_placement -verbose
