foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# VIEW
# Supply nets and fill are hidden, so that the SRAMs, cells and signal wires show. The
# picture is 640 pixels wide because the dense cell rows do not compress.
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / 640.0}] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    -display_option {Misc/Instances/Pins false} \
    $::env(IMAGE)
