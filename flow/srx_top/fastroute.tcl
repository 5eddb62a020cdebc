# Global routing layers and capacity
# The band carries the read data, status and register buses along the die
# on Metal3 and Metal5 alone, since the partitions block every layer. With
# Metal3 held at half its tracks the band overflowed by 1,687 under
# partitions 1 and 2, so only a quarter of Metal3 and a tenth above is held
# back here.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
