foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# VIEW
# Supply nets, fill and the partitions' own pins and obstructions are hidden, so that
# the partitions show as outlines under the top's cells and signal wires.
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / 1000.0}] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    -display_option {Misc/Instances/Pins false} \
    -display_option {Misc/Instances/Blockages false} \
    $::env(IMAGE)
