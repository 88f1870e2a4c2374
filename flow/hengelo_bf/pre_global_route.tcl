# STAGE SETTINGS OF THE TOOL
# Settings that only the router's own commands make come from a hook that the make
# include names.
if {[info exists ::env(GRT_HOOK)]} {
    source $::env(GRT_HOOK)
}

# LAYER ADJUSTMENT
# The top's cells fill only the strip, while the margins and channels need every track for
# the nets to and from the partitions, so the lower layers keep more of their tracks than
# the platform leaves them. Signals also cross the partitions upright on TopMetal1.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0.0

source [file join [file dirname [info script]] reset_branches.tcl]

# PIXEL BUS SPACING
# The pixel outputs leave the divider in the middle of the strip and run some 2,000 um side
# by side on Metal5 to their pins, through chains of repeaters. Each wire then has neighbours
# on both sides for its whole length, which global route prices at the layer's average, 30 to
# 60% under the extraction. Every net of those chains, hold delay cells included, gets double
# spacing.
create_ndr -name double_spacing -spacing {Metal2:Metal5 *2}
set block [ord::get_db_block]
set spaced 0
foreach bterm [$block getBTerms] {
    if {![regexp {^pix_(valid|data\[\d+\])$} [$bterm getName]]} continue
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        assign_ndr -ndr double_spacing -net [$net getName]
        incr spaced
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv|dlygate4sd\d)_\d+$} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
}
puts "pre_global_route: $spaced pixel output nets with double spacing"

# PARTITION SCAN OUTPUTS
# Each partition's scan outputs leave its south edge side by side, held by the partition's own
# port buffers, into the top's chains, where a neighbour on the next track gave one of them a
# 0.35 V glitch. These nets get double spacing up to the first cell that is not a repeater.
set spaced 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "band_beamformer"} continue
    foreach iterm [$inst getITerms] {
        if {![string match scan_out* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            assign_ndr -ndr double_spacing -net [$net getName]
            incr spaced
            set repeaters {}
            set others 0
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set master [[[$load getInst] getMaster] getName]
                if {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_\d+$} $master]} {
                    lappend repeaters [$load getInst]
                } elseif {$master ne "sg13g2_antennanp"} {
                    incr others
                }
            }
            if {[llength $repeaters] != 1 || $others} break
            set net NULL
            foreach output [[lindex $repeaters 0] getITerms] {
                if {[$output isOutputSignal]} {
                    set net [$output getNet]
                }
            }
        }
    }
}
puts "pre_global_route: $spaced partition scan output nets with double spacing"

# CLOCK SPACING
# The tree builder's rule keeps 0.44 to 0.56 um beside the clock nets above the leaves and
# into the partitions, and a partition output beside one at 0.63 um for 430 um still read
# 0.281 V of glitch. Those nets get 1.0 um on Metal2 to Metal5 instead.
create_ndr -name clock_spacing -spacing {Metal2:Metal5 1.0 TopMetal1 *2}
set spaced 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || ![string match CTS_NDR* [$rule getName]]} continue
    assign_ndr -ndr clock_spacing -net [$net getName]
    incr spaced
}
puts "pre_global_route: $spaced clock nets with 1.0 um spacing"

# ANTENNA DIODES AT THE PARTITIONS
# A long net into a partition input can break the rule at the partition's pin even where the
# router's own check passes, so a diode goes beside every partition input. A partition
# output whose abstract gives no diffusion area also gets a diode beside each gate it drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set ::diode_index 0

proc ::add_diode {block diode net x y} {
    set inst [odb::dbInst_create $block $diode "partition_diode_$::diode_index"]
    incr ::diode_index
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "band_beamformer"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set mterm [$iterm getMTerm]
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            ::add_diode $block $diode $net $x $y
        } else {
            if {[llength [$mterm getDiffArea]]} continue
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne "band_beamformer"} {
                    lassign [[$load getInst] getLocation] x y
                    ::add_diode $block $diode $net $x $y
                }
            }
        }
    }
}
puts "pre_global_route: $::diode_index antenna diodes beside the partitions"
if {$::diode_index} {
    global_connect
    detailed_placement
    check_placement -verbose
}
