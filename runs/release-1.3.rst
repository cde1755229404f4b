Release 1.3
===========

Release 1.3 mends seven faults of release 1.2 in the RTL and two checks
that were weaker than the requirements (``doc/design_review.rst``, M10 to
M17), and lays both levels out again from RTL. ECO 1 is part of the RTL,
so the top is placed and routed from it and there is no ECO level. The
floorplan is release 1.2's. Runs 118 to 123 of ``runs/runs.csv`` belong to
it, and runs 122 (partition) and 123 (top) are its sign-off.

Configuration clock
-------------------

The clock report now holds the 55 configuration registers on ``cfg_clk`` to
the block's 600 ps latency and 100 ps skew. On release 1.2's RTL and tree
they fail it at the clock tree stage:

::

  cfg_clk latency, ps                               558.0      600  pass
  cfg_clk earliest flop, ps                         552.8
  block skew, clk and cfg_clk flops, ps             239.0      100  FAIL

The registers hang behind the divider's clock-to-output, the clock mux and a
tree of their own, about 205 ps in all, and the divider was a leaf of the
top's tree at about 375 ps. Clocking the divider from the seventh delay
stage of the top's tree needed a 150 um wire from the strip's middle, which
left the registers at 435 to 451 ps, and from the second stage at 384 ps,
but the long clock wire also disturbed global routing. The divider now takes
its clock from the nearest partition tap, about 9 um away, which the trunk
reaches at about 160 ps. The registers then land at 368.3 to 372.2 ps,
among the flops on ``clk`` (block skew over both clocks 61.7 ps). The
divider itself is reported apart, as a point of ``cfg_clk``'s tree, and
sign-off lists it under ``[[timing.offset]]``, since its port skew check
found it 193 ps from the mean.

Layout
------

The new RTL changed both netlists, and the first layout at release 1.2's
settings routed clean. Its partition failed sign-off on one port: the last
flop of scan chain 0 also fed logic, so ``scan_out[0]`` met logic with no
buffer. The scan stitch now gives such a port a buffer of its own. With the
partition changed, the top was synthesized and placed afresh, and at a
density of 0.56 global routing ended with 235 tracks of overflow after its
repair, most at the west edge of ``u_port1``, where detailed routing
stopped with unrouted nets. The repair after global routing had resized
8,704 cells and added 4,280 hold buffers. A global-route adjustment of 0.30
on M2 to M5 left 1,743 tracks and stopped; a density of 0.52 left 163 tracks
and routed clean.

The top's sign-off of that layout then found one sink over the 320 ps
slew limit at every corner (``_53217_/A1``, 355.6 ps at SS), at the end of
an 85 um wire that the repair had priced from estimates. A slew repair now
follows the routing repair on the routed database: it extracts the wires,
buffers each such wire halfway with every other cell held, and routes only
the changed nets. It added one buffer to the top and none to the partition.

Sign-off
--------

Runs 122 and 123 are whole sign-off runs with ``--record``, so they also
wrote ``runs/signoff.csv``. Runs 118 to 121 are the earlier whole runs of
this release, each stopped by one of the faults above: the partition's
scan output (118), the divider's port skew (119), the partition's mutant
check, which stopped before any mutant because the compiled bench met a
null result in its reissue run (120, the bench now tests for it on its own),
and the slew at ``_53217_/A1`` (121).

========================================== ================= =================
Figure                                     Release 1.2       Release 1.3
                                           (runs 108, 110)   (runs 122, 123)
========================================== ================= =================
setup at SS, partition / top               +16.0 / +89.3 ps  +28.6 / +7.0 ps
hold, worst, partition / top               +3.5 / +9.0 ps    +3.2 / +11.1 ps
``cfg_clk`` registers, latest at SS         513 ps (mean)     372.2 ps
block skew with ``cfg_clk``                not checked       61.7 ps
partition tap spread                       6.4 ps            14.9 ps
global-route overflow after repair         41 tracks         163 tracks
routed wire, top                           712.4 mm          860.5 mm
placed cells, top                          62,459            67,434
placed cells, partition                    23,383            23,127
static IR drop, top / hierarchy            1.69% / 1.83%     1.67% / 1.84%
SLVT share, partition / top                3.8% / 4.3%       1.9% / 8.8%
mutants caught, partition / top            30 / 28 of 30     27 / 27 of 30
requests per 1,000 at a 64-cycle trip     955               1000
========================================== ================= =================

The top's setup margin fell from 89.3 to 7.0 ps. Its worst path is not
analysed here; the new RTL adds logic on the entries' release path and the
scoreboards' check, and the lower placement density lengthens wires. The
mutant sets differ, since sign-off draws them from each RTL; the survivors
are listed in the front page. Not run for release 1.3: a run with the
release bars of a clean checkout, and further DRC seeds of the top (107 of
its 532 windows checked).
