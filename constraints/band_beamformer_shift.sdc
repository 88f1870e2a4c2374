set ::clk_period 40.0
source constraints/band_beamformer.sdc

# MODE
# Shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]
