Helenium-SBC integration notes
==============================

Helenium-SBC is placed on the home die as one hard block, ``helenium``, of
135.864 by 374.760 um. Its west edge faces the home agent, its east edge the
four die-to-die adapters and its north edge the AXI4-Lite fabric. Inside, four
copies of the link-port partition ``helenium_port`` stand in a column along
the east side, the upper one 3.24 um below the upper edge of the core. The
top's logic and ten of its 14 register files fill a strip on the west, and
the data buffer's four register files stand in a row along the south edge,
below the column. Ports, formats and the rules that hold at them are
specified in the interface document (Helenium-SBC interface).

These notes describe release 1.3. Its sign-off runs are run 122 (partition,
level ``helenium_port``) and run 123 (top, level ``helenium``) of the run
table. Figures name their source. Figures of the floorplan, the pins and the
power grid are read from the final DEF of each level, clock tree figures
from the clock report of each level (``make check-clocks``, SS, with the
parasitics that the layout flow extracts) and the top's timing from the
sign-off runs. Figures that rest on the typical-only
register-file model are marked as estimates.

Changes from release 1.2
------------------------

Release 1.3 is built from new RTL at both levels, and both are synthesized,
placed and routed again. The top that is signed off and handed off is the
level ``helenium`` as laid out, with no metal-only change on top of it. The
RTL fixes faults M10 to M17 of the design review (Helenium-SBC design
review, Found after release 1.2):

- ``axi_bvalid`` and ``axi_rvalid`` are low during a configuration reset, as
  the AXI4-Lite readies are (M10).
- The divider that makes ``cfg_clk`` and ``axi_clk`` and every gate enable
  flop take the core reset through a register on ``clk``, so a reset can no
  longer cut a clock pulse. ``cfg_clk`` starts one ``clk`` edge later after a
  core reset, and the gates are held open for three cycles (M11).
- An entry that the reissue unit is handling is not released, and a
  partition drops a reissue candidate whose entry was cleared in the cycle of
  its pick (M12, the part of M8 that release 1.1 left open).
- The top's hold count pauses while a port waits for a data grant that an
  entry in its hold has snooped (M13), and a scoreboard accepts acks and
  lines only on the ports that the entry snooped (M14).
- The tick counts, the partition's receive read side, the data grant unit and
  the link-reset scan run on the free-running clock, so ``gating`` no longer
  shows at the ports (M15).
- An entry that waits only for its response is released at the edge that
  sends it (M16).
- The clock report counts the configuration registers into the block's
  latency and skew, and the divider is clocked from the nearest partition
  tap (M17, Helenium-SBC clocking).

The ECO 1 change of release 1.2 (a port's snoop command register is cleared
while its link is in reset, fault M9) is part of the RTL. The layout flow
changed in three places:

- The scan stitch puts a buffer between a scan output port and a last chain
  flop that also feeds logic, which the partition's chain 0 now needs.
- The top is placed at a density of 0.52, which leaves routing room at the
  partitions' west edges.
- After the routing repair the routed database is extracted, and each sink
  over the slew limit gets a buffer halfway along its wire, with only the
  changed nets routed again (``flow/slew_repair.tcl``).

For the home die, the outline, the pin sides and stretches, the hard blocks'
positions, the power straps and the port budgets are those of release 1.2.
Three pin groups moved (Pins). ``cfg_clk`` and ``axi_clk`` start at the
second ``clk`` edge after the core reset ends, one edge later than before,
and the AXI4-Lite responses are low during a configuration reset (Resets).

Outline
-------

============================= =========================================== =====================
Item                          Value                                       Source
============================= =========================================== =====================
die                           135.864 x 374.760 um, 50,916 um2            top final DEF
core                          131.544 x 370.440 um, margins of 2.16 um    top final DEF
placement grid                sites of 0.054 um, rows of 0.27 um, M4      top final DEF
                              tracks of 0.048 um
partition ``helenium_port``   71.280 um square, four copies, orientation  partition and top
                              N, lower-left corners at x 55.944 and y     final DEF
                              298.080, 216.000, 133.920 and 51.840
                              (``u_port0`` to ``u_port3``)
channels between partitions   10.80 um                                    top final DEF
channel to the data buffer    11.92 um between ``u_port3`` and the        top final DEF
                              macros below it, halo counted
rows above the partitions     3.24 um between ``u_port0`` and the upper   top final DEF
                              edge of the core
register files                ten ``fakeregfile_64x64`` (8.36 x 28.0 um)  top final DEF
                              and four ``fakeregfile_128x64``
                              (8.36 x 33.6 um), halos of 2 um
spare and tie cells           547 spare gates and 111 tie cells for       top final DEF
                              metal-only changes
============================= =========================================== =====================

The outline is 2.76 times as tall as wide. Rows and M4 tracks meet every
2.16 um, so the partitions, which share one orientation, stand a whole
multiple of 2.16 um apart. The plan (Helenium-SBC design specification,
Sizes as built) derives the outline, the pitch of 82.08 um and the channels.
The channels follow from the positions in the final DEF and the register
files' sizes.

The register files are fixed where the table gives, with orientations as in
DEF (``FN`` is mirrored about the vertical axis). Each scoreboard's two banks
stand level with the partition that it serves, at the east side of the
strip. Every hard block stands where it stood in release 1.2.

============================================== ======= ====================== ======
Register file                                  Cell    Lower left, um         Orient
============================================== ======= ====================== ======
``u_intake.g_bank[0].u_ram.u_macro``           64x64   4.266, 341.280         FN
``u_intake.g_bank[1].u_ram.u_macro``           64x64   4.266, 308.880         FN
``g_scoreboard[0].u_scoreboard``, banks 0, 1   64x64   36.072, 304.560 and    N
                                                       336.960
``g_scoreboard[1].u_scoreboard``, banks 0, 1   64x64   36.072, 222.480 and    N
                                                       254.880
``g_scoreboard[2].u_scoreboard``, banks 0, 1   64x64   36.072, 140.400 and    N
                                                       172.800
``g_scoreboard[3].u_scoreboard``, banks 0, 1   64x64   36.072, 58.320 and     N
                                                       90.720
``u_databuf.u_ram0.u_macro``                   128x64  25.002, 4.320          FN
``u_databuf.u_ram1.u_macro`` to ``u_ram3``     128x64  57.672, 90.504 and     N
                                                       123.336, all at 4.320
============================================== ======= ====================== ======

Pins
----

Every signal pin lies on the outline. The table lists the pins of the top's
final DEF (``build/helenium/final.def``), grouped by port as
``scripts/pin_map.py`` groups those of the hand-off LEF. Positions run along
the edge from the south-west corner, as y on the west and east edges and as
x on the north edge. No pin lies on the south edge.

===== ================== === ===== ===== ======== =======
Edge  Port               Dir Width Layer From, um To, um
===== ================== === ===== ===== ======== =======
west  ``req_data``       in  128   M4    277.548  289.740
west  ``req_valid``      in  1     M4    190.476  190.476
west  ``req_ready``      out 1     M4    190.380  190.380
west  ``rst_n``          in  1     M4    187.788  187.788
west  ``clk``            in  1     M4    187.692  187.692
west  ``rsp_valid``      out 1     M4    182.124  182.124
west  ``rsp_dat_valid``  out 1     M4    182.028  182.028
west  ``rsp_dat_last``   out 1     M4    181.932  181.932
west  ``rsp_dat_id``     out 7     M4    181.260  181.836
west  ``rsp_dat_credit`` in  1     M4    181.164  181.164
west  ``rsp_credit``     in  1     M4    181.068  181.068
west  ``scan_out``       out 10    M4    171.564  172.428
west  ``scan_mode``      in  1     M4    171.468  171.468
west  ``scan_in``        in  10    M4    170.508  171.372
west  ``scan_en``        in  1     M4    170.412  170.412
west  ``rsp_data``       out 64    M4    139.308  145.356
west  ``rsp_dat_data``   out 256   M4    15.084   39.564
north ``axi_araddr``     in  8     M5    50.988   51.660
north ``axi_arready``    out 1     M5    51.756   51.756
north ``axi_arvalid``    in  1     M5    51.852   51.852
north ``axi_rdata``      out 32    M5    51.948   54.924
north ``axi_rready``     in  1     M5    55.020   55.020
north ``axi_rresp``      out 2     M5    55.116   55.212
north ``axi_rvalid``     out 1     M5    55.308   55.308
north ``axi_clk``        out 1     M5    66.828   66.828
north ``cfg_rst_n``      in  1     M5    66.924   66.924
north ``axi_awaddr``     in  8     M5    69.132   69.804
north ``axi_awready``    out 1     M5    69.900   69.900
north ``axi_awvalid``    in  1     M5    69.996   69.996
north ``axi_bready``     in  1     M5    70.092   70.092
north ``axi_bresp``      out 2     M5    70.188   70.284
north ``axi_bvalid``     out 1     M5    70.380   70.380
north ``axi_wdata``      in  32    M5    70.476   73.452
north ``axi_wready``     out 1     M5    73.548   73.548
north ``axi_wstrb``      in  4     M5    73.644   73.932
north ``axi_wvalid``     in  1     M5    74.028   74.028
east  ``p0_tx_valid``    out 1     M4    358.572  358.572
east  ``p0_tx_ready``    in  1     M4    358.476  358.476
east  ``p0_tx_data``     out 256   M4    333.900  358.380
east  ``p0_lnk_rst_n``   in  1     M4    333.804  333.804
east  ``p0_lnk_clk``     in  1     M4    333.708  333.708
east  ``p0_rx_valid``    in  1     M4    325.740  325.740
east  ``p0_rx_rst_req``  out 1     M4    325.644  325.644
east  ``p0_rx_ready``    out 1     M4    325.548  325.548
east  ``p0_rx_data``     in  256   M4    300.972  325.452
east  ``p1_tx_valid``    out 1     M4    276.492  276.492
east  ``p1_tx_ready``    in  1     M4    276.396  276.396
east  ``p1_tx_data``     out 256   M4    251.820  276.300
east  ``p1_lnk_rst_n``   in  1     M4    251.724  251.724
east  ``p1_lnk_clk``     in  1     M4    251.628  251.628
east  ``p1_rx_valid``    in  1     M4    243.660  243.660
east  ``p1_rx_rst_req``  out 1     M4    243.564  243.564
east  ``p1_rx_ready``    out 1     M4    243.468  243.468
east  ``p1_rx_data``     in  256   M4    218.892  243.372
east  ``p2_tx_valid``    out 1     M4    194.412  194.412
east  ``p2_tx_ready``    in  1     M4    194.316  194.316
east  ``p2_tx_data``     out 256   M4    169.740  194.220
east  ``p2_lnk_rst_n``   in  1     M4    169.644  169.644
east  ``p2_lnk_clk``     in  1     M4    169.548  169.548
east  ``p2_rx_valid``    in  1     M4    161.580  161.580
east  ``p2_rx_rst_req``  out 1     M4    161.484  161.484
east  ``p2_rx_ready``    out 1     M4    161.388  161.388
east  ``p2_rx_data``     in  256   M4    136.812  161.292
east  ``p3_tx_valid``    out 1     M4    112.332  112.332
east  ``p3_tx_ready``    in  1     M4    112.236  112.236
east  ``p3_tx_data``     out 256   M4    87.660   112.140
east  ``p3_lnk_rst_n``   in  1     M4    87.564   87.564
east  ``p3_lnk_clk``     in  1     M4    87.468   87.468
east  ``p3_rx_valid``    in  1     M4    79.500   79.500
east  ``p3_rx_rst_req``  out 1     M4    79.404   79.404
east  ``p3_rx_ready``    out 1     M4    79.308   79.308
east  ``p3_rx_data``     in  256   M4    54.732   79.212
===== ================== === ===== ===== ======== =======

Bits of a bus are in ascending order from the low end of the span. Pin
shapes are 0.084 x 0.024 um on M4 and 0.024 x 0.084 um on M5, each touching
the outline. Each link port sits level with its own partition, transmit
above receive. On the west edge the clock, the reset, the request and
response handshakes and the scan ports are grouped near the middle of the
height, with ``req_data`` above them. ``rsp_data`` lies below them and
``rsp_dat_data`` near the south-west corner, level with the data buffer's
register files.

Against release 1.2 these pin groups moved, each as a whole. The distances
are the differences between release 1.2's pin table and the one above, taken
at both ends of each port's span.

====================================== ===== ===== ========== =========
Pins                                   Edge  Count Moved, um  Direction
====================================== ===== ===== ========== =========
``pN_rx_data``, ``pN_rx_valid``,       east  1,036 0.480      south
``pN_rx_ready`` and ``pN_rx_rst_req``
of every port
``req_data``                           west  128   5.280      south
``axi_ar*`` and ``axi_r*`` (read       north 46    0.096      east
group)
====================================== ===== ===== ========== =========

Every other pin is where release 1.2 had it. The receive pins follow the
partition's own, which stand 0.480 um lower in its new layout (``rx_valid``
at y 27.660 um in the partition's final DEF). The pin placer ran again on the new placement and moved ``req_data`` and the read
group within their stretches.

Clocks
------

============== ==== ======================== ================================
Pin            Dir  Period                   Relation
============== ==== ======================== ================================
``clk``        in   1,000 ps (10,000 ps in   reference of the core, the
                    ``shift``)               request, response and scan ports
``p0_lnk_clk`` in   1,000 ps                 asynchronous to ``clk`` and to
to                                           each other, one for each link
``p3_lnk_clk``                               port
``axi_clk``    out  2,000 ps                 ``clk`` divided by two on the
                                             block and forwarded, the AXI4-Lite
                                             ports count from its edges
============== ==== ======================== ================================

Every port delay counts from the mean clock arrival at the block's
registers, so the home agent, the adapters and the fabric must balance their
own registers to the same arrival. For the partition the sign-off's port
skew check gives the mean, at SS and FF, for both levels. The top's clock
report gives the earliest and latest arrival of each group of registers at
SS as well.

=================================== ================ =========== ===================
Clock, registers                    SS, ps           FF, ps      Source
=================================== ================ =========== ===================
``clk``, the top's own registers    349.1 (mean)     209.1       run 123, port skew
                                                     (mean)
``clk``, the top's own registers    352.2 to 407.3               top clock report,
                                                                 latest and skew
``clk`` at the partition pins       176.6 to 191.4               top clock report
``cfg_clk``, the AXI4-Lite          343.4 (mean)     204.0       run 123, port skew
registers                                            (mean)
``cfg_clk``, the AXI4-Lite          368.3 to 372.2               top clock report
registers
``clk``, partition registers from   159.4 (mean)     94.3 (mean) run 122, port skew
the partition's pin
``pN_lnk_clk``, link registers      169.9 (mean)     101.2       run 122, port skew
from the partition's pin                             (mean)
=================================== ================ =========== ===================

The clock reports give the latest arrival with the constraints' late derate,
so their ranges and the sign-off's means are not taken alike. The
partition's clock report gives its flops on ``clk`` from 169.1 to 178.8 ps
after its pin at SS.

The top's port budgets on ``clk`` count from its own registers, and every
port register of the top must lie within 50 ps of their mean, which
sign-off checks. In the top every port register but the divider lies
within 24.9 ps of it at SS (run 123). In the partition every port register lies within 5.3 ps
of the mean on ``clk`` and 3.1 ps on ``pN_lnk_clk`` at SS (run 122). The
partitions' flops lie within the block's skew of the top's.
The clock report of the top's layout gives 407.3 ps as the latest arrival
at a flop on ``clk`` or ``cfg_clk``, against the limit of 600 ps, 61.7 ps of
skew over the block with both clocks counted, and 14.9 ps between the four
partition taps.

The divider that makes ``cfg_clk`` and ``axi_clk`` is clocked from the tap of
``u_port0``, so its clock arrives at 176.9 ps at SS, well ahead of the top's
other registers. The AXI4-Lite ports count from the registers on
``cfg_clk`` and from ``axi_clk``, both of which follow the divider, so
sign-off lists the divider as a register clocked apart from the mean.

The link ports count from the mean arrival at the partition's link
registers, which the table gives from the partition's pin. The top adds its
short path from ``pN_lnk_clk`` to that pin, and the adapter must balance to
the sum. Both Liberty models take the partition's link tree as
ideal, so in a timing run with the models the link registers appear to be
clocked at the pin, and the adapter's clock must then be taken at the pin as
well.

Port budgets
------------

The neighbours must meet these budgets, which are the specification's. An
input's maximum is the latest that the neighbour may change the port after
the common clock edge, and its minimum the earliest. An output's maximum is
the time that the neighbour needs after the port for its wire and setup.
Every input is timed as driven by ``BUFx4_ASAP7_75t_L``, every output with a
load of 4 fF and the AXI4-Lite outputs, ``axi_clk`` included, with 10 fF.

=========================================== ================ ========== ========== =========
Ports                                       Clock            Input,     Output,    Mode
                                                             min/max ps min/max ps
=========================================== ================ ========== ========== =========
``req_``, ``rsp_``                          ``clk``          0 / 400    0 / 400    func
``pN_tx_``, ``pN_rx_``                      ``pN_lnk_clk``   0 / 350    0 / 350    func
``axi_`` but ``axi_clk``                    ``cfg_clk``      0 / 1000   0 / 1000   func
``scan_in``, ``scan_out`` bits 0, 2, 4, 6,  ``clk``          0 / 400    0 / 400    func
8 and 9
``scan_in``, ``scan_out`` bits 1, 3, 5, 7   ``pN_lnk_clk``   0 / 400    0 / 400    func
``scan_en``                                 ``clk``          0 / 100               func
every port but clocks, resets, ``scan_en``  ``clk``          0 / 2000   0 / 2000   shift
and ``scan_mode``
=========================================== ================ ========== ========== =========

``scan_en`` gets 100 ps in ``func`` because its one-period bound into the
partitions' link flops covers the trunk and the partition's own tree. The
resets ``rst_n``, ``cfg_rst_n`` and ``pN_lnk_rst_n`` assert at any time and
reach synchronizers, whose outputs assert at once into the synchronous
resets and cut the readies and valids. Their flight is bounded to 1,000 ps
from the pin, without clock latency, and they carry no hold or removal
check. The same bound holds from ``scan_en`` to the link clocks in
``func``. Constraint reasons are given in Helenium-SBC constraints, section
Exceptions.

Sign-off times both levels with these budgets (runs 122 and 123). The
partition's sign-off ended with 28.6 ps of setup slack at SS in ``func``,
from ``cfg_timeout[7]`` into ``u_timeout.tick``, and 3.2 ps of hold slack in
its worst mode and corner, ``shift`` at FF, inside the transmit FIFO from
its read pointer into the write side's synchronizer (run 122). The
layout flow's own report of the routed top, with the partitions
as timing models, ends with 5.9 ps of setup slack at SS, from ``u_port1``
into ``g_scoreboard[1].u_scoreboard.check_id[0]``, and 13.4 ps of hold
slack at FF, from ``u_intake.read_bank`` into ``u_intake.alloc_addr[30]``
(``build/helenium/final_reports``).

A flat timing run (``make flat-timing``) times the top with its four
partitions as gate netlists. It counts the port delays of a clock from the
register nearest the mean arrival at the top's own registers, as the top's
sign-off does with the partitions as macros. A link clock reaches only
partition registers, so its delays count from the partition's link
registers. A mean taken over the partitions' registers as well would pick a
reference inside a partition, whose clock arrives earlier, and start every
input delay on ``clk`` early (run record "Release 1.0", section Flat
timing).

AXI4-Lite timing at axi_clk
---------------------------

The fabric is clocked by ``axi_clk``, the copy of ``cfg_clk`` that the block
forwards, so it times the AXI4-Lite ports against the edge at that pin.
``make handoff`` writes ``helenium_axi_timing_SS.txt`` and
``helenium_axi_timing_FF.txt``, which give every port against the rising
edge of ``axi_clk`` at the block's pin, together with the worst bit of each
bus and the delay from ``clk`` to ``axi_clk``. The block's insertion from
``clk`` to ``axi_clk`` therefore lies inside each figure. An input must be
stable from its setup time before the edge until its hold time after it,
and a negative hold lets it change before the edge. An output changes no
earlier than its minimum and is stable no later than its maximum after the
edge.

The tables are taken from the top's sign-off database and parasitics with
the partition model and cell libraries of each corner, in ``func``. Like the
timing models they count from the pins, so the inputs switch with ideal
edges and no driving cell. Every output, ``axi_clk`` included, carries
10 fF, and the constraints' 5% on-chip variation applies. The clock paths to
``axi_clk`` and to the registers share the path from ``clk`` through the
``cfg_clk`` buffer (``u_clocking.u_cfg_clock_buffer``), and its variation is
counted once. Clock uncertainty is left out, so the fabric adds its own.

Some bits have no timed path. No register reads ``axi_awaddr`` and
``axi_araddr`` bits 1:0, ``axi_wdata`` bits 31:16 or ``axi_wstrb`` bits 3:2,
and ``axi_bresp`` and ``axi_rresp`` are tied to OKAY. Sign-off lists them as
unread inputs and constant outputs.

Sign-off counts the fabric's 1,000 ps from the register nearest the mean
``cfg_clk`` arrival and drives every input, ``clk`` included, through
``BUFx4_ASAP7_75t_L``. The tables leave that driving cell out, which would
add its delay into the pin to the input figures and to the delay from
``clk`` to ``axi_clk``. The timing models cannot carry these figures, because the
model writer makes arcs only against clocks defined at a pin of the block.
With ``cfg_clk`` defined at ``axi_clk`` as well, it writes arcs that name
``axi_clk`` but count from the edge at ``clk``, together with an arc of
``axi_clk`` from itself.

Resets
------

Every reset is asserted asynchronously and released through a two-flop
synchronizer in the domain that it resets, so that domain's clock must run
when the reset is released. Each reset must be held for at least 16 cycles
of the slowest clock that it reaches.

=================== ======================================== =========================================
Reset alone         Effect                                   Seen at the ports
=================== ======================================== =========================================
``rst_n``           clears entries, queues, counters and     ``req_ready`` low, ``pN_rx_ready`` low and
                    credits, flushes every FIFO, keeps the   ``pN_rx_rst_req`` high on every port,
                    configuration                            ``axi_clk`` low from the second ``clk``
                                                             edge after ``rst_n`` falls
``cfg_rst_n``       registers return to their defaults,      ``axi_awready``, ``axi_wready``,
                    core traffic continues                   ``axi_arready``, ``axi_bvalid`` and
                                                             ``axi_rvalid`` low
``pN_lnk_rst_n``    flushes port N's FIFOs, completes the    ``pN_rx_ready`` low and ``pN_tx_valid``
                    requests that owe acks on port N with    low, and requests to die N wait at the
                    status 2 once their other ports have     intake
                    answered, other ports continue
=================== ======================================== =========================================

Release the core reset first. ``pN_rx_rst_req`` stays high after it until
port N's link has been reset with the core running, so each adapter then
asserts and releases its link reset. A link reset that ends while the core
is still in reset leaves the request high, and the adapter resets again. The
configuration reset can be released with the core reset or later. Its
synchronizer runs on ``cfg_clk``, which starts at the second ``clk`` edge
after the core reset ends. ``axi_bvalid`` and ``axi_rvalid`` are low during
a configuration reset, so the fabric never sees a response of a transfer
that the reset abandoned. After a core reset the regional gates stay open
for three cycles while the gate predictor settles. At power-up the core and link resets must be asserted together, since only
then do the FIFO pointers return to their first code.

Scan
----

In ``shift``, ``scan_mode`` and ``scan_en`` are held high, ``clk`` clocks
every register at 100 MHz and every regional clock gate is held open. Each
scan flop passes on the complement of what it holds, so a chain of odd
length returns its input inverted. The chains, with the length of each,
are listed by the layout flow in ``build/helenium/scan_chains.txt`` and
``build/helenium_port/scan_chains.txt``.

========= ======================================= =========
Bits      Chain                                   Clock
========= ======================================= =========
2N        core chain of ``u_portN``               ``clk``
2N+1      link chain of ``u_portN``               ``clk``
8         the top's core chain                    ``clk``
9         the top's configuration chain           ``clk``
========= ======================================= =========

The longest chain sets the shift time, one cycle of 10 ns for each of its
flops. Where the last flop of a chain also feeds logic, a buffer of its own
stands between that flop and the ``scan_out`` port. ``make scan-shift``
shifts a pattern through every chain of the routed netlists of the partition
and of the top. The synchronizer flops are not on any chain.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The home die connects to
the block only on M9, where the top's final DEF shows 22 straps of each
rail, 2 um wide and running the full height from y 2.151 to 372.609 um, with
centres at x 5.96 + 6k um for ``VDD`` and 2.96 + 6k um for ``VSS``
(k = 0 to 21).

================ ========== ========= =============== ========================================
Layer            Direction  Width, um Pitch, um       Level
================ ========== ========= =============== ========================================
M1, M2           horizontal 0.018     0.54, on rows   both levels
M5               vertical   0.12      2.976           both levels, partitions end here
M5, over the     vertical   0.12      1.488           top, joined to the macros' M4 supply
register files                                        pins and to M6
M6               horizontal 0.288     5.4             top
M7               vertical   0.544     10.8            top
M8               horizontal 2.0       6.0             top
M9               vertical   2.0       6.0             top, bump landing
================ ========== ========= =============== ========================================

Widths and pitches are those of the special nets in each level's final DEF.
M8 and M9 may be no wider than 2 um in this kit, so the bump current spreads
over close straps. The register files have their own M5 straps at half the
core pitch, because their M4 supply pins reach the core straps through few
vias, and the macros in the die's corners dropped more than the cells beside
them without these straps.

The static drop figures of sign-off assume bumps of 16 um on a 25 um
checkerboard over the block, 50 um apart for each rail. There are five
columns and 14 rows, the south-west bump is a ``VDD`` bump at
(17.932, 24.880) um, the rails alternate, and each bump feeds every M9 strap
of its net under its pad, two or three straps, at five points 3 um apart
along each. This gives 455 feed points for each rail.
``scripts/bump_sources.py`` writes these feed points from the floorplan into
``signoff/helenium.toml``. A bump pattern that feeds fewer straps, or lies
further apart, invalidates the drop figures.

======================= ========== ============================== ==========
Item                    Limit      Measured                       Source
======================= ========== ============================== ==========
static drop, partition, 1.0%       0.17% (1.18 mV)                run 122
``VDD``
static drop, partition, 1.0%       0.16% (1.11 mV)                run 122
``VSS``
static drop, top,       2.0%       1.58% (11.1 mV)                run 123
``VDD``
static drop, top,       2.0%       1.67% (11.7 mV)                run 123
``VSS``
both levels, worst rail 3.0%       1.84%                          ``make ir-total``
======================= ========== ============================== ==========

The two levels' drops add, and their sum must stay within the 3% per rail
of the specification (``make ir-total``). The workload run of the testbench
gives 8.93 mW for one partition at TT (run 122) and 155.4 mW for the top,
134.7 mW of it in the register files (run 123, an estimate, since those
have only the power that their Liberty and the sign-off configuration
state).

Keep-outs and routing
---------------------

The abstract LEF obstructs M1 to M9 over the outline, so the home die must
route around the block and reach it only at its edge pins and its M9
straps. Inside the block the top routes signals from M2 to M7 and the
partitions from M2 to M5, and M8 and M9 carry only power. The partitions and
register files are fixed, with channels of 10.80 um between the partitions,
11.92 um below ``u_port3`` and 11.51 um between the partitions and the
scoreboard banks on their west, and halos of 2 um around the register files.
The column of 6.48 um east of the partitions holds the link port buffers,
and 3.24 um of rows lie above ``u_port0``, under the AXI4-Lite pins.

Hand-off views
--------------

``make handoff`` writes the views under ``build/handoff/`` from the routed
layouts and the outputs of the last sign-off run of each level
(``build/signoff/``), for release 1.3 those of runs 122 and 123. A missing
input stops it. After writing the manifest it fails if any file differs
from the one that its sign-off run read or wrote, or if no run saw it, so
that only views that were signed off together are handed off. The top's
views are of the cell ``helenium``, the name that the home die instantiates
and the level that is signed off.

=================================== ==================================================================
File                                Contents
=================================== ==================================================================
``LEVEL.gds``                       layout of the level, the top with the partition merged
``LEVEL.v``, ``LEVEL.pg.v``         routed netlist with scan, without and with supply pins
``LEVEL.lef``                       abstract, the partition's from the layout flow and the top's
                                    written from its sign-off database
``LEVEL_CORNER.lib``                timing model, at SS, TT and FF
``LEVEL_CORNER.spef``               extracted parasitics at SS, TT and FF
``LEVEL.MODE.CORNER.sdc``           constraints of ``func`` and ``shift`` at SS and FF, as sign-off
                                    applies them
``helenium_axi_timing_CORNER.txt``  AXI4-Lite setup, hold and output delays against ``axi_clk`` at SS
                                    and FF (AXI4-Lite timing at axi_clk)
``manifest.csv``                    every file with its size, SHA-256, level, corner or mode, the
                                    commit and the sign-off report that it came from
=================================== ==================================================================

The top's timing models are written one corner to a session, from the
sign-off database and parasitics, with the partition's model of the same
corner and from constraints without the driving cell, which would count into
every arc. Each model is read back and its clock pins are checked (``clk``
and ``lnk_clk`` in the partition, ``clk`` and the four link clocks in the
top). The check must fail on a model without its link clock and on one that
is cut off (``make check-liberty-bad``). The constraint files hold every
port delay resolved against the register nearest the mean clock arrival, so
they can be read without the procedures that the sign-off command adds to
SDC. The top's ``shift`` files carry the link clock copies with the
partition's measured shift latency of their corner.

The AXI4-Lite tables are written one corner to a session by
``scripts/axi_timing.tcl``. It stops with an error, and writes no table,
when no generated clock is defined at ``axi_clk``, when the constraints'
AXI4-Lite delays are not where it expects them, or when a port has no timed
path and sign-off does not list it as unread or constant. On constraints
without the ``axi_clk`` clock it must fail (``make check-axi-timing-bad``,
run by ``make handoff``).

The kit has one set of extraction rules, so the three SPEF files of a level
are the same, and the corners differ in their cell libraries only.

Estimates
---------

The register files have a typical Liberty view only. Their timing carries a
10% derate at every corner, and these figures rest on it and are estimates:

- every slack of a path that starts or ends at a register file, at both
  levels and in the flat timing,
- the register files' power and the block's total power,
- the static drop of the top, which is fed by that power.

Open items
----------

- Neither Liberty model of the top has arcs for the AXI4-Lite ports,
  ``cfg_rst_n`` or ``axi_clk``. Their registers run on ``cfg_clk``, which is
  generated inside the block, and the model writer makes arcs only against
  clocks defined at a pin of the block. These ports are met in the top's
  sign-off against the budgets above, and the fabric is timed against the
  tables in AXI4-Lite timing at axi_clk, not against the model.
- The top's model of the link ports takes the partition's link tree as ideal
  (see Clocks).
- The outline is 2.76 times as tall as wide, not three.
- Sign-off's DRC checks a draw of windows. Both levels were routed afresh,
  so no window checked on an earlier release carries over. Run 122 checked
  36 of the partition's 64 windows and run 123 107 of the top's 532, and
  all passed.
- The mutants of both levels were drawn afresh for release 1.3, so no
  survivor of release 1.2, and no argument made for one, applies to it. In
  the partition 27 of 30 mutants and 19 of 20 control mutants are caught
  (run 122), and the survivors are listed in that run's report.
