# INPUTS
set level $::env(TRIAGE_LEVEL)
set partition [expr {[info exists ::env(TRIAGE_PARTITION)] ? $::env(TRIAGE_PARTITION) : ""}]
set corner $::env(CORNER)
set mode $::env(MODE)
set count $::env(TRIAGE_ENDPOINTS)
set platform $::env(PLATFORM_DIR)

if {![string is integer -strict $count] || $count < 1000} {
    error "timing_triage: TRIAGE_ENDPOINTS must be a whole number of at least 1000, not $count"
}

set suffixes {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $suffixes $corner]} {
    error "timing_triage: unknown corner $corner"
}
lassign [dict get $suffixes $corner] cell_suffix macro_suffix
set libraries [list $platform/lib/sg13g2_stdcell_$cell_suffix.lib]
foreach macro $::env(SRAM_NAMES) {
    lappend libraries $platform/lib/${macro}_$macro_suffix.lib
}

set netlists [list $::env(TRIAGE_NETLIST)]
set parasitics [list $::env(TRIAGE_SPEF)]
if {$partition ne ""} {
    lappend netlists $::env(TRIAGE_PARTITION_NETLIST)
    lappend parasitics $::env(TRIAGE_PARTITION_SPEF)
}
foreach file [concat $libraries $netlists $parasitics [list $::env(TRIAGE_SDC)]] {
    if {![file readable $file]} {
        error "timing_triage: missing input $file"
    }
}

# LIBRARIES AND NETLISTS
foreach library $libraries {
    read_liberty $library
}
foreach netlist $netlists {
    read_verilog $netlist
}
link_design $level

# CONSTRAINTS
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(TRIAGE_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
read_spef $::env(TRIAGE_SPEF)
set instances {}
if {$partition ne ""} {
    set instances [get_cells -filter "ref_name == $partition" *]
    if {[llength $instances] == 0} {
        error "timing_triage: $level has no instance of $partition"
    }
    foreach instance $instances {
        read_spef -path [get_full_name $instance] $::env(TRIAGE_PARTITION_SPEF)
    }
}

# ENDPOINTS
proc quote {text} {
    return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

# Start and end pins are described by their cell and library pin, so that the
# grouping needs no second look at the netlist.
proc describe {pin} {
    if {[get_property $pin is_port]} {
        return [list 1 "" [get_full_name $pin]]
    }
    set cell [get_cells -of_objects $pin]
    return [list 0 [get_property $cell ref_name] [get_property $pin lib_pin_name]]
}

set out [open $::env(TRIAGE_OUT).part w]
puts $out "\{\"level\": [quote $level], \"mode\": [quote $mode], \"corner\": [quote $corner],"
puts $out " \"requested\": $count, \"partition_instances\": [llength $instances],"
puts $out " \"checks\": \["
set separator ""
foreach {check side} {setup max hold min} {
    # Every timed endpoint is fetched once, which is cheap, to give the count
    # that the worst list is checked against. An endpoint under a max or min
    # delay exception also has a path in that exception's own group, so only
    # its worst path is kept.
    set paths [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 \
                   -sort_by_slack]
    set seen [dict create]
    set worst {}
    foreach path $paths {
        set name [get_full_name [get_property $path endpoint]]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        if {[llength $worst] < $count} {
            lappend worst $path
        }
    }
    puts "timing_triage: $level $mode $corner $check [dict size $seen] endpoints, [llength $paths] paths"
    puts $out "$separator\{\"check\": [quote $check], \"endpoints\": [dict size $seen], \"paths\": \["
    set separator ","
    set row_separator " "
    foreach path $worst {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set start_clock [get_property $path startpoint_clock]
        set end_clock [get_property $path endpoint_clock]
        lassign [describe $start] start_port start_cell start_lib_pin
        lassign [describe $end] end_port end_cell end_lib_pin
        set fields [list \
            [quote slack]: [get_property $path slack] \
            [quote arrival]: [get_property $path arrival] \
            [quote required]: [get_property $path required] \
            [quote role]: [quote [$path check_role]] \
            [quote group]: [quote [$path path_group]] \
            [quote start]: [quote [get_full_name $start]] \
            [quote start_clock]: [quote [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]] \
            [quote start_port]: $start_port \
            [quote start_cell]: [quote $start_cell] \
            [quote start_pin]: [quote $start_lib_pin] \
            [quote end]: [quote [get_full_name $end]] \
            [quote end_clock]: [quote [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]] \
            [quote end_port]: $end_port \
            [quote end_cell]: [quote $end_cell] \
            [quote end_pin]: [quote $end_lib_pin] \
            [quote points]: [llength [get_property $path points]]]
        set record {}
        foreach {key value} $fields {
            lappend record "$key $value"
        }
        puts $out "$row_separator\{[join $record {, }]\}"
        set row_separator ","
    }
    puts $out "\]\}"
}
puts $out "\]\}"
close $out

# The list takes its final name only when it is whole.
file rename -force $::env(TRIAGE_OUT).part $::env(TRIAGE_OUT)
