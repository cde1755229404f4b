# lets the partition route up to M7
s/^\(export MAX_ROUTING_LAYER *=\).*/\1 M7/
