source $::env(FLOORPLAN_VALUES)

proc place_row {ports edge start step layer} {
    set die [ord::get_die_area]
    set position $start
    foreach port $ports {
        switch $edge {
            west  { set location [list [lindex $die 0] $position] }
            east  { set location [list [lindex $die 2] $position] }
            south { set location [list $position [lindex $die 1]] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
    return $position
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

lassign $::floorplan::strip strip_x1 strip_y1 strip_x2 strip_y2
set pitch 2.52

# SAMPLES
# West edge, centred on the lower half of the strip where the distributor sits.
set samples [concat smp_valid [bus smp_data 32]]
set start [expr {($strip_y1 + $strip_y2) / 2 - [llength $samples] * $pitch / 2}]
place_row $samples west $start $pitch Metal3

# PIXELS
# East edge, in the gap between the two rows of line buffers where the compounder ends.
set pixels [concat pix_valid [bus pix_data 16]]
lassign $::floorplan::line_buffer_gap gap_y1 gap_y2
set start [expr {($gap_y1 + $gap_y2) / 2 - [llength $pixels] * $pitch / 2}]
place_row $pixels east $start $pitch Metal3

# SOUTH EDGE
# Scan to the west of the middle, clocks and resets at the middle, APB to the east of it,
# so that the bridge and register file in the middle of the strip sit over their pins.
set south_pitch 4.8
set scan [concat scan_en [bus scan_in 20] [bus scan_out 20]]
set control {clk rst_n pclk presetn}
set apb [concat psel penable pwrite pready pslverr [bus paddr 16] [bus pwdata 32] [bus prdata 32]]
set middle [expr {($strip_x1 + $strip_x2) / 2}]
set start [expr {$middle - ([llength $scan] + [llength $control] / 2.0) * $south_pitch}]
set next [place_row $scan south $start $south_pitch Metal2]
set next [place_row $control south $next $south_pitch Metal2]
place_row $apb south $next $south_pitch Metal2

# Every port must now have a place; one that the RTL added and this list lacks stops here.
set unplaced {}
foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$term getName] }
}
if {[llength $unplaced]} {
    error "pins.tcl: ports without a place: $unplaced"
}
