# Global route capacity by layer
# The spine's buses cross its middle on M4 and M6, where few pins need room. At the flow's reserve
# of 25% the edges there overflowed by 242 tracks with free tracks left, and by 12 at 15%. M4 to M7
# keep 10%, and M2 and M3, where the cells' pins are reached, keep 25%.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
