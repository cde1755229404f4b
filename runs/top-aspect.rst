Top outline at about three times as tall as wide
=================================================

The first routed top was 154.2 by 321.8 um, 2.1 times as tall as wide
against the specification's three. Its height is the stack of four
partitions and three channels, and its width is the partition column, the
two register-file columns and a band for the top's own logic at 50%. The top's
logic is about three times its estimate, so the band is 40 um wide, and a
narrower die at the same height leaves no room for it.

Trials were run from the same synthesized netlist and the same routed
partition, through placement, the clock tree and global routing at four
threads. Only the top's floorplan changed. Setup is the worst slack at SS
after each stage, and hold the worst at FF after global routing.

====================================== ================= ============ ======== ============================= ========= ================= ==========
Floorplan                              Die, um           Height over  Area     Setup, place / tree / global  Hold, ps  Global route      Wire, um
                                                         width                 route, ps                               overflow, before
                                                                                                                       / after repair
====================================== ================= ============ ======== ============================= ========= ================= ==========
first routed top, band at 50%          154.22 x 321.84   2.09         49,635   +108 / +15.9 / +29.7          14.5      86 / 84           751k
stack centred, same area               137.38 x 362.88   2.64         +0.4%    +82 / -18.5 / -31.1           14.0      175 / 753         877k
stack centred, ratio 2.55              140.83 x 352.62   2.50         0%       +68 / -16.4 / -82.8           9.8       154 / 128         842k
stack north, rows south, same area     139.54 x 355.86   2.55         0%       +54 / +27.0 / -64.3           15.0      101 / 92          897k
band at 50%, rows south                154.22 x 394.20   2.56         +22.5%   +102 / +20.7 / +27.8          14.5      5 / 5             739k
band at 60%, rows south (chosen)       148.18 x 378.54   2.56         +13.0%   +85 / +24.0 / +60.1           14.4      131 / 102         770k
band at 65%, rows south                145.58 x 371.79   2.55         +9.0%    +55 / +7.5 / -8.1             8.6       138 / 118         810k
band at 60%, ratio 3.0                 148.18 x 436.05   2.94         +30.2%   +85 / +30.7 / +27.4           14.8      158 / 156         764k
====================================== ================= ============ ======== ============================= ========= ================= ==========

With the stack centred, the configuration registers follow the AXI4-Lite
pins to the north edge and the one-cycle path from them to ``u_port3``
failed. Bands of 22 um or less (the three equal-area trials) lengthened the
wires by 12 to 19% and overflowed global routing. So the stack stays against
the north edge and the extra rows go south, where the top's logic does not
spread. The band at 60% is the densest that held setup at global routing.

The chosen floorplan has a core 2.60 times as tall as wide (the die 2.56),
13% more area than the first, and about 48 um of mostly empty rows at the
south. The 50% band with rows south routed more easily but cost 22.5% of
area, and a ratio of three cost 30%. The two trials at the same strip (60%)
differ by 33 ps of setup at global routing, so that figure is noise between
runs, not a gain. The placed design of the chosen floorplan passed the
floorplan check's outline, pin, partition and channel rules. The clock
report after the tree passed, with the partition taps 1.9 ps apart, a
latency of 361.5 ps and 57.9 ps of block skew.

The trial figures come from the floorplan scripts of this change on the
netlist of commit ``ca31f16``. Routing and sign-off of the chosen floorplan
are recorded with the next whole sign-off run.
