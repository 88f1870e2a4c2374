# SCAN CHAINS
# The scan flops are split into as many vertical strips as there are chains,
# each with the same count. A chain runs north through the western half of its
# strip and back south through the eastern half, so that it starts and ends
# near the scan pins on the south edge.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_band [expr {round(20.0 * $dbu)}]

set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
if {$chain_count == 0 || [llength $flops] == 0} {
    error "scan: no chains to stitch"
}

proc serpentine {flops band upward} {
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
    }
    set order {}
    set keys [lsort -integer [dict keys $rows]]
    if {!$upward} {
        set keys [lreverse $keys]
    }
    set eastward 1
    foreach key $keys {
        set row [lsort -integer -index 1 [dict get $rows $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set eastward [expr {!$eastward}]
    }
    return $order
}

set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $row_band 1] \
                      [serpentine [lrange $strip $half end] $row_band 0]]

    # scan_in through a port buffer to the first flop
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set buffer [odb::dbInst_create $block [$db findMaster $::env(INPUT_PORT_BUFFER)] scan_in_buffer_$chain]
    set previous [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $previous
    lassign [lindex $order 0] head x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan_q]
            [$inst findITerm Q] connect $previous
        }
    }

    # last flop through a port buffer to scan_out, in place of the tie cell
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        set tie [$iterm getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        } else {
            error "scan: scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $::env(OUTPUT_PORT_BUFFER)] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    lassign [lindex $order end] tail x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells [list scan_in_buffer_$chain scan_out_buffer_$chain]]
    puts "scan: chain $chain has [llength $order] flops"
}
