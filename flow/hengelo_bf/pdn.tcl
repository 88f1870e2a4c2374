# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# TopMetal2 runs over the whole block and is the block's supply pin layer. TopMetal1 and the
# Metal1 rails serve the strip and the repeaters in the margins and channels.
define_pdn_grid -name top -voltage_domains CORE -pins {TopMetal2}
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 9.4
add_pdn_stripe -grid top -layer TopMetal2 -width 4.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# PARTITIONS
# The partition's supply pins are its own TopMetal1 straps, so the top's TopMetal2 straps
# join them where they cross, with no straps of this grid's own.
define_pdn_grid -name partitions -macro -cells {^band_beamformer$} -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# LINE BUFFERS
# The macro's supplies are upright Metal4 stripes, parallel to TopMetal1, so the block's
# horizontal TopMetal2 straps cross them and drop stacked vias down to Metal4. At a 20 um
# pitch every band of the macro gets a strap of its net: VDD! (38.8 um tall) at least one,
# VDDARRAY! (73.3 um) at least three and VSS! (full height) at least five.
define_pdn_grid -name line_buffers -macro -cells {^RM_IHPSG13_1P_256x32_c2_bm_bist$} -grid_over_boundary
add_pdn_connect -grid line_buffers -layers {Metal4 TopMetal2}
