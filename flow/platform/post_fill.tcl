# KEEP-OUTS REMOVED
set block [ord::get_db_block]
odb::dbNet_destroy [$block findNet fill_keepout]
set dbu [$block getDefUnits]

# FILL BY LAYER
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy]}]
set fill_area [dict create]
set bins [dict create]
set bin_size [expr {20 * $dbu}]
set fill_count 0
foreach fill [$block getFills] {
    set box [$fill getRect]
    set layer [[$fill getTechLayer] getName]
    dict incr fill_area $layer [expr {[$box dx] * [$box dy]}]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set x [expr {[$box xMin] / $bin_size}]} {$x <= [$box xMax] / $bin_size} {incr x} {
        for {set y [expr {[$box yMin] / $bin_size}]} {$y <= [$box yMax] / $bin_size} {incr y} {
            dict lappend bins "$layer $x $y" $rect
        }
    }
    incr fill_count
}
dict for {layer area} $fill_area {
    puts [format "post_fill: %-10s %6.2f%% of the die" $layer [expr {100.0 * $area / $die_area}]]
}
puts "post_fill: $fill_count fill shapes"
set faults {}
if {!$fill_count} {
    lappend faults "no fill was placed"
}

# FILL CHECKS
# Fill must keep out of every partition on Metal1 to Metal5, off the top metals of a
# partition, out of its pin strip, and 1.0 um from the nets with a spacing rule.
proc ::fill_near {bins layer bin_size x0 y0 x1 y1 clearance} {
    set found 0
    for {set x [expr {($x0 - $clearance) / $bin_size}]} {$x <= ($x1 + $clearance) / $bin_size} {incr x} {
        for {set y [expr {($y0 - $clearance) / $bin_size}]} {$y <= ($y1 + $clearance) / $bin_size} {incr y} {
            if {![dict exists $bins "$layer $x $y"]} continue
            foreach rect [dict get $bins "$layer $x $y"] {
                lassign $rect u0 v0 u1 v1
                if {$u0 < $x1 + $clearance && $u1 > $x0 - $clearance && $v0 < $y1 + $clearance && $v1 > $y0 - $clearance} {
                    incr found
                }
            }
        }
    }
    return $found
}

set lower_metals {Metal1 Metal2 Metal3 Metal4 Metal5}
if {[info exists ::env(FILL_PARTITION_MASTER)]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(FILL_PARTITION_MASTER)} continue
        set box [$inst getBBox]
        foreach layer $lower_metals {
            set inside [::fill_near $bins $layer $bin_size [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
            if {$inside} {
                lappend faults "$inside $layer fill shapes inside [$inst getName]"
            }
        }
    }
} else {
    foreach layer {TopMetal1 TopMetal2} {
        if {[dict exists $fill_area $layer]} {
            lappend faults "fill on $layer, which the top owns"
        }
    }
    set strip [expr {round((0.72 + 0.42) * $dbu)}]
    foreach layer $lower_metals {
        foreach rect [list [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $strip}]] \
                          [list [$die xMin] [expr {[$die yMax] - $strip}] [$die xMax] [$die yMax]] \
                          [list [$die xMin] [$die yMin] [expr {[$die xMin] + $strip}] [$die yMax]] \
                          [list [expr {[$die xMax] - $strip}] [$die yMin] [$die xMax] [$die yMax]]] {
            set inside [::fill_near $bins $layer $bin_size {*}$rect 0]
            if {$inside} {
                lappend faults "$inside $layer fill shapes in the pin strip"
            }
        }
    }
}

set clearance [expr {round(1.0 * $dbu) - 1}]
set close 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    set iterator [odb::dbWireShapeItr]
    $iterator begin [$net getWire]
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} continue
        incr close [::fill_near $bins [[$shape getTechLayer] getName] $bin_size \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $clearance]
    }
}
if {$close} {
    lappend faults "$close fill shapes within 1.0 um of a net with a spacing rule"
}
puts "post_fill: [llength $faults] faults"
if {[llength $faults]} {
    error "post_fill: [join $faults {; }]"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
