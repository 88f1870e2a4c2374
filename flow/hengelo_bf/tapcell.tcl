source $::env(FLOORPLAN_VALUES)

# Rows run up to the partitions' edges, so that the diodes beside their pins sit right at
# the pins. Pieces too short to take a repeater between two macros are dropped, since no
# strap reaches their rails.
cut_rows -halo_width_x $::floorplan::pin_gap -halo_width_y $::floorplan::pin_gap -row_min_width 20.0
