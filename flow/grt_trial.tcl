# Global routing trial of the placed design
#
# Routes the placed database before the clock tree with the flow's layers
# and adjustments, to judge a floorplan or placement change in minutes. The
# clock nets are still ideal and route as plain nets. Nothing is saved but
# the congestion report, which scripts/congestion_map.py bins by area.

source flow/settings.tcl
source flow/common.tcl

open_stage place
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete -force $flow_dir/grt_trial_congestion.rpt
global_route -congestion_iterations 20 -congestion_report_file $flow_dir/grt_trial_congestion.rpt \
  -allow_congestion -verbose
