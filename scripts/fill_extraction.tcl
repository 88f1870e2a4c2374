proc fail {message} {
    puts "fill_extraction: $message"
    exit 1
}

# INPUTS
set mode $::env(FILL_MODE)
set out $::env(FILL_OUT)
set rules $::env(FILL_RULES)
if {$mode ni {left_out grounded}} {
    fail "unknown fill mode $mode"
}
foreach file [concat $::env(FILL_LEFS) [list $::env(FILL_DEF) $rules]] {
    if {![file readable $file] || [file size $file] == 0} {
        fail "missing input $file"
    }
}
file mkdir $out

foreach lef $::env(FILL_LEFS) {
    read_lef $lef
}
read_def $::env(FILL_DEF)
set block [ord::get_db_block]

# FILL
# A layout without fill has nothing to measure, so it stops the run in either mode.
set fills [$block getFills]
if {[llength $fills] == 0} {
    fail "$::env(FILL_DEF) holds no fill"
}
puts "fill_extraction: [llength $fills] fill shapes, $mode"

# Extraction passes over dbFill shapes, which is how sign-off's extraction leaves fill out.
# For the grounded case each shape is moved onto a special net tied to ground, so every
# fill shape beside a wire counts as capacitance to ground.
if {$mode eq "grounded"} {
    set ground [odb::dbNet_create $block FILL_GROUND]
    $ground setSpecial
    $ground setSigType GROUND
    set wire [odb::dbSWire_create $ground ROUTED]
    foreach fill $fills {
        set box [$fill getRect]
        odb::dbSBox_create $wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        odb::dbFill_destroy $fill
    }
    if {[llength [$block getFills]] != 0} {
        fail "fill shapes remain after grounding"
    }
}

# EXTRACTION
# With FILL_LAYERS set, each segment is kept to one wire shape and the capacitance is
# summed by layer. Otherwise the extraction runs with sign-off's own options and is
# written as SPEF.
define_process_corner -ext_model_index 0 X
if {![info exists ::env(FILL_LAYERS)] || $::env(FILL_LAYERS) eq ""} {
    extract_parasitics -ext_model_file $rules
    write_spef $out/$mode.spef
    puts "fill_extraction: wrote $out/$mode.spef"
    exit 0
}

extract_parasitics -max_res 0 -no_merge_via_res -ext_model_file $rules
set layers $::env(FILL_LAYERS)
foreach layer $layers {
    set length($layer) 0.0
    set capacitance($layer) 0.0
    set segments($layer) 0
}
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set net_wire [$net getWire]
    if {$net_wire eq "NULL"} continue
    foreach segment [$net getRSegs] {
        set shape [$net_wire getShape [$segment getShapeId]]
        if {![$shape isSegment]} continue
        set layer [[$shape getTechLayer] getName]
        if {![info exists length($layer)]} {
            fail "signal wire on $layer, which is not among $layers"
        }
        set length($layer) [expr {$length($layer) + double(max([$shape getDX], [$shape getDY])) / $dbu}]
        set capacitance($layer) [expr {$capacitance($layer) + [$segment getCapacitance 0 1.0]}]
        incr segments($layer)
    }
}

set table [open $out/layers_$mode.tsv w]
puts $table "layer\tsegments\twire_um\tcapacitance_ff"
foreach layer $layers {
    puts $table [join [list $layer $segments($layer) [format %.1f $length($layer)] [format %.3f $capacitance($layer)]] "\t"]
}
puts $table "end"
close $table
puts "fill_extraction: wrote $out/layers_$mode.tsv"
