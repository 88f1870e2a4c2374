source $::env(PLATFORM_DIR)/fastroute.tcl

# PIN STRIP
# The partition's own routing stays out of the strip along each edge that is as deep as the
# pins, so that its abstract can leave the strip open and the top's router can reach every pin
# from outside. On a pin's own layer a window of the pin's width plus spacing on each side lets
# the pin's wire leave straight inwards.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set spacing_dbu [ord::microns_to_dbu 0.21]
set depth 0
set windows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set depth [expr {max($depth, [$box getDX], [$box getDY])}]
            dict lappend windows $layer [list [expr {[$box xMin] - $spacing_dbu}] [expr {[$box yMin] - $spacing_dbu}] \
                [expr {[$box xMax] + $spacing_dbu}] [expr {[$box yMax] + $spacing_dbu}]]
        }
    }
}
set x0 [$die xMin]
set y0 [$die yMin]
set x1 [$die xMax]
set y1 [$die yMax]
set strips [list \
    [list $x0 $y0 $x1 [expr {$y0 + $depth}] x] \
    [list $x0 [expr {$y1 - $depth}] $x1 $y1 x] \
    [list $x0 [expr {$y0 + $depth}] [expr {$x0 + $depth}] [expr {$y1 - $depth}] y] \
    [list [expr {$x1 - $depth}] [expr {$y0 + $depth}] $x1 [expr {$y1 - $depth}] y]]

set count 0
foreach layer_name {Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $layer_name]
    set cuts {}
    if {[dict exists $windows $layer_name]} {
        set cuts [dict get $windows $layer_name]
    }
    foreach strip $strips {
        lassign $strip sx0 sy0 sx1 sy1 axis
        # Windows that cross this strip, as intervals along it
        set gaps {}
        foreach cut $cuts {
            lassign $cut cx0 cy0 cx1 cy1
            if {$cx1 <= $sx0 || $cx0 >= $sx1 || $cy1 <= $sy0 || $cy0 >= $sy1} continue
            if {$axis eq "x"} {
                lappend gaps [list $cx0 $cx1]
            } else {
                lappend gaps [list $cy0 $cy1]
            }
        }
        set start [expr {$axis eq "x" ? $sx0 : $sy0}]
        set end [expr {$axis eq "x" ? $sx1 : $sy1}]
        foreach gap [lsort -integer -index 0 $gaps] {
            lassign $gap gap_start gap_end
            if {$gap_start > $start} {
                if {$axis eq "x"} {
                    odb::dbObstruction_create $block $layer $start $sy0 $gap_start $sy1
                } else {
                    odb::dbObstruction_create $block $layer $sx0 $start $sx1 $gap_start
                }
                incr count
            }
            set start [expr {max($start, $gap_end)}]
        }
        if {$start < $end} {
            if {$axis eq "x"} {
                odb::dbObstruction_create $block $layer $start $sy0 $end $sy1
            } else {
                odb::dbObstruction_create $block $layer $sx0 $start $sx1 $end
            }
            incr count
        }
    }
}
puts "pre_global_route: $count routing blockages in the pin strip, [ord::dbu_to_microns $depth] um deep"
