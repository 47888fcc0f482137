# Signals stay between MIN_ROUTING_LAYER and MAX_ROUTING_LAYER (Metal5), since
# TopMetal1 and TopMetal2 carry supply alone.
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers 0.3
