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

# DESIGN
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
source $platform/setRC.tcl
read_spef $::env(VIEWS_SPEF)

# VIEWS
# The timing model counts any source latency into its arcs, so it is zeroed.
set_clock_latency -source 0 [all_clocks]
set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner $::env(HANDOFF_DIR)/${name}_$corner.lib
if {$corner eq "slow"} {
    set lef_file $::env(HANDOFF_DIR)/$name.lef
    write_abstract_lef -bloat_occupied_layers $lef_file

    # The partition has nothing on TopMetal1 but its supply straps, which stay
    # in the abstract as pins. Its blanket TopMetal1 obstruction is dropped so
    # that the top can route over the partitions between the straps.
    # Metal2 to Metal5 are obstructed only inside the pin strip, which the
    # partition's routing keeps clear, so that the top's router reaches each pin.
    set block [ord::get_db_block]
    set depth 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set depth [expr {max($depth, [$box getDX], [$box getDY])}]
            }
        }
    }
    set die [$block getDieArea]
    set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
    set inner [format "RECT  %.3f %.3f %.3f %.3f ;" \
        [ord::dbu_to_microns [expr {[$die xMin] + $depth}]] [ord::dbu_to_microns [expr {[$die yMin] + $depth}]] \
        [ord::dbu_to_microns [expr {[$die xMax] - $depth}]] [ord::dbu_to_microns [expr {[$die yMax] - $depth}]]]
    set opened 0
    set channel [open $lef_file r]
    set lines [split [read $channel] "\n"]
    close $channel
    set kept {}
    set in_obstruction 0
    set skip_rects 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
            set skip_rects 0
        }
        if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set skip_rects [expr {$layer eq "TopMetal1"}]
            if {$skip_rects} {
                continue
            }
        }
        if {$skip_rects && [regexp {^\s*RECT\s} $line]} {
            continue
        }
        if {$in_obstruction && [info exists layer] && $layer in {Metal2 Metal3 Metal4 Metal5}
                && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
            set whole 1
            foreach value [list $x0 $y0 $x1 $y1] edge $outline {
                if {abs($value - $edge) > 0.001} {
                    set whole 0
                }
            }
            if {$whole} {
                set line "     $inner"
                incr opened
            }
        }
        lappend kept $line
    }
    if {$opened != 4} {
        error "views: the abstract has $opened outline obstructions on Metal2 to Metal5, not 4"
    }
    set channel [open $lef_file w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
}
