proc fail {message} {
    puts "fill_timing: $message"
    exit 1
}

# INPUTS
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set parasitics $::env(FILL_TIMING_SPEF)
set out $::env(FILL_TIMING_OUT)
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C slow slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C fast fast_1p32V_m40C}
    typ {typ_1p20V_25C typ_1p20V_25C typical typ_1p20V_25C}
}
lassign [dict get $corners $corner] cell_suffix macro_suffix role signoff_corner

set libraries [list $platform/lib/sg13g2_stdcell_$cell_suffix.lib]
foreach macro $::env(SRAM_NAMES) {
    lappend libraries $platform/lib/${macro}_$macro_suffix.lib
}
if {[info exists ::env(BLOCK_VIEWS)]} {
    foreach view $::env(BLOCK_VIEWS) {
        lappend libraries ${view}_$corner.lib
    }
}
foreach file [concat $libraries [list $::env(FILL_TIMING_ODB) $::env(FILL_TIMING_SDC) $parasitics]] {
    if {![file readable $file] || [file size $file] == 0} {
        fail "missing input $file"
    }
}
file mkdir [file dirname $out]

# DESIGN
foreach library $libraries {
    read_liberty $library
}
read_db $::env(FILL_TIMING_ODB)

# The constraints are read as sign-off reads them, with its mode, corner and role set,
# so that they take sign-off's branches (library transition limits, output budgets from
# the reference register's clock edge). The parasitics go in before them, since the
# port delays follow the clock arrival at their reference registers, and again after.
read_spef $parasitics
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $signoff_corner
set ::SIGNOFF_ROLE $role
read_sdc $::env(FILL_TIMING_SDC)
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $parasitics

# ANNOTATION
# Both extractions must cover the same nets, or a slack difference could come from a net
# that one of them left to the timer's default of no wire.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "cannot read the parasitic annotation report"
}

# ENDPOINTS
# One line for each endpoint's worst path, closed by a line "end" so that a file cut short
# is seen as such.
foreach {check side} {setup max hold min} {
    set file [open ${out}_$check.tsv w]
    puts $file "# [file tail $parasitics] $mode $corner unannotated $unannotated partial $partial"
    foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
        puts $file "[get_full_name [get_property $path endpoint]]\t[format %.6f [get_property $path slack]]"
    }
    puts $file "end"
    close $file
}
puts "fill_timing: $mode $corner [file tail $parasitics] setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]\
    hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] unannotated $unannotated partial $partial"
