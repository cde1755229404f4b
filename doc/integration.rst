Helenium-SBC integration notes
==============================

Helenium-SBC is placed on the home die as one hard block, ``helenium``, of
148.176 by 378.540 um. Its west edge faces the home agent, its east edge the
four die-to-die adapters and its north edge the AXI4-Lite fabric. Inside, four
copies of the link-port partition ``helenium_port`` stand in a column against
the north-east corner, and the top's logic and its 14 register files fill a
strip on the west. Ports, formats and the rules that hold at them are
specified in the interface document (Helenium-SBC interface).

Figures name their source. Sign-off figures come from run 22 (partition) and
run 23 (top) of ``runs/runs.csv``. Clock tree figures come from the clock
report of the same layouts (``make check-clocks``, SS, extracted by the
layout flow). Clock arrivals at the partition pins were measured on those
layouts in the constraint sessions of ``make handoff`` (logs under
``build/handoff_work/``). Figures that rest on the typical-only register-file
model are marked as estimates.

Outline
-------

============================= =========================================== ==========
Item                          Value                                       Source
============================= =========================================== ==========
die                           148.176 x 378.540 um, 56,090 um2            run 23
core                          143.856 x 374.220 um, margins of 2.16 um    run 23
placement grid                sites of 0.054 um, rows of 0.27 um          run 23
partition ``helenium_port``   71.280 um square, four copies, orientation  run 22,
                              N, lower-left corners at x 68.256 and y     run 23
                              305.136, 223.056, 140.976 and 58.896
                              (``u_port0`` to ``u_port3``)
channels between partitions   10.8 um                                     run 23
register files                ten ``fakeregfile_64x64`` (8.36 x 28.0 um)  run 23
                              and four ``fakeregfile_128x64``
                              (8.36 x 33.6 um), halos of 2 um
============================= =========================================== ==========

The outline is 2.56 times as tall as wide. The plan (Helenium-SBC design
specification, Sizes as built) derives it from the partitions.

Pins
----

Every signal pin lies on the outline. The table is the output of
``scripts/pin_map.py`` on the top's abstract LEF written by ``make handoff``
(``make pin-map`` prints it again). Positions run along the edge from the
south-west corner, as y on the west and east edges and as x on the north
edge. No pin lies on the south edge.

===== ================== === ===== ===== ======== =======
Edge  Port               Dir Width Layer From, um To, um
===== ================== === ===== ===== ======== =======
west  ``req_valid``      in  1     M4    301.836  301.836
west  ``req_ready``      out 1     M4    301.740  301.740
west  ``req_data``       in  128   M4    289.452  301.644
west  ``rst_n``          in  1     M4    218.028  218.028
west  ``clk``            in  1     M4    217.932  217.932
west  ``rsp_valid``      out 1     M6    185.232  185.232
west  ``rsp_data``       out 64    M6    177.040  185.104
west  ``rsp_dat_valid``  out 1     M6    176.912  176.912
west  ``rsp_dat_last``   out 1     M6    176.784  176.784
west  ``rsp_dat_id``     out 7     M6    175.888  176.656
west  ``rsp_dat_data``   out 256   M6    143.120  175.760
west  ``rsp_dat_credit`` in  1     M6    142.992  142.992
west  ``rsp_credit``     in  1     M6    142.864  142.864
west  ``scan_out``       out 10    M4    79.692   80.556
west  ``scan_mode``      in  1     M4    79.596   79.596
west  ``scan_in``        in  10    M4    78.636   79.500
west  ``scan_en``        in  1     M4    78.540   78.540
north ``axi_araddr``     in  8     M5    61.356   62.028
north ``axi_arready``    out 1     M5    62.124   62.124
north ``axi_arvalid``    in  1     M5    62.220   62.220
north ``axi_rdata``      out 32    M5    62.316   65.292
north ``axi_rready``     in  1     M5    65.388   65.388
north ``axi_rresp``      out 2     M5    65.484   65.580
north ``axi_rvalid``     out 1     M5    65.676   65.676
north ``axi_clk``        out 1     M7    72.848   72.848
north ``cfg_rst_n``      in  1     M7    72.976   72.976
north ``axi_awaddr``     in  8     M5    75.468   76.140
north ``axi_awready``    out 1     M5    76.236   76.236
north ``axi_awvalid``    in  1     M5    76.332   76.332
north ``axi_bready``     in  1     M5    76.428   76.428
north ``axi_bresp``      out 2     M5    76.524   76.620
north ``axi_bvalid``     out 1     M5    76.716   76.716
north ``axi_wdata``      in  32    M5    76.812   79.788
north ``axi_wready``     out 1     M5    79.884   79.884
north ``axi_wstrb``      in  4     M5    79.980   80.268
north ``axi_wvalid``     in  1     M5    80.364   80.364
east  ``p0_tx_valid``    out 1     M4    365.580  365.580
east  ``p0_tx_ready``    in  1     M4    365.484  365.484
east  ``p0_tx_data``     out 256   M4    340.908  365.388
east  ``p0_lnk_rst_n``   in  1     M4    340.812  340.812
east  ``p0_lnk_clk``     in  1     M4    340.716  340.716
east  ``p0_rx_valid``    in  1     M4    335.148  335.148
east  ``p0_rx_rst_req``  out 1     M4    335.052  335.052
east  ``p0_rx_ready``    out 1     M4    334.956  334.956
east  ``p0_rx_data``     in  256   M4    310.380  334.860
east  ``p1_tx_valid``    out 1     M4    283.500  283.500
east  ``p1_tx_ready``    in  1     M4    283.404  283.404
east  ``p1_tx_data``     out 256   M4    258.828  283.308
east  ``p1_lnk_rst_n``   in  1     M6    258.704  258.704
east  ``p1_lnk_clk``     in  1     M6    258.576  258.576
east  ``p1_rx_valid``    in  1     M4    253.068  253.068
east  ``p1_rx_rst_req``  out 1     M4    252.972  252.972
east  ``p1_rx_ready``    out 1     M4    252.876  252.876
east  ``p1_rx_data``     in  256   M4    228.300  252.780
east  ``p2_tx_valid``    out 1     M4    201.420  201.420
east  ``p2_tx_ready``    in  1     M4    201.324  201.324
east  ``p2_tx_data``     out 256   M4    176.748  201.228
east  ``p2_lnk_rst_n``   in  1     M6    176.656  176.656
east  ``p2_lnk_clk``     in  1     M6    176.528  176.528
east  ``p2_rx_valid``    in  1     M4    170.988  170.988
east  ``p2_rx_rst_req``  out 1     M4    170.892  170.892
east  ``p2_rx_ready``    out 1     M4    170.796  170.796
east  ``p2_rx_data``     in  256   M4    146.220  170.700
east  ``p3_tx_valid``    out 1     M4    119.340  119.340
east  ``p3_tx_ready``    in  1     M4    119.244  119.244
east  ``p3_tx_data``     out 256   M4    94.668   119.148
east  ``p3_lnk_rst_n``   in  1     M4    94.572   94.572
east  ``p3_lnk_clk``     in  1     M4    94.476   94.476
east  ``p3_rx_valid``    in  1     M4    88.908   88.908
east  ``p3_rx_rst_req``  out 1     M4    88.812   88.812
east  ``p3_rx_ready``    out 1     M4    88.716   88.716
east  ``p3_rx_data``     in  256   M4    64.140   88.620
===== ================== === ===== ===== ======== =======

Bits of a bus are in ascending order from the low end of the span. Pin
shapes are 0.084 x 0.024 um on M4, 0.024 x 0.084 um on M5, 0.069 x 0.032 um
on M6 and 0.032 x 0.069 um on M7, each touching the outline. Each link port
sits level with its own partition, transmit above receive, and the request
and response ports span the height of the partition column.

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
own registers to the same arrival. The arrivals to balance to are:

=================================== =========== =========== ================================
Clock, registers                    SS, ps      FF, ps      Source
=================================== =========== =========== ================================
``clk``, the top's own registers    317.2       191.2       run 23, port skew
``clk``, partition registers from   151.4       88.9        run 22, port skew
the partition's pin
``clk`` at the partition pins       141 to 166  90 to 108   ``make handoff``, top ``func``
``cfg_clk``, the AXI4-Lite          492.5       288.2       run 23, port skew
registers
``pN_lnk_clk``, link registers      167.0       98.7        run 22, port skew
from the partition's pin
``pN_lnk_clk`` at the partition     3.0 to 3.8  1.7 to 2.2  ``make handoff``, top ``func``
pins
=================================== =========== =========== ================================

The top's port budgets on ``clk`` count from its own registers. Every port
register of the top lies within 18.5 ps of their mean at SS, against the
sign-off limit of 50 ps (run 23), and the partitions' flops lie within the
block's skew of them. The clock report of the routed top gives 359.9 ps as the latest arrival at a top flop, against
the limit of 600 ps, 38.7 ps of skew over the block and 9.3 ps between the
four partition taps.

The link ports count from the mean arrival at the partition's link
registers, about 170 ps after ``pN_lnk_clk`` at SS and 101 ps at FF, and the
adapter must balance to that. Both Liberty models take the partition's link tree as
ideal, so in a timing run with the models the link registers appear to be
clocked at the pin, and the adapter's clock must then be taken at the pin
as well. The link trees measure 183.9 ps of latency and 6.2 ps of skew in
the partition's clock report.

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
reach only synchronizers. Their flight is bounded to 1,000 ps from the pin,
without clock latency, and they carry no hold or removal check. The same
bound holds from ``scan_en`` to the link clocks in ``func``. Constraint
reasons are given in Helenium-SBC constraints, section Exceptions.

The top's sign-off timing, with these budgets, ended with 89.3 ps of setup
slack at SS and 12.6 ps of hold slack in the worst mode and corner, ``shift``
at FF (run 23). Flat timing of the top with its four partitions gave +72.0 ps of setup and
+3.7 ps of hold, worst of both modes at SS and FF (``make flat-timing``,
recorded with run 23).

Resets
------

Every reset is asserted asynchronously and released through a two-flop
synchronizer in the domain that it resets, so that domain's clock must run
when the reset is released. Each reset must be held for at least 16 cycles of the
slowest clock that it reaches.

=================== ======================================== =========================================
Reset alone         Effect                                   Seen at the ports
=================== ======================================== =========================================
``rst_n``           clears entries, queues, counters and     ``req_ready`` low, ``pN_rx_ready`` low and
                    credits, flushes every FIFO, keeps the   ``pN_rx_rst_req`` high on every port,
                    configuration                            ``axi_clk`` held low
``cfg_rst_n``       registers return to their defaults,      ``axi_awready``, ``axi_wready`` and
                    core traffic continues                   ``axi_arready`` low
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
synchronizer runs on ``cfg_clk``, which starts at the first ``clk`` edge
after the core reset ends. At power-up the core and link resets must be
asserted together, since only then do the FIFO pointers return to their
first code.

Scan
----

In ``shift``, ``scan_mode`` and ``scan_en`` are held high, ``clk`` clocks
every register at 100 MHz and every regional clock gate is held open. Each
scan flop passes on the complement of what it holds, so a chain of odd
length returns its input inverted. The chains are listed by the flow in
``build/helenium/scan_chains.txt`` and ``build/helenium_port/scan_chains.txt``
for the layouts of runs 22 and 23.

========= ========================== ========= ============ ========
Bits      Chain                      Clock     Flops        Inverts
========= ========================== ========= ============ ========
2N        core chain of ``u_portN``  ``clk``   2,659        yes
2N+1      link chain of ``u_portN``  ``clk``   1,806        no
8         the top's core chain       ``clk``   7,493        yes
9         the top's configuration    ``clk``   55           yes
          chain
========= ========================== ========= ============ ========

The longest chain sets the shift time, 7,493 cycles of 10 ns or about 75 us
for one load. ``make scan-shift`` shifts a pattern through every chain of
the routed netlists of both levels. The synchronizer flops are not on any
chain.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The home die connects to
the block only on M9, where the abstract LEF shows 24 straps of each rail,
1.6 um wide and running the full height from y 2.151 to 376.389 um, ``VDD``
at x 5.36 + 6k um and ``VSS`` at x 2.36 + 6k um.

======== ========== ============= =============== ==================================
Layer    Direction  Width, um     Pitch, um       Level
======== ========== ============= =============== ==================================
M1, M2   horizontal 0.018         0.54, on rows   both levels
M5       vertical   0.12          2.976           both levels, partitions end here
M6       horizontal 0.288         5.4             top
M7       vertical   0.544         10.8            top
M8       horizontal 1.6           6.0             top
M9       vertical   1.6           6.0             top, bump landing
======== ========== ============= =============== ==================================

M8 and M9 may be no wider than 2 um in this kit, so the bump current spreads
over close straps. The static drop figures assume bumps of 16 um on a 25 um
checkerboard over the block, 50 um apart for each rail. There are five
columns and 15 rows, the south-west bump is a ``VDD`` bump at
(24.088, 14.270) um, the rails alternate, and each bump feeds every M9 strap
of its net under its pad.
``scripts/bump_sources.py`` writes these feed points from the floorplan into
``signoff/helenium.toml``. A bump pattern that feeds fewer straps, or lies
further apart, invalidates the drop figures below.

======================= ========== ============================== ==========
Item                    Limit      Measured                       Source
======================= ========== ============================== ==========
static drop, partition  1.0%       0.13% (0.9 mV)                 run 22
static drop, top        2.0%       1.77% (12.4 mV), worst at the  run 23
                                   intake register file at
                                   (6.34, 276.67) um
======================= ========== ============================== ==========

The two levels' drops add, and their sum stays within the 3% per rail of the
specification. The workload run of the testbench gives 155.1 mW at TT
(run 23), of which the register files take 99.4 mW and the partitions
37.0 mW (9.24 mW each, run 22). The register files' share is an estimate. Of it,
76.4 mW comes from their typical Liberty and 23.0 mW from the specification's
1.5 mW for each 64x64 and 2.0 mW for each 128x64 macro, since sign-off counts
both.

Keep-outs and routing
---------------------

The abstract LEF obstructs M1 to M9 over the whole outline, so the home die
must route around the block and reach it only at its edge pins and its M9
straps. The obstruction starts 2.137 um above the south edge, where the block
holds no shape. Inside the block the top routes signals from M2 to M7 and
the partitions from M2 to M5, and M8 and M9 carry only power. The partitions
and register files are fixed, with 10.8 um channels between partitions and
halos of 2 um around the register files. The column of 6.48 um east of the
partitions holds the link port buffers.

Hand-off views
--------------

``make handoff`` writes the views under ``build/handoff/`` from the routed
layouts and the outputs of the last sign-off run of each level
(``build/signoff/``). A missing input stops it. It takes about half an hour,
most of it in the top's timing sessions. After writing the manifest it fails
if any file differs from the one that its sign-off run read or wrote, or if
no run saw it, so that only views that were signed off together are handed
off.

=================================== ==================================================================
File                                Contents
=================================== ==================================================================
``LEVEL.gds``                       layout of the level, the top with the partition merged
``LEVEL.v``, ``LEVEL.pg.v``         routed netlist with scan, without and with supply pins
``LEVEL.lef``                       abstract, the partition's from the layout flow and the top's
                                    written from its sign-off database
``LEVEL_CORNER.lib``                timing model, at SS, TT and FF for the partition and at SS and
                                    FF for the top
``LEVEL_CORNER.spef``               extracted parasitics at SS, TT and FF
``LEVEL.MODE.CORNER.sdc``           constraints of ``func`` and ``shift`` at SS and FF, as sign-off
                                    applies them
``manifest.csv``                    every file with its size, SHA-256, level, corner or mode, the
                                    commit and the sign-off report that it came from
=================================== ==================================================================

The top's timing models are written one corner to a session, from the
sign-off database and parasitics, with the partition's model of the same
corner and from constraints without the driving cell, which would count into
every arc. Each model is read back and its clock pins are checked (``clk``
and ``lnk_clk`` in the partition, ``clk`` and the four link clocks in the
top). The check fails, as it must, on a model without its link clock and on
one that is cut off (``make check-liberty-bad``). The constraint files hold
every port delay resolved against the register nearest the mean clock
arrival, so they can be read without the procedures that the sign-off
command adds to SDC. The top's ``shift`` files carry the link clock copies
with the partition's measured shift latency of their corner.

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
  generated inside the block, and the model writer wrote no arcs for them.
  These ports are met in the top's sign-off against the budgets above, and
  the fabric must be timed against the budgets, not against the model.
- The top's model of the link ports takes the partition's link tree as ideal
  (see Clocks).
- The delay from ``clk`` to the ``axi_clk`` pin was not measured, so how far
  the forwarded edge lies from the mean arrival at the AXI4-Lite registers
  is not known.
- Top models at TT are not made, and flat timing at TT was not run.
- Runs 22 and 23 were made before the RTL change of commit ``0222a44``. The
  views and the figures in these notes are those of the previous layouts
  until both levels are routed and signed off again.
- The outline is 2.56 times as tall as wide, not three, and the block places
  151,737 cells against the planned 114,000 (README).
- DRC ran on a sample of windows at each level (36 of 64 in the partition,
  114 of 570 in the top).
- Two mutants survive at the top and one in the partition (runs 22 and 23).
- Two design review findings stand without a fix (Helenium-SBC design
  review, M5 and M6).
