# Routing layers

# Keep signals on met1 to met4
# met5 belongs to the power grid. Clocks stay on the upper two signal layers.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1-met4 0.2
