source $::env(FLOORPLAN_VALUES)

# MARGINS AND CHANNELS
# The passages were hard blockages through placement and legalization. From here on the long
# ones are soft, so that the repairs at the clock tree and global route can put repeaters there.
# The strip channel and the north margin stay hard, since no net runs along them.
set long_passages {west_margin east_margin middle_channel row_channel}
set block [ord::get_db_block]
set softened 0
foreach name $long_passages {
    set box [dict get $::floorplan::regions $name]
    set region [lmap value $box { ord::microns_to_dbu $value }]
    foreach blockage [$block getBlockages] {
        set bbox [$blockage getBBox]
        if {[list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] eq $region} {
            $blockage setSoft
            incr softened
        }
    }
}
if {$softened != [llength $long_passages]} {
    error "post_detail_place.tcl: $softened of [llength $long_passages] passage blockages found"
}

# SETUP REPAIR
# The compounder's slot enables each drive hundreds of registers, and placement
# buffers them for load alone, which left placed timing 2 ns short. They are
# repaired for setup here, ahead of the tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
