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
read_liberty $::env(PARTITION_VIEWS)_$corner.lib

# DESIGN
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
source $platform/setRC.tcl
read_spef $::env(VIEWS_SPEF)

# RESETS
# rst_n and presetn have no timing relation to either clock at the pin, and a
# Liberty arc can only describe one, so the views carry none for them. Their
# bound to the first synchronizer stages is met inside the block.
set_false_path -from [get_ports {rst_n presetn}]

# VIEWS
# The timing model counts any source latency into its arcs, so it is zeroed.
set_clock_latency -source 0 [all_clocks]
set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner $::env(HANDOFF_DIR)/${name}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$name.lef
}
