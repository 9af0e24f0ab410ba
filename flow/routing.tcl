set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The spine holds most of the logic at about 70% local density, so global routing keeps fewer tracks in
# reserve than a sparse block would: 0.65 and 0.5 on Metal2 and Metal3 left overflow after 30 rounds in P3,
# 0.45 and 0.3 left 7 overflowing edges. With timing-driven placement (run P13) 0.25 on Metal3 left
# 25 horizontal edges over by one or two tracks after 30 rounds, in the channels between the macros
# of both columns at the lanes' read data and output queues, and the router went on into rounds
# that drop clock-net rules one net at a time; Metal3 keeps 0.15, as kits of this layer stack use.
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-Metal5 0.10
