# signals on M2 to M7 (M1 carries cell pins and rails, M8 and M9 the grid); clock wires above M3
set_routing_layers -signal M2-M7 -clock M4-M7
