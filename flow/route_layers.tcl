# M2 and M3 carry the pin access of the dense rows and lose more of their
# tracks to it than the upper layers. M4 carries the register files' pins and
# the macro channels. M6 is the only layer that crosses the macro rows east
# to west and keeps its full capacity.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
