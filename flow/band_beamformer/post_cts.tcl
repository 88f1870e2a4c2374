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

repair_timing_helper
detailed_placement
check_placement -verbose
