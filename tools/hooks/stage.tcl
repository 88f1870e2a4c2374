# HOLD CELLS
# Delay cells are barred from every step but hold repair.
set_hold_only [get_lib_cells $::env(HOLD_CELLS)]
