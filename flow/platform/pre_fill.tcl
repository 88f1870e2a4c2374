# FILL KEEP-OUTS
# The router's fill keeps its clearance from every wire but not from blockages, so each
# keep-out is a shape of a temporary supply net that post_fill.tcl removes again.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set keepout [odb::dbNet_create $block fill_keepout]
$keepout setSpecial
$keepout setSigType GROUND
set keepout_wire [odb::dbSWire_create $keepout ROUTED]

set layer_clearance {}
set rules [open $::env(FILL_CONFIG)]
foreach {match layer} [regexp -all -inline {"name": "(\w+)"} [read $rules]] {
    lappend layer_clearance $layer
}
close $rules
set rules [open $::env(FILL_CONFIG)]
set clearances [regexp -all -inline {"space_to_non_fill": ([0-9.]+)} [read $rules]]
close $rules
set clearance_of [dict create]
foreach layer $layer_clearance {match value} $clearances {
    dict set clearance_of $layer $value
}

# SPACED NETS
# Nets with a spacing rule (the clock nets above the leaves and into the partitions, the
# pixel chains and the partitions' scan outputs) keep fill 1.0 um away on every layer.
set dbu [$block getDefUnits]
set spaced_clearance 1.0
set spaced 0
set shapes 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    incr spaced
    set iterator [odb::dbWireShapeItr]
    $iterator begin [$net getWire]
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} continue
        set layer [$shape getTechLayer]
        set name [$layer getName]
        if {![dict exists $clearance_of $name]} continue
        set grow [expr {round(($spaced_clearance - [dict get $clearance_of $name]) * $dbu)}]
        if {$grow <= 0} continue
        # Even sizes, since the database is written once with these shapes in it.
        odb::dbSBox_create $keepout_wire $layer [expr {([$shape xMin] - $grow) & ~1}] [expr {([$shape yMin] - $grow) & ~1}] \
            [expr {([$shape xMax] + $grow + 1) & ~1}] [expr {([$shape yMax] + $grow + 1) & ~1}] STRIPE
        incr shapes
    }
}
puts "pre_fill: $spaced spaced nets, $shapes keep-out shapes"

# PARTITION OUTLINES
# The router's fill sees a partition's obstruction but not its open pin strip, so the top
# keeps Metal1 to Metal5 fill out of each partition's whole outline.
if {[info exists ::env(FILL_PARTITION_MASTER)]} {
    set partitions 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(FILL_PARTITION_MASTER)} continue
        set box [$inst getBBox]
        foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
            odb::dbSBox_create $keepout_wire [$tech findLayer $name] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        incr partitions
    }
    puts "pre_fill: $partitions partition outlines kept free of fill on Metal1 to Metal5"
}
