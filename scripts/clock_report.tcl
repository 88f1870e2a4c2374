# INPUTS
# Every file is checked before anything is read, so that a missing view stops
# the run instead of leaving part of a tree unannotated.
set level $::env(CLOCK_LEVEL)
set top $::env(CLOCK_TOP)
set corner $::env(CORNER)
set out $::env(CLOCK_OUT)
set platform $::env(PLATFORM_DIR)
set clock_names $::env(CLOCK_NAMES)
set partition [expr {[info exists ::env(CLOCK_PARTITION)] ? $::env(CLOCK_PARTITION) : ""}]
set pair_paths [expr {[info exists ::env(CLOCK_PAIR_PATHS)] ? $::env(CLOCK_PAIR_PATHS) : 10}]

proc fail {message} {
    puts "clock_report: $message"
    exit 1
}

set suffixes {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $suffixes $corner]} {
    fail "unknown corner $corner"
}
if {$level ni {partition top flat}} {
    fail "unknown level $level"
}
lassign [dict get $suffixes $corner] cell_suffix macro_suffix
set libraries [list $platform/lib/sg13g2_stdcell_$cell_suffix.lib]
foreach macro $::env(SRAM_NAMES) {
    lappend libraries $platform/lib/${macro}_$macro_suffix.lib
}
if {$level eq "top"} {
    lappend libraries $::env(CLOCK_PARTITION_LIB)
}

set netlists [list $::env(CLOCK_NETLIST)]
set parasitics [list $::env(CLOCK_SPEF)]
if {$level eq "flat"} {
    lappend netlists $::env(CLOCK_PARTITION_NETLIST)
    lappend parasitics $::env(CLOCK_PARTITION_SPEF)
}
foreach file [concat $libraries $netlists $parasitics [list $::env(CLOCK_SDC)]] {
    if {![file readable $file] || [file size $file] == 0} {
        fail "missing input $file"
    }
}
file mkdir $out

# DESIGN
foreach library $libraries {
    read_liberty $library
}
foreach netlist $netlists {
    read_verilog $netlist
}
link_design $top

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Derates are removed so that the arrivals are the nominal delays of the
# corner. With the OCV derates, early and late arrivals would differ by about
# a tenth of the insertion delay and read as skew.
unset_timing_derate

read_spef [lindex $parasitics 0]
set instances {}
if {$level ne "partition"} {
    set instances [get_cells -filter "ref_name == $partition" *]
    if {[llength $instances] == 0} {
        fail "$top has no instance of $partition"
    }
}
if {$level eq "flat"} {
    foreach instance $instances {
        read_spef -path [get_full_name $instance] [lindex $parasitics 1]
    }
}

# CLOCKS
set defined [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach name $clock_names {
    if {$name ni $defined} {
        fail "clock $name is not defined in $top (clocks: $defined)"
    }
}

set rows [open $out/${level}_$corner.csv w]
puts $rows "level,corner,clock,quantity,value"
proc row {clock quantity value} {
    puts $::rows "$::level,$::corner,$clock,$quantity,$value"
}
row - clocks [join $defined " "]
row - partition_instances [llength $instances]

proc sink_kind {pin} {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {[string match RM_IHPSG13_* $ref]} {
        return sram
    }
    if {$ref eq $::partition} {
        return partition
    }
    return registers
}

proc sink_scope {name} {
    if {$::level eq "flat" && [regexp {^(u_band[0-9]+)/} $name -> scope]} {
        return $scope
    }
    return $::top
}

set failures 0
foreach name $clock_names {
    set clock [get_clocks $name]

    # SINKS AND ARRIVALS
    # Rising arrivals only, since every register, SRAM and partition pin
    # takes the rising edge.
    set arrivals [dict create]
    set kinds [dict create]
    set groups [dict create]
    set no_arrival {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set pin_name [get_full_name $pin]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival < 0} {
            lappend no_arrival $pin_name
            continue
        }
        dict set arrivals $pin_name $arrival
        dict set kinds $pin_name [sink_kind $pin]
        dict lappend groups "[sink_scope $pin_name] [sink_kind $pin]" $arrival
    }
    if {[llength $no_arrival] > 0} {
        puts "clock_report: [llength $no_arrival] sinks of $name have no propagated arrival, such as\
              [lrange $no_arrival 0 4]"
        incr failures
    }
    if {[dict size $arrivals] == 0} {
        puts "clock_report: clock $name reaches no register or SRAM"
        incr failures
        continue
    }

    # The partition's clock pin is a sink of the top, whether or not the
    # search counts the partition's view as a register.
    if {$level eq "top"} {
        foreach instance $instances {
            foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
                set pin_name [get_full_name $pin]
                if {[dict exists $arrivals $pin_name] || $name ni [lmap c [get_property $pin clocks] {get_name $c}]} {
                    continue
                }
                set arrival [get_property $pin arrival_max_rise]
                if {![string is double -strict $arrival] || $arrival < 0} {
                    puts "clock_report: partition pin $pin_name has no propagated arrival of $name"
                    incr failures
                    continue
                }
                dict set arrivals $pin_name $arrival
                dict set kinds $pin_name partition
                dict lappend groups "$top partition" $arrival
            }
        }
    }

    # INSERTION DELAY
    set all {}
    dict for {group values} $groups {
        lassign $group scope kind
        set sorted [lsort -real $values]
        set low [lindex $sorted 0]
        set high [lindex $sorted end]
        set key [expr {$scope eq $top ? $kind : "$scope.$kind"}]
        row $name $key.count [llength $sorted]
        row $name $key.min [format %.4f $low]
        row $name $key.max [format %.4f $high]
        row $name $key.spread [format %.4f [expr {$high - $low}]]
        if {$kind ne "partition"} {
            lappend all {*}$values
        }
    }
    set sorted [lsort -real $all]
    row $name all.count [llength $sorted]
    row $name all.min [format %.4f [lindex $sorted 0]]
    row $name all.max [format %.4f [lindex $sorted end]]
    row $name all.spread [format %.4f [expr {[lindex $sorted end] - [lindex $sorted 0]}]]

    # TREE
    # The tree is walked from the port through buffers, inverters and the
    # clock inputs of clock gates. Any other cell on the way is counted apart
    # and walked through. The flat design is not walked, because its nets
    # cross the partition boundary.
    if {$level ne "flat"} {
        set port [get_ports $name]
        set buffers 0
        set inverters 0
        set gates 0
        set unloaded 0
        set others [dict create]
        set depths [dict create]
        set worst_slew [get_property $port slew_max]
        set worst_pin $name
        set visited [dict create]
        set queue [list [list [get_nets -of_objects $port] 0]]
        while {[llength $queue] > 0} {
            set queue [lassign $queue entry]
            lassign $entry net depth
            foreach load [get_pins -of_objects $net -filter "direction == input"] {
                set load_name [get_full_name $load]
                set slew [get_property $load slew_max]
                if {[string is double -strict $slew] && $slew > $worst_slew} {
                    set worst_slew $slew
                    set worst_pin $load_name
                }
                if {[dict exists $arrivals $load_name]} {
                    dict set depths $load_name $depth
                    continue
                }
                set cell [get_cells -of_objects $load]
                set cell_name [get_full_name $cell]
                if {[dict exists $visited $cell_name]} {
                    continue
                }
                dict set visited $cell_name 1
                if {[get_property $cell is_buffer]} {
                    incr buffers
                } elseif {[get_property $cell is_inverter]} {
                    incr inverters
                } elseif {[get_property $cell is_clock_gate] && [get_property $load is_clock]} {
                    incr gates
                } elseif {[get_property $cell is_sequential] || [get_property $cell is_macro]} {
                    dict incr others "[get_property $cell ref_name]/[get_property $load lib_pin_name]"
                    continue
                } else {
                    dict incr others [get_property $cell ref_name]
                }
                set fanout 0
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    set output_net [get_nets -quiet -of_objects $output]
                    if {$output_net ne ""} {
                        incr fanout [llength [get_pins -of_objects $output_net -filter "direction == input"]]
                        lappend queue [list $output_net [expr {$depth + 1}]]
                    }
                }
                if {$fanout == 0} {
                    incr unloaded
                }
            }
        }
        set unreached [expr {[dict size $arrivals] - [dict size $depths]}]
        if {$unreached > 0} {
            puts "clock_report: $unreached sinks of $name are not reached by the walk from its port"
            incr failures
        }
        set levels [lsort -integer [dict values $depths]]
        set kind_levels [dict create]
        dict for {pin_name depth} $depths {
            dict lappend kind_levels [dict get $kinds $pin_name] $depth
        }
        dict for {kind values} $kind_levels {
            set values [lsort -integer $values]
            row $name $kind.levels_min [lindex $values 0]
            row $name $kind.levels_max [lindex $values end]
        }
        row $name buffers $buffers
        row $name inverters $inverters
        row $name clock_gates $gates
        row $name unloaded_cells $unloaded
        row $name other_cells [expr {[dict size $others] == 0 ? "none" : [join [dict keys $others] " "]}]
        row $name other_count [tcl::mathop::+ 0 {*}[dict values $others]]
        row $name levels.min [lindex $levels 0]
        row $name levels.max [lindex $levels end]
        row $name transition.max [format %.4f $worst_slew]
        row $name transition.pin $worst_pin
    }

    # TRANSITION AT THE SINKS
    set worst_slew 0.0
    set worst_pin ""
    foreach pin_name [dict keys $arrivals] {
        set slew [get_property [get_pins $pin_name] slew_max]
        if {[string is double -strict $slew] && $slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin $pin_name
        }
    }
    row $name sink_transition.max [format %.4f $worst_slew]
    row $name sink_transition.pin $worst_pin

    # SKEW BETWEEN PAIRS
    # Pairs come from the worst setup paths into every endpoint, up to
    # CLOCK_PAIR_PATHS of them each, launched and captured by this clock at a
    # register or SRAM. Skew is the capture arrival minus the launch arrival,
    # both nominal, so it holds neither derate nor CRPR. The partition's pin
    # at the top is left out, since its own insertion delay lies beyond it.
    set by_instance [dict create]
    dict for {pin_name arrival} $arrivals {
        dict lappend by_instance [file dirname $pin_name] $pin_name
    }
    set pairs [dict create]
    set crossing [dict create]
    set paths [find_timing_paths -path_delay max -group_path_count 10000000 \
                   -endpoint_path_count $pair_paths -unique_paths_to_endpoint]
    foreach path $paths {
        set capture_clock [get_property $path endpoint_clock]
        set launch_clock [get_property $path startpoint_clock]
        if {$capture_clock eq "" || $launch_clock eq ""
            || [get_name $capture_clock] ne $name || [get_name $launch_clock] ne $name} {
            continue
        }
        set capture [get_full_name [get_property $path endpoint_clock_pin]]
        set start [get_property $path startpoint]
        set launch [get_full_name $start]
        if {![dict exists $arrivals $launch]} {
            set candidates [expr {[dict exists $by_instance [file dirname $launch]] ?
                                  [dict get $by_instance [file dirname $launch]] : {}}]
            if {[llength $candidates] != 1} {
                continue
            }
            set launch [lindex $candidates 0]
        }
        if {![dict exists $arrivals $capture] || $launch eq $capture
            || [dict get $kinds $capture] eq "partition" || [dict get $kinds $launch] eq "partition"} {
            continue
        }
        set skew [expr {[dict get $arrivals $capture] - [dict get $arrivals $launch]}]
        dict set pairs "$launch $capture" $skew
        if {[sink_scope $launch] ne [sink_scope $capture]} {
            dict set crossing "$launch $capture" $skew
        }
    }
    foreach {set_name found} [list pairs $pairs crossing $crossing] {
        if {$set_name eq "crossing" && $level ne "flat"} {
            continue
        }
        row $name $set_name.count [dict size $found]
        if {[dict size $found] == 0} {
            continue
        }
        set ordered [lsort -real -stride 2 -index 1 $found]
        lassign [lrange $ordered 0 1] low_pair low
        lassign [lrange $ordered end-1 end] high_pair high
        row $name $set_name.most_negative [format %.4f $low]
        row $name $set_name.most_negative_pair [join $low_pair " to "]
        row $name $set_name.most_positive [format %.4f $high]
        row $name $set_name.most_positive_pair [join $high_pair " to "]
    }
}
if {$failures > 0} {
    close $rows
    fail "$failures failed checks at $level $corner"
}
row - end done
close $rows
puts "clock_report: $level $corner done"
