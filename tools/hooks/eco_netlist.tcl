# ECO NETLIST
# laypnr's update_netlist pairs registers, macros and ports by name, proves the nets that
# still carry the same signal equal, and builds only the cones that changed.
set changed_nets [update_netlist $::env(ECO_NETLIST)]
puts "eco: update_netlist changed the pins of $changed_nets nets"
write_register_changes $::env(ECO_RESULTS)/eco_registers.txt
