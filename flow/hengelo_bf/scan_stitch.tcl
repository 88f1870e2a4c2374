set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK OF EACH SCAN FLOP
# Each flop's clock net is traced back through buffers, inverters and clock gates to a port.
proc ::clock_port_of {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set next ""
        foreach pin {A CLK} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        if {$next eq ""} { return "" }
        set net $next
    }
    return ""
}

set flops [dict create]
foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL"} continue
    set clock [::clock_port_of [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
        error "scan_stitch.tcl: no clock port found for [$inst getName]"
    }
    dict lappend flops $clock $inst
}

# CHAINS
# Flops of one clock are cut into as many chains as that clock has, by x across the strip,
# and each chain runs in a serpentine over rows of 40 um so that neighbours are joined.
set chains $::env(SCAN_CHAINS)
set row_height [ord::microns_to_dbu 40.0]
set order {}
dict for {clock members} $flops {
    set count [llength [lsearch -all $chains $clock]]
    if {$count == 0} {
        error "scan_stitch.tcl: SCAN_CHAINS has no chain for clock $clock"
    }
    set by_x [lsort -integer -index 1 [lmap inst $members { list $inst [lindex [$inst getLocation] 0] }]]
    set size [expr {int(ceil([llength $by_x] / double($count)))}]
    for {set part 0} {$part < $count} {incr part} {
        set slice [lrange $by_x [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        set keyed {}
        foreach pair $slice {
            set inst [lindex $pair 0]
            lassign [$inst getLocation] x y
            set band [expr {$y / $row_height}]
            set along [expr {$band % 2 ? -$x : $x}]
            lappend keyed [list $inst $band $along]
        }
        lappend order $clock [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $item 0 }]
    }
}

# STITCH
set buffer [$db findMaster sg13g2_buf_2]
set index 0
set used [dict create]
foreach clock $chains {
    set slot [lsearch -exact $order $clock]
    if {$slot < 0} {
        error "scan_stitch.tcl: no flops left for chain $index on $clock"
    }
    set members [lindex $order [expr {$slot + 1}]]
    set order [lreplace $order $slot [expr {$slot + 1}]]

    set port_in [$block findBTerm "scan_in\[$index\]"]
    set port_out [$block findBTerm "scan_out\[$index\]"]
    if {$port_in eq "NULL" || $port_out eq "NULL"} {
        error "scan_stitch.tcl: scan ports of chain $index are missing"
    }
    set net_in [$port_in getNet]
    if {$net_in eq "NULL"} {
        set net_in [odb::dbNet_create $block "scan_in\[$index\]"]
        $port_in connect $net_in
    }

    # The RTL ties the scan output low. The port gets a net of its own, driven from the last
    # flop through a buffer, and a tie cell left driving nothing is removed.
    set old_net [$port_out getNet]
    $port_out disconnect
    set net_out [odb::dbNet_create $block "scan_chain_out_$index"]
    $port_out connect $net_out
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        set loads 0
        set ties {}
        foreach iterm [$old_net getITerms] {
            if {[$iterm isOutputSignal]} { lappend ties [$iterm getInst] } else { incr loads }
        }
        if {$loads == 0} {
            foreach tie $ties {
                if {[string match "sg13g2_tie*" [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
            }
            odb::dbNet_destroy $old_net
        }
    }

    set previous $net_in
    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm Q] connect $previous
        }
    }
    set last [lindex $members end]
    set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
    [$driver findITerm A] connect $previous
    [$driver findITerm X] connect $net_out
    lassign [$last getLocation] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED

    puts "scan_stitch: chain $index on $clock, [llength $members] flops"
    incr index
}
global_connect

if {[llength $order]} {
    error "scan_stitch.tcl: flops of [lindex $order 0] are on no chain"
}
