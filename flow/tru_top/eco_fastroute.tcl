# GLOBAL ROUTING SETTINGS OF THE TOP'S STEPPING B ECO
# The platform's settings, with M4 to M7 held back 15% in place of 25%, as in
# the top's own global routing (pre_global_route.tcl, LAYER ADJUSTMENT),
# whose guides A's detailed routes followed. With the platform's 25%, the
# ECO's incremental global route of 7,462 nets on 7725abc's top was still
# running after 40 minutes on one thread; the top's first global route with
# those settings had needed 100 congestion passes.
source $::env(PLATFORM_DIR)/fastroute.tcl
set_global_routing_layer_adjustment M4-M7 0.15
