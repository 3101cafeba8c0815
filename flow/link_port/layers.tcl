# the partition routes M1 to M5; M1 carries cell pins and rails only
set_routing_layers -signal M2-M5 -clock M2-M5
