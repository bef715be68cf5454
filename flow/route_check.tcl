# Global route of the placed design, for its overflow

read_db $::env(ODB_FILE)

# route signals on M2 to M7, clocks from M4, as the flow will
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -congestion_report_file $::env(REPORT_FILE) -verbose
