# DESIGN
set platform $::env(PLATFORM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SRAM_NAMES) {
    read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
}
read_liberty $::env(PARTITION_VIEWS)_slow.lib
read_db $::env(RESULTS_DIR)/6_final.odb

# MODE
# The port budgets count from the registers' mean clock arrival, so the SDC is read on the
# routed layout and written out with that reference resolved.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(MODE)
read_sdc $::env(MODE_SDC)
source $platform/setRC.tcl
read_spef $::env(MODE_SPEF)
write_sdc -no_timestamp $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$::env(MODE).sdc
