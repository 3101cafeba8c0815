# the router's own options for the top's detailed routes: a wall-time limit, after which it
# goes on with new starts where a first pass leaves violations at pins
set ::route_options {-droute_time_limit 1800}
set ::eco_route_options {-droute_time_limit 1200}

# the router's per-net layer range, which keeps the trunk nets on M6 and M7
proc route_net_on_layers {net layers} {
  set_net_routing -layers $layers [get_nets $net]
}
