# INPUTS
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(PORT_OUT)

set suffixes {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
    typ {typ_1p20V_25C typ_1p20V_25C}
}
if {![dict exists $suffixes $corner]} {
    error "port_hold: unknown corner $corner"
}
lassign [dict get $suffixes $corner] cell_suffix macro_suffix
set libraries [list $platform/lib/sg13g2_stdcell_$cell_suffix.lib]
foreach macro $::env(SRAM_NAMES) {
    lappend libraries $platform/lib/${macro}_$macro_suffix.lib
}
foreach view $::env(BLOCK_VIEWS) {
    lappend libraries ${view}_$corner.lib
}
foreach file [concat $libraries [list $::env(PORT_ODB) $::env(PORT_SPEF) $::env(PORT_SDC)]] {
    if {![file readable $file]} {
        error "port_hold: missing input $file"
    }
}
file mkdir $out

# DESIGN
foreach library $libraries {
    read_liberty $library
}
read_db $::env(PORT_ODB)

# CONSTRAINTS AND PARASITICS
# The reference register is chosen by its clock arrival when the constraints are read, so the
# extraction is read before them, and again after, as sign-off does after set_load.
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(PORT_SDC)
read_spef $::env(PORT_SPEF)

# PATHS BY PORT
# One block a port and side: its worst hold (min) or setup (max) path in full, or the word untimed.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set report [open $out/ports_hold_${mode}_$corner.rpt w]
puts $report "mode $mode corner $corner odb [file normalize $::env(PORT_ODB)] spef [file normalize $::env(PORT_SPEF)]"
foreach {direction ports} [list input [all_inputs] output [all_outputs]] {
    foreach name [lsort [lmap item $ports { get_full_name $item }]] {
        if {$name in $clock_ports} continue
        set port [get_ports $name]
        set end [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach side {min max} {
            if {![llength [find_timing_paths $end $port -path_delay $side -group_path_count 1]]} {
                puts $report "port $name $direction $side untimed"
                continue
            }
            puts $report "port $name $direction $side"
            with_output_to_variable text {report_checks $end $port -path_delay $side -format full -digits 4}
            puts $report $text
        }
    }
}
puts $report "end"
close $report
