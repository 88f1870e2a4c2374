# INPUTS
set top $::env(POWER_TOP)
set out $::env(POWER_OUT)
set netlist $::env(POWER_NETLIST)
set parasitics $::env(POWER_SPEF)
set constraints $::env(POWER_SDC)
set libraries $::env(POWER_LIBERTY)
set partition [expr {[info exists ::env(POWER_PARTITION)] ? $::env(POWER_PARTITION) : ""}]
set activity [expr {[info exists ::env(POWER_ACTIVITY)] ? $::env(POWER_ACTIVITY) : ""}]

proc fail {message} {
    puts "power_report: $message"
    exit 1
}

set inputs [concat $libraries [list $netlist $parasitics $constraints]]
if {$activity ne ""} {
    lappend inputs $activity
}
foreach file $inputs {
    if {![file readable $file] || [file size $file] == 0} {
        fail "missing input $file"
    }
}
file mkdir $out

# DESIGN
foreach library $libraries {
    read_liberty $library
}
read_verilog $netlist
link_design $top

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
read_spef $parasitics

# PINS
# Without an activity file the session only lists the pins and their nets,
# which the activity conversion needs before the power run.
if {$activity ne ""} {
    read_saif -scope $::env(POWER_SCOPE) $activity
}

set pin_file [open $out/pins.tsv w]
set instance_file [open $out/instances.tsv w]
puts $pin_file "instance\tpin\tdirection\tnet\tclock\tregister_clock\tdensity\tduty\torigin"
puts $instance_file "instance\tcell\tkind\tinternal_w\tswitching_w\tleakage_w"
set scene [sta::cmd_scene]
set register_clocks {}
foreach instance [get_cells *] {
    set name [get_full_name $instance]
    set cell [get_property $instance ref_name]
    set library_cell [get_lib_cells -quiet */$cell]
    if {$cell eq $partition} {
        set kind block
    } elseif {[llength $library_cell] == 0} {
        fail "no Liberty cell for $name ($cell)"
    } elseif {[get_property $library_cell is_macro] || [get_property $library_cell is_memory]} {
        set kind macro
    } elseif {[get_property $library_cell is_clock_gate]} {
        set kind clock_gate
    } elseif {[get_property $library_cell is_sequential]} {
        set kind register
    } elseif {[get_property $library_cell is_buffer]} {
        set kind buffer
    } elseif {[get_property $library_cell is_inverter]} {
        set kind inverter
    } else {
        set kind logic
    }
    foreach pin [get_pins -of_objects $instance] {
        if {$kind eq "register" && [get_property $pin is_register_clock]} {
            foreach clock [get_property $pin clocks] {
                dict lappend register_clocks [get_property $clock period] $pin
            }
        }
        set net [get_property $pin net]
        set net_name [expr {$net eq "" ? "" : [get_full_name $net]}]
        if {$activity ne ""} {
            lassign [get_property $pin activity] density duty origin
        } else {
            lassign {0 0 none} density duty origin
        }
        puts $pin_file [join [list $name [get_property $pin lib_pin_name] [get_property $pin direction] $net_name \
            [get_property $pin is_clock] [get_property $pin is_register_clock] $density $duty $origin] "\t"]
    }
    if {$activity ne ""} {
        lassign [sta::instance_power $instance $scene] internal switching leakage
    } else {
        lassign {0 0 0} internal switching leakage
    }
    puts $instance_file [join [list $name $cell $kind $internal $switching $leakage] "\t"]
}
close $pin_file
close $instance_file

# CLOCKS
set clock_file [open $out/clocks.tsv w]
puts $clock_file "clock\tperiod_ns\tsource"
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        puts $clock_file [join [list [get_name $clock] [get_property $clock period] [get_full_name $source]] "\t"]
    }
}
close $clock_file

# POWER
if {$activity ne ""} {
    report_activity_annotation > $out/annotation.txt
    report_power -format json -digits 6 > $out/power.json
    report_power > $out/power.txt

    # UNGATED CLOCK PINS
    # The same run with every register clock pin at its clock's full rate gives
    # what the clock gates save at the registers.
    dict for {period pins} $register_clocks {
        set_power_activity -pins $pins -density [expr {2.0 / $period}] -duty 0.5
    }
    report_power -format json -digits 6 > $out/power_ungated.json
}
puts "power_report: [llength [get_cells *]] instances of $top written to $out"
