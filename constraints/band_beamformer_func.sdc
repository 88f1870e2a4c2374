source constraints/band_beamformer.sdc

# MODE
# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]
