# Global route of a placed level, to judge congestion before the clock tree

source $::env(FLOW_SETUP)
load_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers share} $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}

global_route -allow_congestion -congestion_report_file $build/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_slack $build/groute_slack.txt
write_guides $build/groute.guide
