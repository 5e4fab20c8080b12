# The M2-to-M5 via stacks of the supply grid (a stack every 1.08 um along each rail) crowd M2 and
# M3, where the first detailed-route passes found most of their violations. The global router
# leaves more of those layers free and takes M4 to M6, which were a third used, instead.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M6 0.20
