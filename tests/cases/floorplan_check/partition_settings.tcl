set_routing_layers -signal M2-M5 -clock M2-M5
