Top routed
==========

The top was placed, given its clock tree and core trunk, routed on M2 to M7
and streamed with the routed partition merged in, against the partition's
final views. It took three changes to get through global routing.

Congestion in the band
----------------------

With the band of logic between the macro columns sized at 58%, global
routing left 947 tracks of overflow against the adjusted capacity, 519 of
them on M6, where the partitions' buses cross the band to the data buffer
in the west column. The crowded gcells lay between x = 30 and 60 um and
y = 80 and 200 um, at the scoreboard macros' pins. The design repair that
followed inserted 12,885 buffers in 11,410 nets, most of them on nets into or
over the partitions against neighbours that might switch, and global routing
then stopped on congestion. The log lines are kept in the tools folder
(tools/logs/top-global-route.txt).

The band is now sized at 50%, which widens the strip from 55.7 to 61.3 um
and the die to 147.7 x 321.8 um, and the global router cuts the capacity of
M6 and M7 by 10% instead of 25%, since those layers see few pins. The
design repair after global routing, which buffered some 11,000 nets against
neighbours that might switch and which no limit asks for, is left off.
Setup and hold are repaired on the global routes instead
(``flow/helenium/post_global_route.tcl``).

================================== ============ ============ ============
Global routing                     Band at 58%  Band at 50%  After timing
                                                             repair
================================== ============ ============ ============
overflow, tracks (all free)        947          27           377
M6 overflow, tracks                519          1            
setup at SS, ps                    failed       -101.9       +42.7
hold at FF, ps                                  +14.9        +14.9
================================== ============ ============ ============

The overflow is counted against the capacity less the adjustment, and every
crowded edge still had free tracks, so detailed routing went ahead. It ended
with no violation.

Scan enable
-----------

In the functional mode ``scan_en`` is bounded to one period into the
partitions' link flops. With 400 ps of input delay from the mean arrival
(about 350 ps), the repair's buffer tree across the top and the partition's
own tree of some 200 ps, that path missed by 168 ps. The partitions now take
``scan_en`` from a balanced trunk of their own (``flow/helenium/scan_enable.tcl``),
and the functional input delay of ``scan_en`` is 100 ps, because it comes
from the test controller beside the port and holds low in functional
operation. The path then met.

Port buffers
------------

A first run of the timing and electrical checks on that layout failed one
item:

.. code-block:: text

   OPEN  electrical   12 of 13 items passed
           fail port_buffers: 2072 ports meet logic with no buffer or pad between: p0_lnk_rst_n, p0_rx_data[0], ...

The link ports had lost their top-level buffers after global placement, as
the record "Top-level buffers on the link ports" describes, because the
partitions filled the east edge of the core and the buffers were placed tens
of microns away in the channels. A partition pin does not count
as a buffer at sign-off. The floorplan now keeps a column of rows 6.48 um
wide east of the partitions (``PORT_BUFFER_COLUMN``), 4.48 um of it outside
the halo, and the rows there keep their taps (``TAP_ROW_MIN_WIDTH`` of 4 um
at the top). Every link port keeps the buffer of the stock flow, placed
beside its pin. The die grew from 147.7 to 154.2 um across.

Final database
--------------

========================== ============== ==============
Figure                     No port        Port buffer
                           buffers        column
========================== ============== ==============
setup at SS (extracted)    +58.7 ps       +57.9 ps
hold at FF (extracted)     +12.3 ps       +13.7 ps
router violations          0              0
routing overflow, tracks   377            72
cells                      57,838         59,220
SLVT share                 6.8%           3.6%
area                       31,731 um2     31,881 um2
partition tap spread       3.4 ps         2.1 ps
block latency              357.8 ps       361.9 ps
block skew                 33.9 ps        38.4 ps
core flops behind a gate   95.1%          95.1%
========================== ============== ==============

The core flops behind a gate are 17,317 of 18,211, counting each of the
four partitions' flops.

The flow times the top at the slow and fast corners only, with the
partition's slow and fast views. Its typical view is written for sign-off
alone. Figures that rest on the register files' typical-only Liberty carry
its 10% derate and are estimates.
