# ABSTRACT
set name $::env(VIEW_NAME)
set prefix $::env(VIEW_DIR)/$name
read_lef $::env(TECH_LEF)
read_lef $prefix.lef
set master [[ord::get_db] findMaster $name]
if {$master eq "NULL"} {
    error "$prefix.lef holds no macro $name"
}
set lef_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend lef_pins [$mterm getName]
    }
}
set lef_pins [lsort $lef_pins]
puts "$name.lef: [llength $lef_pins] signal pins, [$master getWidth] by [$master getHeight] DBU"

# TIMING VIEWS
# Each corner's cell must carry exactly the abstract's pins, and some timing arcs.
set failed 0
foreach corner {slow typ fast} {
    read_liberty ${prefix}_$corner.lib
    set cell [get_lib_cells -quiet ${name}_$corner/$name]
    if {$cell eq ""} {
        puts "${name}_$corner.lib: no cell $name"
        incr failed
        continue
    }
    set lib_pins {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend lib_pins [[$members next] name]
            }
            $members finish
        } elseif {![$port is_pwr_gnd]} {
            lappend lib_pins [$port name]
        }
    }
    $ports finish
    set lib_pins [lsort $lib_pins]
    set arcs [llength [$cell timing_arc_sets]]
    set missing {}
    foreach pin $lef_pins {
        if {$pin ni $lib_pins} {
            lappend missing $pin
        }
    }
    set extra {}
    foreach pin $lib_pins {
        if {$pin ni $lef_pins} {
            lappend extra $pin
        }
    }
    puts "${name}_$corner.lib: [llength $lib_pins] pins, $arcs arc sets"
    if {[llength $missing] || [llength $extra] || $arcs == 0} {
        puts "${name}_$corner.lib: not in Liberty [lrange $missing 0 9], not in LEF [lrange $extra 0 9]"
        incr failed
    }
}
if {$failed} {
    puts "views of $name: $failed corners failed"
    exit 1
}
puts "views of $name: LEF and Liberty agree at every corner"
