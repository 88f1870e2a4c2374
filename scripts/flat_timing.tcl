# INPUTS
# Every file is checked before anything is read, so that a missing view stops
# the run instead of leaving part of the design unannotated.
set top $::env(FLAT_TOP)
set partition [expr {[info exists ::env(FLAT_PARTITION)] ? $::env(FLAT_PARTITION) : ""}]
set corner $::env(CORNER)
set out $::env(FLAT_OUT)
set platform $::env(PLATFORM_DIR)

set suffixes {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $suffixes $corner]} {
    error "flat_timing: unknown corner $corner"
}
lassign [dict get $suffixes $corner] cell_suffix macro_suffix
set libraries [list $platform/lib/sg13g2_stdcell_$cell_suffix.lib]
foreach macro $::env(SRAM_NAMES) {
    lappend libraries $platform/lib/${macro}_$macro_suffix.lib
}

set netlists [list $::env(FLAT_TOP_NETLIST)]
set parasitics [list $::env(FLAT_TOP_SPEF)]
if {$partition ne ""} {
    lappend netlists $::env(FLAT_PARTITION_NETLIST)
    lappend parasitics $::env(FLAT_PARTITION_SPEF)
}
foreach file [concat $libraries $netlists $parasitics [list $::env(FLAT_SDC)]] {
    if {![file readable $file]} {
        error "flat_timing: missing input $file"
    }
}
file mkdir $out

# LIBRARIES AND NETLISTS
foreach library $libraries {
    read_liberty $library
}
foreach netlist $netlists {
    read_verilog $netlist
}
link_design $top

# CONSTRAINTS
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set ::SIGNOFF_MODE $mode
set ::early_output_capture 1
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The top's own extraction covers its nets up to the partition pins, and each
# partition instance takes the partition's extraction below its own path. A
# coupling factor other than 1 grounds every coupling capacitor doubled (2, late)
# or removed (0, early), as the crosstalk report does.
set coupling [expr {[info exists ::env(FLAT_COUPLING)] ? $::env(FLAT_COUPLING) : 1}]
if {$coupling ni {0 1 2}} {
    error "flat_timing: coupling factor $coupling is not 0, 1 or 2"
}
set scaled [list -coupling_reduction_factor $coupling]
read_spef {*}$scaled $::env(FLAT_TOP_SPEF)
set instances {}
if {$partition ne ""} {
    set instances [get_cells -filter "ref_name == $partition" *]
    if {[llength $instances] == 0} {
        error "flat_timing: $top has no instance of $partition"
    }
    foreach instance $instances {
        read_spef {*}$scaled -path [get_full_name $instance] $::env(FLAT_PARTITION_SPEF)
    }
}
report_parasitic_annotation -report_unannotated > $out/annotation_$corner.rpt

# A driver without parasitics that still has loads means that an extraction
# missed its nets, so the run stops. Unconnected macro outputs are expected.
set handle [open $out/annotation_$corner.rpt]
set unannotated {}
foreach line [split [read $handle] \n] {
    if {![string match " *" $line]} {
        continue
    }
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq ""} {
        lappend unannotated [string trim $line]
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend unannotated [string trim $line]
    }
}
close $handle
if {[llength $unannotated] > 0} {
    error "flat_timing: [llength $unannotated] drivers with loads have no parasitics, such as [lrange $unannotated 0 4]"
}

# WORST PATHS
proc worst {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
    if {[llength $paths] == 0} {
        return {"" "" ""}
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
}

proc failing {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
                   -slack_max 0 {*}$args]
    return [llength $paths]
}

proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc number {value} {
    if {$value eq ""} {
        return "none"
    }
    return [format %.3f $value]
}

set tag ${mode}_$corner
if {$coupling != 1} {
    append tag _x$coupling
}
set summary [open $out/summary_$tag.txt w]
puts $summary "mode $mode corner $corner coupling $coupling"
puts $summary "partition_instances [llength $instances]"
set crossing_failures 0
foreach {check side} {setup max hold min} {
    lassign [worst $side] slack from to
    puts $summary "$check worst [number $slack] failing_endpoints [failing $side] from $from to $to"
    if {[llength $instances] == 0} {
        continue
    }

    # paths across the partition boundary
    set boundary [get_pins -of_objects $instances]
    lassign [worst $side -through $boundary] slack from to
    set count [failing $side -through $boundary]
    puts $summary "$check crossing_worst [number $slack] crossing_failing_endpoints $count from $from to $to"
    if {$count > 0} {
        incr crossing_failures $count
        report_checks -path_delay $side -through $boundary -group_path_count 20 -endpoint_path_count 1 \
            -slack_max 0 -fields {slew cap fanout} -format full_clock_expanded > $out/crossing_${check}_$tag.rpt
    }
}

# PIXEL OUTPUTS
# Each pixel output keeps the 0.2 ns hold tolerance while its hold slack against the
# constraints' -0.2 ns budget is not negative, with coupling removed too (the early case).
# The top must have the ports and a timed path to each; a negative slack fails the run.
set pixel_failures 0
if {[llength $instances] > 0} {
    set pixel_ports [get_ports -quiet {pix_valid pix_data[*]}]
    if {[llength $pixel_ports] != 17} {
        puts $summary "hold pixel_outputs untimed: [llength $pixel_ports] of 17 ports found"
        incr pixel_failures
    } else {
        set untimed 0
        foreach port $pixel_ports {
            if {[llength [find_timing_paths -path_delay min -to $port]] == 0} {
                incr untimed
            }
        }
        lassign [worst min -to $pixel_ports] slack from to
        if {$untimed > 0 || ![finite $slack]} {
            puts $summary "hold pixel_outputs untimed $untimed of 17"
            incr pixel_failures
        } else {
            set count [failing min -to $pixel_ports]
            puts $summary "hold pixel_outputs worst [number $slack] tolerance [number [expr {$slack + 0.2}]]\
                           failing_endpoints $count from $from to $to"
            incr pixel_failures $count
        }
    }
}

# RESET INTO THE PARTITIONS
# Each partition's own constraints take its rst_n as asynchronous, with hold
# cut, because its views cannot see the top's synchronizer. Flat, the net is a
# clk path from the top's u_core_reset to the partition's u_reset, and both of
# its checks must be timed and met.
set into_failures 0
foreach instance $instances {
    set name [get_full_name $instance]
    set pin [get_pins $name/rst_n]
    foreach {check side} {setup max hold min} {
        set paths [find_timing_paths -path_delay $side -through $pin -group_path_count 1 -sort_by_slack]
        lassign {"" "" "" ""} slack from to clocks
        if {[llength $paths] > 0} {
            set path [lindex $paths 0]
            set slack [get_property $path slack]
            set from [get_full_name [get_property $path startpoint]]
            set to [get_full_name [get_property $path endpoint]]
            foreach end {startpoint_clock endpoint_clock} {
                set clock [get_property $path $end]
                lappend clocks [expr {$clock eq "" ? "none" : [get_name $clock]}]
            }
            set clocks [join $clocks /]
        }
        if {![finite $slack] || ![string match *u_core_reset.* $from] || ![string match $name/u_reset.* $to]
            || $clocks ne "clk/clk"} {
            puts $summary "$check reset_into $name untimed"
            incr into_failures
            continue
        }
        puts $summary "$check reset_into $name slack [number $slack] from $from to $to clocks $clocks"
        if {$slack < 0} {
            incr into_failures
        }
    }
    report_checks -path_delay min_max -through $pin -format full_clock_expanded -fields {slew cap} \
        > $out/reset_into_[string map {/ _} $name]_$tag.rpt
}

# CLOCK TREES
# Late arrival of each clock at the registers and SRAM clock pins, grouped by
# level: the top's own and each partition instance. Skew is the spread of the
# late arrivals within a group, and across the levels over all groups.
set tree_failures 0
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set groups [dict create]
    foreach pin [all_registers -clock_pins -clock $clock] {
        set name [get_full_name $pin]
        set kind registers
        if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set kind sram
        }
        set level $top
        regexp {^(u_band[0-9]+)/} $name -> level
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            incr tree_failures
            continue
        }
        dict lappend groups "$level $kind" $arrival
    }
    if {[dict size $groups] == 0} {
        puts "flat_timing: clock $clock_name reaches no register"
        incr tree_failures
        continue
    }
    set all {}
    dict for {group arrivals} $groups {
        lassign $group level kind
        set sorted [lsort -real $arrivals]
        set low [lindex $sorted 0]
        set high [lindex $sorted end]
        puts $summary [format "clock %s level %s %s %d insertion %.3f to %.3f skew %.3f" \
                           $clock_name $level $kind [llength $sorted] $low $high [expr {$high - $low}]]
        lappend all {*}$arrivals
    }
    set sorted [lsort -real $all]
    puts $summary [format "clock %s all_levels %d insertion %.3f to %.3f skew %.3f" $clock_name [llength $sorted] \
                       [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# RESET ASSERTION INTO THE SRAMS
# The SRAM enables fall one edge before the core's registers clear. With the
# enables held low, as they are while the clears settle, no path through a
# register's clear pin may reach an SRAM input whose check is live. A path that
# still does must start at a clocked register and meet its checks. The kit's
# views make every input check of a macro conditional on its A_MEN or B_MEN.
set sram_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
                     -filter "direction == input"]
set clear_pins [get_pins -hierarchical -filter "lib_pin_name == RESET_B"]
set enable_pins [get_pins -hierarchical -filter "lib_pin_name == Q" *reset*memory_enable*]
if {[llength $sram_inputs] == 0 || [llength $clear_pins] == 0} {
    error "flat_timing: no SRAM inputs or no register clear pins found"
}
set reset_failures 0
if {[llength $enable_pins] == 0} {
    puts "flat_timing: no SRAM enable flop of a reset synchronizer found"
    incr reset_failures
}
set_case_analysis 0 $enable_pins
set ::sta_preset_clear_arcs_enabled 1
foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -through $clear_pins -to $sram_inputs \
                   -group_path_count 100000 -endpoint_path_count 1]
    set live 0
    set untimed 0
    set negative 0
    foreach path $paths {
        incr live
        set slack [get_property $path slack]
        if {[get_property $path startpoint_clock] eq "" || $slack eq "INF" || $slack eq ""} {
            incr untimed
        } elseif {$slack < 0} {
            incr negative
        }
        if {$untimed + $negative > 0 && $untimed + $negative <= 5} {
            puts "flat_timing: reset clear from [get_full_name [get_property $path startpoint]] reaches\
                  [get_full_name [get_property $path endpoint]] with the SRAM enabled"
        }
    }
    puts $summary "$check reset_assertion enable_flops [llength $enable_pins] live_sram_pins $live untimed $untimed\
                   failing $negative"
    if {$live > 0} {
        report_checks -path_delay $side -through $clear_pins -to $sram_inputs -group_path_count 5 \
            -endpoint_path_count 1 -format full_clock_expanded > $out/reset_assertion_${check}_$tag.rpt
    }
    incr reset_failures [expr {$untimed + $negative}]
}
set ::sta_preset_clear_arcs_enabled 0
unset_case_analysis $enable_pins
close $summary

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out/setup_$tag.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out/hold_$tag.rpt

puts [string trim [read [set handle [open $out/summary_$tag.txt]]]]
close $handle
if {$crossing_failures > 0} {
    puts "flat_timing: $crossing_failures endpoints across the partition boundary have negative slack at $tag"
    exit 1
}
if {$pixel_failures > 0} {
    puts "flat_timing: $pixel_failures pixel outputs untimed or under the 0.2 ns hold tolerance at $tag"
    exit 1
}
if {$into_failures > 0} {
    puts "flat_timing: $into_failures reset paths into the partitions are untimed or failing at $tag"
    exit 1
}
if {$tree_failures > 0} {
    puts "flat_timing: $tree_failures clock pins without an arrival at $tag"
    exit 1
}
if {$reset_failures > 0} {
    puts "flat_timing: $reset_failures reset assertion paths into the SRAMs are untimed or failing at $tag"
    exit 1
}
