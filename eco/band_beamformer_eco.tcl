set platform $::env(PLATFORM_DIR)
set out $::env(ECO_RESULTS)

read_db $::env(ECO_START)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SRAM_NAMES) {
    read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
}
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# FILL OFF
# All metal fill goes, and the release's fill stage lays it again on the routed ECO.
set fill_count [llength [$block getFills]]
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
puts "eco: $fill_count fill shapes removed"

# START STATE
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set start_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_nets [$net getName] [net_pins $net]
    }
}
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation]]
}

# NEW NETLIST
source $platform/fastroute.tcl
global_route -start_incremental
source $::env(ECO_NETLIST_HOOK)
eliminate_dead_logic

set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend new_cells $inst
    }
}
set removed_cells {}
foreach name [dict keys $start_cells] {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed_cells $name
    }
}

# FANOUT
# The new cells take their inputs from the nets that the netlist update chose, which can
# put a leaf of the clock tree or of a buffered reset or scan enable over the fanout limit.
# Such a pin moves to the nearest leaf with room that carries the same signal: a net that
# drives no buffer and leads back through buffers and an even number of inverters to the
# same source.
set fanout_limit 8

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc net_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [list port [[lindex [$net getBTerms] 0] getName] $inverted]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return [list none [$net getName] $inverted]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            return [list cell [$inst getName] $inverted]
        }
        set net [[$inst findITerm A] getNet]
    }
    error "eco: no source found behind [$net getName]"
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

set nets_by_source [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [net_driver $net] eq "NULL"} continue
    set driver [[net_driver $net] getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_\[bi\]\[un\]\[fv\]_* [[[$iterm getInst] getMaster] getName]]} {
            set leaf 0
            break
        }
    }
    if {$leaf} {
        dict lappend nets_by_source [net_source $net] $net
    }
}

foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[sink_count $net] <= $fanout_limit} continue
        set source [net_source $net]
        lassign [$inst getLocation] x y
        set best "NULL"
        set best_distance 0
        if {[dict exists $nets_by_source $source]} {
            foreach candidate [dict get $nets_by_source $source] {
                if {[sink_count $candidate] >= $fanout_limit} continue
                lassign [[[net_driver $candidate] getInst] getLocation] cx cy
                set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$best eq "NULL" || $distance < $best_distance} {
                    set best $candidate
                    set best_distance $distance
                }
            }
        }
        if {$best eq "NULL"} {
            error "eco: no net with room carries the signal of [$net getName] to [$inst getName]"
        }
        $iterm disconnect
        $iterm connect $best
        puts "eco: [$inst getName]/[[$iterm getMTerm] getName] moved from [$net getName] to [$best getName],\
              [expr {$best_distance / 1000.0}] um away"
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [sink_count $net] > $fanout_limit && [net_driver $net] ne "NULL"} {
        set driver [[net_driver $net] getInst]
        if {[lsearch -exact $new_cells $driver] >= 0} {
            error "eco: new cell [$driver getName] drives [sink_count $net] sinks"
        }
    }
}

# PLACEMENT
# Fillers go, every start cell is locked, and only the new cells are legalized. The
# fillers then return wherever no new cell stands, and new ones fill the gaps.
set fill_masters $::env(FILL_CELLS)
set fillers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $fill_masters} {
        lappend fillers [list [$inst getName] $master [$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set boxes {}
foreach inst $new_cells {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set given_way {}
foreach filler $fillers {
    lassign $filler name master location orient
    set master [$db findMaster $master]
    lassign $location x0 y0
    set x1 [expr {$x0 + [$master getWidth]}]
    set y1 [expr {$y0 + [$master getHeight]}]
    set overlap 0
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            set overlap 1
            break
        }
    }
    if {$overlap} {
        lappend given_way $name
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x0 $y0
    $inst setPlacementStatus PLACED
}
filler_placement -prefix ECO_FILLER_ $fill_masters
check_placement

set moved {}
dict for {name start} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [lrange $start 1 2] ne [$inst getLocation]} {
        lappend moved $name
    }
}
if {[llength $moved] > 0} {
    error "eco: start cells moved: [lrange $moved 0 9]"
}

# ROUTING
# Every net whose pins changed loses its wires and is routed again.
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
}
global_route -end_incremental -verbose -congestion_report_file $out/eco_congestion.rpt
repair_antennas
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $out/eco_route_drc.rpt -output_maze $out/eco_maze.log
if {[check_antennas]} {
    repair_antennas
    detailed_route -droute_end_iter 64 -verbose 1 -output_drc $out/eco_route_drc.rpt -output_maze $out/eco_maze.log
}
check_antennas -report_file $out/eco_antennas.log

# RECORD
set record [open $out/eco_changes.txt w]
puts $record "fill shapes removed\t$fill_count"
puts $record "cells added\t[llength $new_cells]"
foreach inst $new_cells {
    puts $record "added\t[$inst getName]\t[[$inst getMaster] getName]\t[$inst getLocation]"
}
puts $record "cells removed\t[llength $removed_cells]"
foreach name $removed_cells {
    puts $record "removed\t$name"
}
puts $record "fillers given way\t[llength $given_way]"
foreach name $given_way {
    puts $record "filler\t$name"
}
puts $record "nets routed again\t[llength $rerouted]"
foreach name $rerouted {
    puts $record "net\t$name"
}
close $record
puts "eco: [llength $new_cells] cells added, [llength $removed_cells] removed, [llength $given_way] fillers gave way, [llength $rerouted] nets routed again"

# SUPPLIES
# New cells and the fillers put back take the database's own global connection rules.
global_connect

write_db $out/5_route.odb
write_def $out/5_route.def
