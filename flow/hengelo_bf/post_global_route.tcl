# The sign-off antenna check reads the routed wires of the long nets into the partitions
# more strictly than the router's own check, so diodes are added with a margin.
repair_antennas -ratio_margin 30
check_placement -verbose
