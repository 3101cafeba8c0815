# setup and hold repair on extracted wires in two rounds, each routing again the nets it changed; the
# top's eco stage sets the margins, the top layer and the extraction rules ($rules)
repair_routed_timing -rounds 2 -setup_margin $repair_setup_margin -hold_margin $repair_hold_margin -skip_design \
  -hold_args $env(LAYOUT_REPAIR_HOLD_ARGS) -extract_args [list -ext_model_file $rules] \
  -route_args [list -top_routing_layer $repair_top_layer -droute_time_limit 900]
