# DECAP CELLS
# The top's filler cells leave its Activ under the kit's 35%, and fill shapes may not lie
# over cells. Decap cells take the empty sites instead, placed before detailed routing so
# that the router works around their Metal1. Only sg13g2_decap_4 is used, which has the
# most Activ for its area (48.7% against 36.7% for sg13g2_fill_8), and gaps of up to three
# sites stay free for antenna diodes after routing, since the fillers that close each gap
# are taken out again.
filler_placement -prefix DECAP_ {sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set block [ord::get_db_block]
set decaps 0
foreach inst [$block getInsts] {
    if {![string match DECAP_* [$inst getName]]} continue
    if {[[$inst getMaster] getName] eq "sg13g2_decap_4"} {
        incr decaps
    } else {
        odb::dbInst_destroy $inst
    }
}
global_connect
puts "pre_detail_route: $decaps decap cells"
