# Global routing capacity for the routed stages
# The pkt_* pins lie south of the hop table and the ctx_* pins north of it,
# while many of their nets run between the two sides. The table is flush with
# the east edge, so these nets pass it in the 20 um ring margin beside its
# east end, where the reserve that the floorplan keeps on Metal2 and Metal4
# overflowed by 545 tracks. Only Metal1 and Metal3 keep a
# reserve from here on. Usage stays near 13 to 19% on every signal layer.
set_global_routing_layer_adjustment Metal1 0.70
set_global_routing_layer_adjustment Metal2 0.00
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.00
set_global_routing_layer_adjustment Metal5 0.00
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Design repair margins
# The extracted wires came out heavier than the global route's estimate (340
# fF on a parser register whose limit is 300), and a weak gate at a 2 ns edge
# lost 0.5 ns to sign-off's extraction. Repair behind global route keeps 20%
# from the capacitance limit and edges under 1 ns (60% from the kit's
# 2.5 ns). Set here, the margins leave the placement's own repair as it was.
set ::env(CAP_MARGIN) 20
set ::env(SLEW_MARGIN) 60
