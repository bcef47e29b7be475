read_db $::env(STAGE_DB)

# ROUTING LAYERS
# The floorplan's layers and the platform's adjustment, as the flow's global route will take them.
lassign $::env(STAGE_LAYERS) bottom top
set_routing_layers -signal $bottom-$top -clock M4-$top
set_global_routing_layer_adjustment $bottom-$top 0.25

# ESTIMATE
global_route -guide_file $::env(STAGE_GUIDES) -congestion_report_file $::env(STAGE_GUIDES).congestion \
  -allow_congestion -verbose
