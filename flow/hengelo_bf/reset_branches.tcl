# RESET BRANCHES INTO THE PARTITIONS
# A glitch on the long net into a partition's rst_n would clear any top register that
# hangs on it without a clock. Such loads are moved onto a copy of the net's driver,
# placed beside it and fed from the driver's input, and the copy is kept out of the
# later repairs, which would otherwise remove it.
set block [ord::get_db_block]
set partition_master band_beamformer
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        lappend partitions $inst
    }
}
if {[llength $partitions] == 0} {
    error "reset_branches.tcl: no instance of $partition_master in the layout"
}

set reset_nets {}
foreach inst $partitions {
    set pin [$inst findITerm rst_n]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "reset_branches.tcl: [$inst getName] has no connected rst_n pin"
    }
    set net [$pin getNet]
    if {[lsearch -exact $reset_nets $net] < 0} {
        lappend reset_nets $net
    }
}

set moved 0
set branches 0
foreach net $reset_nets {
    set name [$net getName]
    if {[llength [$net getBTerms]] > 0} {
        error "reset_branches.tcl: $name, into a partition's rst_n, also reaches a port"
    }
    set drivers {}
    set others {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master getName] ne $partition_master || [[$iterm getMTerm] getName] ne "rst_n"} {
            lappend others $iterm
        }
    }
    if {[llength $drivers] != 1} {
        error "reset_branches.tcl: $name has [llength $drivers] drivers"
    }
    if {[llength $others] == 0} {
        continue
    }

    # The copy takes the driver's input, which needs a plain buffer as driver.
    set driver [[lindex $drivers 0] getInst]
    set cell [[$driver getMaster] getName]
    if {![get_property [get_lib_cells $cell] is_buffer]} {
        error "reset_branches.tcl: $name is driven by [$driver getName] ($cell), which is not a buffer"
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    set driver_input [[lindex $inputs 0] getNet]

    set load_pins [lmap iterm $others { sta::db_to_sta_pin $iterm }]
    lassign [$driver getLocation] x y
    set buffer [insert_buffer -buffer_cell [get_lib_cells $cell] -load_pins $load_pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name reset_branch -net_name reset_branch]
    set buffer [sta::sta_to_db_inst $buffer]
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $driver_input
        }
    }
    $buffer setDoNotTouch 1
    puts "reset_branches: [llength $others] loads of $name moved to [$buffer getName] beside [$driver getName]"
    incr moved [llength $others]
    incr branches
}

if {$branches} {
    detailed_placement
    check_placement -verbose
}
puts "reset_branches: [llength $reset_nets] nets into the partitions' rst_n, $moved other loads on $branches new branches"
