set separator [lsearch -exact $argv --]
lassign [lrange $argv 0 3] top sdc netlist reports
set blocks [lrange $argv 4 [expr {$separator - 1}]]
set files [lrange $argv [expr {$separator + 1}] end]
set platform $::env(PLATFORM_DIR)
file mkdir $reports

set_thread_count $::env(NUM_THREADS)

# LIBRARIES
proc platform_list {name} {
    set handle [open $::platform/cells/$name]
    set cells [split [string trim [read $handle]] \n]
    close $handle
    return $cells
}
set dont_use [concat [platform_list dont_use.txt] [platform_list hold.txt]]
set libraries [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $::env(MACRO_NAMES) {
    lappend libraries $platform/lib/${macro}_slow_1p08V_125C.lib
}
if {[info exists ::env(BLOCK_LIBS)]} {
    lappend libraries {*}$::env(BLOCK_LIBS)
}
read_liberty -dont_use $dont_use {*}$libraries

read_lef $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACRO_NAMES) {
    read_lef $platform/lef/$macro.lef
}

# SETTINGS
# Registers keep their RTL names and polarity so that the equivalence check
# and the RTL-based checks pair them one to one.
set_design_rules -same_polarity -keep_tap_names
set_register_policy keep
set_keep_registers
set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_port_buffer -none
set_layout_estimate -port_buffer sg13g2_buf_4

# DESIGN
set rtl_options [list -top $top -ignore_assertions]
foreach block $blocks {
    lappend rtl_options -blackbox $block
}
read_rtl {*}$rtl_options {*}$files
read_sdc -read_dir /opt/signoff $sdc

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort medium -stages [file dirname $netlist]/stages

# REPORTS
report_results > $reports/results.rpt
report_cell_usage -flat > $reports/cells.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 20 > $reports/paths.rpt
write_netlist $netlist
