# Global routing capacity for the routed stages
# The reserves keep Metal2 and Metal3 clear enough for the detailed router.
# Route-1 overflowed them in the ring margin beside the hop table, where
# context and packet nets passed it, and the floorplan now gives those nets
# a channel. Route-8 then used 21.6% of the capacity and overflowed one
# Metal3 track beside the mixer, and route-9 and route-12 one Metal2 track in
# the middle band, in a gcell under a TopMetal1 strap (x 790 um), whose via
# stacks to the rails take about a third of the vertical tracks. Metal2 is
# the busiest layer there (30 to 35% of its share against 20% on Metal4).
# Metal2 and Metal3 therefore keep a little less than at placement.
set_global_routing_layer_adjustment Metal1 0.80
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] ring_margin.tcl]

# Design repair margins
# The extracted wires came out heavier than the global route's estimate (340
# fF on a parser register whose limit is 300), and a weak gate at a 2 ns edge
# lost 0.5 ns to sign-off's extraction. Repair behind global route keeps 20%
# from the capacitance limit and edges under 1 ns (60% from the kit's
# 2.5 ns). Set here, the margins leave the placement's own repair as it was.
set ::env(CAP_MARGIN) 20
set ::env(SLEW_MARGIN) 60

# Register paths keep 0.3 ns of setup slack for the later 4% clock rise, and
# the repair aims 0.05 ns above it, as it does behind the clock tree.
set ::env(SETUP_SLACK_MARGIN) 0.35
