# INPUTS
set side $::env(VIEW_TIMING_SIDE)
set top $::env(VIEW_TIMING_TOP)
set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(VIEW_TIMING_OUT)
set platform $::env(PLATFORM_DIR)
set constraints $::env(VIEW_TIMING_SDC)

set suffixes {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $suffixes $corner]} {
    error "view_timing: unknown corner $corner"
}
if {$side ni {flat view}} {
    error "view_timing: unknown side $side"
}
lassign [dict get $suffixes $corner] cell_suffix macro_suffix
set libraries {}
set netlists {}
set parasitics {}
if {$side eq "flat"} {
    lappend libraries $platform/lib/sg13g2_stdcell_$cell_suffix.lib
    foreach macro $::env(SRAM_NAMES) {
        lappend libraries $platform/lib/${macro}_$macro_suffix.lib
    }
    set netlists [list $::env(VIEW_TIMING_TOP_NETLIST) $::env(VIEW_TIMING_PARTITION_NETLIST)]
    set parasitics [list $::env(VIEW_TIMING_TOP_SPEF) $::env(VIEW_TIMING_PARTITION_SPEF)]
} else {
    lappend libraries $::env(VIEW_TIMING_LIB)
}
foreach file [concat $libraries $netlists $parasitics [list $constraints]] {
    if {![file readable $file]} {
        error "view_timing: missing input $file"
    }
}
file mkdir $out

# LIBRARIES AND NETLISTS
foreach library $libraries {
    read_liberty $library
}

if {$side eq "flat"} {
    foreach netlist $netlists {
        read_verilog $netlist
    }
    link_design $top
} else {
    # The timer links only a Verilog top, so the view's cell is placed once in a
    # wrapper that brings every pin out under its own name.
    set cell [get_lib_cells -quiet */$top]
    if {[llength $cell] != 1} {
        error "view_timing: [lindex $libraries 0] holds no single cell $top"
    }
    set widths [dict create]
    set directions [dict create]
    set bit_counts [dict create]
    foreach pin [get_lib_pins -of_objects $cell] {
        set name [get_name $pin]
        set direction [get_property $pin direction]
        if {$direction ni {input output}} {
            error "view_timing: pin $name of $top has direction $direction"
        }
        set bit -1
        regexp {^(.+)\[([0-9]+)\]$} $name -> name bit
        dict set directions $name $direction
        dict incr bit_counts $name
        if {![dict exists $widths $name] || $bit > [dict get $widths $name]} {
            dict set widths $name $bit
        }
    }
    set declarations {}
    set connections {}
    dict for {name msb} $widths {
        if {$msb >= 0 && [dict get $bit_counts $name] != $msb + 1} {
            error "view_timing: bus $name of $top does not count from bit 0 up to $msb"
        }
        set range [expr {$msb < 0 ? "" : "\[$msb:0\] "}]
        lappend declarations "  [dict get $directions $name] $range$name;"
        lappend connections "    .$name\($name\)"
    }
    set wrapper $out/wrapper_$corner.v
    set handle [open $wrapper w]
    puts $handle "module ${top}_wrapper ([join [dict keys $widths] {, }]);"
    puts $handle [join $declarations \n]
    puts $handle "  $top view (\n[join $connections ,\n]\n  );"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design ${top}_wrapper
}

# CONSTRAINTS
# Both sides take the same file, without driving cells as the views were
# written. The clock tree is left unbuilt on purpose, so that the port budgets
# are taken from the ideal clock edge on both sides. With the tree built they
# would name a register clock pin of the flat netlist, which the view lacks.
set ::SIGNOFF_MODE $mode
read_sdc $constraints
set_propagated_clock [all_clocks]

# PARASITICS
if {$side eq "flat"} {
    lassign $parasitics top_spef partition_spef
    read_spef $top_spef
    set instances [get_cells -filter "ref_name == $::env(VIEW_TIMING_PARTITION)" *]
    if {[llength $instances] == 0} {
        error "view_timing: $top has no instance of $::env(VIEW_TIMING_PARTITION)"
    }
    foreach instance $instances {
        read_spef -path [get_full_name $instance] $partition_spef
    }
}

# WORST PATH AT EACH PORT
proc worst_at {port direction side} {
    set anchor [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths -path_delay $side $anchor $port -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return "none - -"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
        return "none - -"
    }
    if {$direction eq "input"} {
        set clock [get_property $path endpoint_clock]
        set far [get_full_name [get_property $path endpoint]]
    } else {
        set clock [get_property $path startpoint_clock]
        set far [get_full_name [get_property $path startpoint]]
    }
    set clock_name [expr {$clock eq "" ? "-" : [get_name $clock]}]
    return [list [format %.4f $slack] $clock_name $far]
}

set tag ${side}_${mode}_$corner
set handle [open $out/ports_$tag.txt w]
puts $handle "side $side mode $mode corner $corner top $top"
foreach clock [all_clocks] {
    puts $handle "clock [get_name $clock] [format %.4f [get_property $clock period]]"
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set count 0
foreach direction {input output} {
    set ports [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}]
    foreach port [lsort -command {apply {{a b} {string compare [get_name $a] [get_name $b]}}} $ports] {
        if {[get_name $port] in $clock_ports} {
            continue
        }
        lassign [worst_at $port $direction max] setup setup_clock setup_far
        lassign [worst_at $port $direction min] hold hold_clock hold_far
        puts $handle "port [get_name $port] $direction setup $setup $setup_clock $setup_far hold $hold $hold_clock $hold_far"
        incr count
    }
}

# paths from an input straight to an output
set through {}
foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -from [all_inputs -no_clocks] -to [all_outputs] \
                   -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        lappend through none - -
        continue
    }
    set path [lindex $paths 0]
    lappend through [format %.4f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}
puts $handle "through setup [lrange $through 0 2] hold [lrange $through 3 5]"
puts $handle "end ports $count"
close $handle
puts "view_timing: $count ports written to $out/ports_$tag.txt"
