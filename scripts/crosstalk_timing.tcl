# INPUTS
set corner $::env(CORNER)
set factor $::env(XTALK_MILLER)
set out $::env(XTALK_OUT)
set platform $::env(PLATFORM_DIR)
set partition $::env(XTALK_PARTITION)

set suffixes {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $suffixes $corner]} {
    error "crosstalk_timing: unknown corner $corner"
}
lassign [dict get $suffixes $corner] cell_suffix macro_suffix
set libraries [list $platform/lib/sg13g2_stdcell_$cell_suffix.lib]
foreach macro $::env(SRAM_NAMES) {
    lappend libraries $platform/lib/${macro}_$macro_suffix.lib
}
set inputs [concat $libraries [list $::env(XTALK_TOP_NETLIST) $::env(XTALK_PARTITION_NETLIST) \
    $::env(XTALK_TOP_SPEF) $::env(XTALK_PARTITION_SPEF) $::env(XTALK_SDC) $::env(XTALK_NETS) \
    $::env(XTALK_AGGRESSORS)]]
foreach file $inputs {
    if {![file readable $file] || [file size $file] == 0} {
        error "crosstalk_timing: missing or empty input $file"
    }
}

# DESIGN
foreach library $libraries {
    read_liberty $library
}
read_verilog $::env(XTALK_TOP_NETLIST)
read_verilog $::env(XTALK_PARTITION_NETLIST)
link_design $::env(XTALK_TOP)

set ::SIGNOFF_MODE $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(XTALK_SDC)
set_propagated_clock [all_clocks]

# Ports named here lose their case analysis, so that the nets they drive
# (the scan enable tree) get edges for the glitch estimate.
if {[info exists ::env(XTALK_FREE_PORTS)] && $::env(XTALK_FREE_PORTS) ne ""} {
    unset_case_analysis [get_ports $::env(XTALK_FREE_PORTS)]
}

# PARASITICS
# Coupling capacitors are grounded with the given factor: 1 is nominal, 2 has
# every neighbour switch against the net (late) and 0 with it (early).
read_spef -coupling_reduction_factor $factor $::env(XTALK_TOP_SPEF)
set instances [get_cells -filter "ref_name == $partition" *]
if {[llength $instances] == 0} {
    error "crosstalk_timing: no instance of $partition"
}
foreach instance $instances {
    read_spef -coupling_reduction_factor $factor -path [get_full_name $instance] $::env(XTALK_PARTITION_SPEF)
}

# NETS
proc read_list {path} {
    set names {}
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {[string trim $line] ne ""} {
            lappend names [string trim $line]
        }
    }
    close $handle
    return $names
}
set names [read_list $::env(XTALK_NETS)]
set top_nets [dict create]
foreach net [get_nets *] {
    dict set top_nets [get_full_name $net] $net
}

proc value {object property} {
    set number [get_property $object $property]
    if {![string is double -strict $number]} {
        return ""
    }
    return [format %.5f $number]
}

# A pin on a partition instance is followed to the leaf pins of the net inside
# it, so that slews and slacks are those of the cells that load the net.
proc leaf_pins {net} {
    set leaves {}
    foreach pin [get_pins -of_objects $net] {
        if {![get_property $pin is_hierarchical]} {
            lappend leaves $pin
            continue
        }
        set inner [get_nets -quiet [get_full_name $pin]]
        if {$inner eq ""} {
            error "crosstalk_timing: no net inside [get_full_name $pin]"
        }
        foreach leaf [get_pins -of_objects $inner] {
            if {![get_property $leaf is_hierarchical]} {
                lappend leaves $leaf
            }
        }
    }
    return $leaves
}

# DRIVERS OF EVERY TOP NET
# The neighbours' edges set the glitch that a holding driver lets through.
set drivers_csv [open $out/drivers.csv w]
puts $drivers_csv "net,pin,slew_rise,slew_fall"
dict for {name net} $top_nets {
    foreach pin [leaf_pins $net] {
        if {[get_property $pin direction] eq "output"} {
            puts $drivers_csv "$name,[get_full_name $pin],[value $pin slew_max_rise],[value $pin slew_max_fall]"
        }
    }
}
close $drivers_csv

proc finite {args} {
    foreach number $args {
        if {![string is double -strict $number] || abs($number) > 1e20} {
            return 0
        }
    }
    return 1
}

# Required times at a load, for each edge apart, so that a glitch window can be
# held against them: the latest that setup allows and the earliest that hold allows.
proc required {pin} {
    set late ""
    set early ""
    foreach edge {rise fall} {
        set arrival [get_property $pin arrival_max_$edge]
        set slack [get_property $pin slack_max_$edge]
        if {[finite $arrival $slack]} {
            set time [expr {$arrival + $slack}]
            if {$late eq "" || $time < $late} {
                set late $time
            }
        }
        set arrival [get_property $pin arrival_min_$edge]
        set slack [get_property $pin slack_min_$edge]
        if {[finite $arrival $slack]} {
            set time [expr {$arrival - $slack}]
            if {$early eq "" || $time > $early} {
                set early $time
            }
        }
    }
    return [list [expr {$late eq "" ? "" : [format %.5f $late]}] [expr {$early eq "" ? "" : [format %.5f $early]}]]
}

# PINS
set nets_csv [open $out/nets.csv w]
set pins_csv [open $out/pins.csv w]
puts $nets_csv "net,capacitance,pin_capacitance,wire_capacitance,ports"
puts $pins_csv "net,pin,role,cell,lib_pin,slew_rise,slew_fall,arrival_max,arrival_min,slack_max,slack_min,required_max,required_min"
set missing {}
foreach name $names {
    if {![dict exists $top_nets $name]} {
        lappend missing $name
        continue
    }
    set net [dict get $top_nets $name]
    set leaves [leaf_pins $net]
    set ports [llength [get_ports -quiet -of_objects $net]]
    puts $nets_csv "$name,[value $net capacitance],[value $net pin_capacitance],[value $net wire_capacitance],$ports"

    foreach pin $leaves {
        set cell [get_property [get_property $pin instance] ref_name]
        set lib_pin [lindex [split [get_full_name $pin] /] end]
        set role load
        if {[get_property $pin direction] eq "output"} {
            set role driver
        }
        puts $pins_csv [join [list $name [get_full_name $pin] $role $cell $lib_pin \
            [value $pin slew_max_rise] [value $pin slew_max_fall] [value $pin arrival_max] [value $pin arrival_min] \
            [value $pin slack_max] [value $pin slack_min] {*}[required $pin]] ,]
        if {$role ne "driver"} {
            continue
        }
        foreach input [get_pins -of_objects [get_property $pin instance] -filter "direction == input"] {
            puts $pins_csv [join [list $name [get_full_name $input] driver_input $cell "" "" "" \
                [value $input arrival_max] [value $input arrival_min] "" "" "" ""] ,]
        }
    }
}
close $nets_csv
close $pins_csv
if {[llength $missing] > 0} {
    error "crosstalk_timing: [llength $missing] nets of the list are not in the netlist, such as [lrange $missing 0 4]"
}

# LOAD CLASSES
# Every load is followed through the combinational cells, across the partition
# boundary too, to the pins where the net's value is used. A pin with a timing
# check and no arc to an output samples on its clock's edge. A pin with a check
# and an arc to an output (a set or clear, or a latch input) acts without the
# edge. An output port samples in the clock of its output delay.
proc clock_names {clocks} {
    set names {}
    foreach clock $clocks {
        lappend names [get_name $clock]
    }
    return [join [lsort -unique $names] " "]
}

proc endpoint_class {pin} {
    if {[get_property $pin is_port]} {
        set paths [find_timing_paths -to $pin -path_delay max]
        set clock [expr {[llength $paths] ? [get_property [lindex $paths 0] endpoint_clock] : ""}]
        if {$clock eq ""} {
            return [list port ""]
        }
        return [list sampled [get_name $clock]]
    }
    if {[get_property $pin is_register_clock]} {
        return [list clock [clock_names [get_property $pin clocks]]]
    }
    set name [get_full_name $pin]
    set instance [file dirname $name]
    set checks {}
    foreach edge [get_timing_edges -to $pin] {
        set from [get_property $edge from_pin]
        if {[get_property $edge sense] eq "unknown" && [get_full_name $from] ne $name
            && [file dirname [get_full_name $from]] eq $instance} {
            lappend checks $from
        }
    }
    if {[llength $checks] == 0} {
        return [list unchecked ""]
    }
    set through 0
    foreach edge [get_timing_edges -from $pin] {
        set to [get_property $edge to_pin]
        if {[get_property $edge sense] ne "unknown" && [get_property $to direction] eq "output"} {
            set through 1
        }
    }
    set clocks {}
    foreach from $checks {
        lappend clocks {*}[get_property $from clocks]
    }
    return [list [expr {$through ? "asynchronous" : "sampled"}] [clock_names $clocks]]
}

# Leaf loads and output ports of a driver's net, on both sides of every
# hierarchical pin that the net passes.
proc net_loads {driver} {
    set queue [get_nets -quiet -of_objects $driver]
    set seen {}
    set loads {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        set name [get_full_name $net]
        if {$name in $seen} {
            continue
        }
        lappend seen $name
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin is_hierarchical]} {
                lappend queue {*}[get_nets -quiet [get_full_name $pin]] {*}[get_nets -quiet -of_objects $pin]
            } elseif {[get_property $pin direction] ne "output"} {
                lappend loads $pin
            }
        }
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq "output"} {
                lappend loads $port
            }
        }
    }
    return $loads
}

proc endpoints_of {start} {
    global classes
    set queue [list $start]
    set seen [dict create]
    set found {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue pin]
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        if {![dict exists $classes $name]} {
            dict set classes $name [endpoint_class $pin]
        }
        if {[lindex [dict get $classes $name] 0] ne "unchecked" || [get_property $pin is_port]} {
            lappend found $pin
            continue
        }
        set outputs {}
        foreach edge [get_timing_edges -from $pin] {
            set to [get_property $edge to_pin]
            if {[get_property $edge sense] ne "unknown" && [get_property $to direction] eq "output"} {
                lappend outputs $to
            }
        }
        if {[llength $outputs] == 0} {
            lappend found $pin
            continue
        }
        foreach output $outputs {
            lappend queue {*}[net_loads $output]
        }
    }
    return $found
}

set loads_csv [open $out/loads.csv w]
puts $loads_csv "net,load,endpoint,cell,lib_pin,class,clocks"
set classes [dict create]
foreach name $names {
    foreach pin [leaf_pins [dict get $top_nets $name]] {
        if {[get_property $pin direction] eq "output"} {
            continue
        }
        foreach endpoint [endpoints_of $pin] {
            set endpoint_name [get_full_name $endpoint]
            lassign [dict get $classes $endpoint_name] class clocks
            set cell ""
            set lib_pin ""
            if {![get_property $endpoint is_port]} {
                set cell [get_property [get_property $endpoint instance] ref_name]
                set lib_pin [get_property $endpoint lib_pin_name]
            }
            puts $loads_csv [join [list $name [get_full_name $pin] $endpoint_name $cell $lib_pin $class $clocks] ,]
        }
    }
}
close $loads_csv

# AGGRESSORS
# Each neighbour in the extraction, the partitions' inner nets by their full
# names, with its clocks, whether the mode holds it constant, and the window in
# which it switches: earliest arrival at its driver, latest at any of its pins.
# An inner net of a partition input is driven through its hierarchical pin.
set all_nets [dict create]
foreach net [get_nets -hierarchical *] {
    dict set all_nets [string map [list \\ ""] [get_full_name $net]] $net
}
set boundary [dict create]
foreach instance $instances {
    foreach pin [get_pins -of_objects $instance] {
        dict set boundary [string map [list \\ ""] [get_full_name $pin]] $pin
    }
}
set aggressors_csv [open $out/aggressors.csv w]
puts $aggressors_csv "net,driver,kind,clocks,arrival_min,arrival_max,arrival_max_rise,arrival_max_fall,arrival_min_rise,arrival_min_fall,slew_min,slew_max"
set unknown 0
foreach name [read_list $::env(XTALK_AGGRESSORS)] {
    if {![dict exists $all_nets $name]} {
        puts $aggressors_csv "$name,,unknown,,,,,,,,,"
        incr unknown
        continue
    }
    set pins [leaf_pins [dict get $all_nets $name]]
    if {[dict exists $boundary $name]} {
        foreach outer [get_nets -quiet -of_objects [dict get $boundary $name]] {
            lappend pins {*}[leaf_pins $outer]
        }
    }
    set drivers {}
    foreach pin $pins {
        if {[get_property $pin direction] eq "output"} {
            lappend drivers $pin
        }
    }

    # A net driven from an input port is read at its first load, which has the
    # port's clocks and constant.
    set driver_name ""
    if {[llength $drivers] == 0} {
        set ports [get_ports -quiet -of_objects [dict get $all_nets $name]]
        if {[llength $ports] == 0 || [llength $pins] == 0} {
            puts $aggressors_csv "$name,,undriven,,,,,,,,,"
            continue
        }
        lappend drivers [lindex $pins 0]
        set driver_name [get_full_name [lindex $ports 0]]
    }
    set driver [lindex $drivers 0]
    if {$driver_name eq ""} {
        set driver_name [get_full_name $driver]
    }
    set kind data
    set clocks [clock_names [get_property $driver clock_domains]]
    if {[llength [get_property $driver clocks]] > 0} {
        set kind clock
        set clocks [clock_names [get_property $driver clocks]]
    } elseif {[sta::pin_sim_logic_value $driver] in {0 1}} {
        set kind static
    } elseif {$clocks eq ""} {
        set kind unclocked
    }
    set latest ""
    set slews {}
    foreach pin $pins {
        set arrival [value $pin arrival_max]
        if {[finite $arrival] && ($latest eq "" || $arrival > $latest)} {
            set latest $arrival
        }
        foreach edge {rise fall} {
            set slew [value $pin slew_max_$edge]
            if {[finite $slew]} {
                lappend slews $slew
            }
        }
    }
    set slews [lsort -real $slews]
    puts $aggressors_csv [join [list $name $driver_name $kind $clocks [value $driver arrival_min] $latest \
        [value $driver arrival_max_rise] [value $driver arrival_max_fall] [value $driver arrival_min_rise] \
        [value $driver arrival_min_fall] [lindex $slews 0] [lindex $slews end]] ,]
}
close $aggressors_csv
puts "crosstalk_timing: $unknown neighbours of the list are not nets of the netlist"
puts "crosstalk_timing: [llength $names] nets in $::env(MODE) mode at $corner with coupling factor $factor"
