source $::env(FLOORPLAN_VALUES)

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return $found
}

proc place_at {inst spot} {
    lassign $spot x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# PARTITIONS
set partitions [instances_of band_beamformer]
if {[llength $partitions] != [dict size $::floorplan::partitions]} {
    error "macro_place.tcl: [llength $partitions] partitions, floorplan has [dict size $::floorplan::partitions]"
}
foreach inst $partitions {
    place_at $inst [dict get $::floorplan::partitions [$inst getName]]
}

# LINE BUFFERS
# Looked up by master, then placed by the name that the floorplan gave each one, which
# lacks the escapes that the database puts before brackets.
set line_buffers [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist]
if {[llength $line_buffers] != [dict size $::floorplan::line_buffers]} {
    error "macro_place.tcl: [llength $line_buffers] line buffers, floorplan has [dict size $::floorplan::line_buffers]"
}
foreach inst $line_buffers {
    set name [string map {\\ {}} [$inst getName]]
    place_at $inst [dict get $::floorplan::line_buffers $name]
}

# LINE BUFFER HALOS
lassign $::floorplan::strip strip_x1 strip_y1 strip_x2 strip_y2
foreach inst $line_buffers {
    set box [$inst getBBox]
    set halo $::floorplan::line_buffer_halo
    create_blockage -region [list \
        [expr {max($strip_x1, [ord::dbu_to_microns [$box xMin]] - $halo)}] \
        [expr {max($strip_y1, [ord::dbu_to_microns [$box yMin]] - $halo)}] \
        [expr {min($strip_x2, [ord::dbu_to_microns [$box xMax]] + $halo)}] \
        [expr {min($strip_y2, [ord::dbu_to_microns [$box yMax]] + $halo)}]]
}

# MARGINS AND CHANNELS
# Hard blockages keep the placed logic in the strip. They turn soft after legalization,
# so that repair can put repeaters on the long nets through the margins and channels.
foreach {name box} $::floorplan::regions {
    create_blockage -region $box
}
