# M6 and M7 carry the long buses over the partitions and see few pins, so
# their capacity is cut less than that of the layers below
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
