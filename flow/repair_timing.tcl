# setup repair once the cells have their places and the ports their buffers;
# the placer's own repair is left off, since it strings long chains of
# buffers on wide selects that later repair cannot take apart
repair_timing -setup -repair_tns 100
