# ============================================================================
# layers.tcl
# Partition routing layers and global-route capacity
# ============================================================================

# Nothing is routed above met4, which the top keeps for its own wires and
# which carries the partition's supply pins. Pin access alone fills about
# two thirds of met1, so met1 keeps most of its capacity and met2 gives up
# the most. Cuts of 0.3 on met1 and met3 overflowed at a few cells.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.10
