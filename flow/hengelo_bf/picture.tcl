foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
save_image -resolution 5.0 $::env(IMAGE)
