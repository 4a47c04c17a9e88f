# Top routing capacity

# Hold back part of each layer's tracks in the global router, and so in the
# placer's routability mode. With a quarter held back on every layer, the
# global route fitted but the detailed router left 374,000 violations in the
# top 40 um of the band: the lanes' pins and the wires along the band need
# more room than the global router counted there. The lower layers lose
# most, to pin access and the M2 rails.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.4
set_global_routing_layer_adjustment M5 0.4
set_global_routing_layer_adjustment M6 0.35
set_global_routing_layer_adjustment M7 0.35
set_routing_layers -clock M6-M7
set_routing_layers -signal M2-M7
