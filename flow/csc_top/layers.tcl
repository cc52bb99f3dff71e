# ============================================================================
# layers.tcl
# Top routing layers and global-route capacity
# ============================================================================

# Signals stay on met1 to met4, so met5 carries the grid alone. The
# partition abstract blocks met1 to met4 over its whole outline, so no top
# wire crosses a partition.
set_routing_layers -signal met1-met4 -clock met3-met4

# The top's own rows are sparse, so met1 keeps half its tracks for pin
# access and the upper layers lose less. met2 carries the vertical runs
# into the SRAM gaps and the partition pins.
set_global_routing_layer_adjustment met1 0.50
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.20
set_global_routing_layer_adjustment met4 0.15
