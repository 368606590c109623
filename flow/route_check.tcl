# ----------------------------------------------------------------
# route_check.tcl : trial global route of a placed stage
# ----------------------------------------------------------------
read_db $::env(STAGE_DB)

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_route -allow_congestion -congestion_report_file $::env(STAGE_CONGESTION) -verbose
