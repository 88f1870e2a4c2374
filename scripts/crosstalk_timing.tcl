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
    $::env(XTALK_TOP_SPEF) $::env(XTALK_PARTITION_SPEF) $::env(XTALK_SDC) $::env(XTALK_NETS)]]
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
set names {}
set handle [open $::env(XTALK_NETS)]
foreach line [split [read $handle] \n] {
    if {[string trim $line] ne ""} {
        lappend names [string trim $line]
    }
}
close $handle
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

# PINS
set nets_csv [open $out/nets.csv w]
set pins_csv [open $out/pins.csv w]
puts $nets_csv "net,capacitance,pin_capacitance,wire_capacitance,ports"
puts $pins_csv "net,pin,role,cell,lib_pin,slew_rise,slew_fall,arrival_max,arrival_min,slack_max,slack_min"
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
            [value $pin slack_max] [value $pin slack_min]] ,]
        if {$role ne "driver"} {
            continue
        }
        foreach input [get_pins -of_objects [get_property $pin instance] -filter "direction == input"] {
            puts $pins_csv [join [list $name [get_full_name $input] driver_input $cell "" "" "" \
                [value $input arrival_max] [value $input arrival_min] "" ""] ,]
        }
    }
}
close $nets_csv
close $pins_csv
if {[llength $missing] > 0} {
    error "crosstalk_timing: [llength $missing] nets of the list are not in the netlist, such as [lrange $missing 0 4]"
}
puts "crosstalk_timing: [llength $names] nets in $::env(MODE) mode at $corner with coupling factor $factor"
