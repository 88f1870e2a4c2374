# NOISE CURES AT GLOBAL ROUTE
# With the slow corner alone loaded, the router's repair judges every net into or over the
# partitions by slow-corner edges against its crosstalk threshold and buffers some 12,000 of
# them. No limit asks for that; the cures of the two-corner stages before it stand.
set_signoff_parts -noise_cures 0
