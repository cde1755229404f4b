Core trunk and the top's tree
=============================

The partitions' clock pins and the register files' clock pins are taken off
the clock net before the tree is built (``flow/pre_cts.tcl``), so that the
tree builder sees the top's own flops and clock gates alone. After the tree,
``flow/helenium/clock_trunk.tcl`` builds the core trunk from the clock pin:
a buffer at the middle of the strip, a split level with the middle of each
pair of partitions and a buffer beside each partition tap. The partitions
are equal and evenly stacked, so the four branches are the same length.

First attempt
-------------

With the trunk alone and each register file's clock pins hung on the
nearest register leaf, the taps were balanced but the block was not:

========================================== =============== ========
Figure (clock tree, SS)                    Value           Limit
========================================== =============== ========
partition tap spread                       0.3 ps          25 ps
tap latency                                156 ps
top flops, latency                         200 to 286 ps
partition flops (tap plus 162 to 170 ps)   318 to 326 ps
block skew                                 125.7 ps        100 ps
========================================== =============== ========

Two causes showed in the arrivals. The partitions' own trees (about 170 ps)
come on top of the trunk, so their flops sit some 115 ps after most of the
top's. And the late tail of the top's flops (up to 286 ps, against a median
of 205) were all on leaves that also carried register-file clock pins: the
output registers of the data buffer beside the 128x64 macros, for example.

Fix
---

The top's tree now starts behind eight trunk buffers at the root, which puts
its leaves level with the partitions' (``TOP_TREE_DELAY_STAGES``). Each
register file gets a clock buffer of its own beside its pins, fed from the
parent of the nearest register leaf, so it is clocked with the flops around
it and adds no load to their leaf.

========================================== ========= ========= ========
Figure (clock tree, SS)                    Before    After     Limit
========================================== ========= ========= ========
partition tap spread                       0.3 ps    0.4 ps    25 ps
top flops, latency                         286 ps    356 ps    600 ps
top flops, skew                            86 ps     14 ps
block latency                              326 ps    356 ps    600 ps
block skew                                 125.7 ps  38.4 ps   100 ps
core flops behind a regional gate          95.1%     95.1%     85%
========================================== ========= ========= ========

The block's figures add the partition's own latencies, from its clock
report, to each tap's arrival at the top. The enables of the top's two
regional gates have 544 and 658 ps of setup slack and 333 and 231 ps of
hold slack. All are estimates on placement parasitics with the clock wires
priced on M5. The final figures, from extracted parasitics, are in the clock
report of each level's final database.
