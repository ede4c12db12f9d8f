# Global route capacity

source $::env(FLOW_DIR)/padding.tcl

# Reserve routing capacity by layer
# The lower layers lose most to cell pins and rails. These are set only here
# because the placer would read them as congestion and swell the cells.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
