# GLOBAL-ROUTE ESTIMATE
# The flow's stages load the slow and the fast corner together, and with two corners
# the router prices global routes from the gcell centers, whatever it is told. A timing
# session with one corner takes taut routes instead, so it is told to use the centers.
set_global_route_estimate centers
