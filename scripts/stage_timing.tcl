# CORNER
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set suffixes {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
    typ {typ_1p20V_25C typ_1p20V_25C}
}
lassign [dict get $suffixes $corner] cell_suffix macro_suffix
read_liberty $platform/lib/sg13g2_stdcell_$cell_suffix.lib
foreach macro $::env(SRAM_NAMES) {
    read_liberty $platform/lib/${macro}_$macro_suffix.lib
}

# A top reads each hardened partition's view of the same corner.
if {[info exists ::env(BLOCK_VIEWS)]} {
    foreach view $::env(BLOCK_VIEWS) {
        read_liberty ${view}_$corner.lib
    }
}

# PARASITICS
# Stages before routing are timed with the flow's own estimate, the layer values
# of setRC.tcl. Each level's global-route stage loads the slow corner alone, like
# this session, so both price global routes as taut routes.
proc load_parasitics {} {
    switch $::env(STAGE_PARASITICS) {
        placement { estimate_parasitics -placement }
        global_route { estimate_parasitics -global_routing }
        default { read_spef $::env(STAGE_PARASITICS) }
    }
}

# DESIGN
# The constraints pick each port's reference register by its clock arrival when
# they are read, so the parasitics are loaded before them, as sign-off does, and
# again after, since the timer keeps the earlier wire models until then.
read_db $::env(STAGE_ODB)
source $platform/setRC.tcl
load_parasitics
if {$::env(STAGE_TREE)} {
    set ::clock_tree_built 1
}
if {[info exists ::env(STAGE_MODE)]} {
    set ::SIGNOFF_MODE $::env(STAGE_MODE)
}
read_sdc $::env(STAGE_SDC)
load_parasitics

# SUMMARY
set summary [open $::env(STAGE_OUT)/summary_$corner.txt w]
puts $summary "parasitics [file tail $::env(STAGE_PARASITICS)]"
foreach side {max min} {
    puts $summary "$side worst_slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd $side]]] tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]"
}
close $summary
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(STAGE_OUT)/setup_$corner.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(STAGE_OUT)/hold_$corner.rpt
report_clock_skew > $::env(STAGE_OUT)/skew_$corner.rpt

# ENDPOINTS
foreach {check side} {setup max hold min} {
    set endpoints [open $::env(STAGE_OUT)/endpoints_${check}_$corner.tsv w]
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
        puts $endpoints "[get_full_name [get_property $path endpoint]]\t[get_property $path slack]"
    }
    close $endpoints
}

# NAMED PATHS
# Full paths to chosen endpoints, with the clock paths expanded, for splitting a
# stage's slack against sign-off's by component.
if {[info exists ::env(STAGE_PATHS)]} {
    set paths $::env(STAGE_OUT)/paths_$corner.rpt
    file delete $paths
    foreach endpoint $::env(STAGE_PATHS) {
        set pins [get_ports -quiet $endpoint]
        if {$pins eq ""} {
            set pins [get_pins -quiet $endpoint]
        }
        if {$pins eq ""} {
            error "stage_timing: no port or pin $endpoint"
        }
        report_checks -to $pins -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} \
            -digits 4 >> $paths
    }
}
