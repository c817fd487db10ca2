# Global routing settings

# Reserve more of M2 and M3, where the cell pins and the rails crowd the tracks, so that detailed routing
# finds room for pin access. These replace the platform's flat 0.25, and are set here rather than at the
# floorplan, because the placer would read them too and inflate the cells.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15

