Helenium-SBC clocking
=====================

The core clock enters at the ``clk`` pin on the west edge. One trunk runs
from the pin to a buffer at the middle of the strip and splits in two levels
to the four partition taps, which sit at the middle of each partition's west
edge. A second branch from the pin is a chain of eight buffers, behind which
the top's own tree and its two regional gates start, so that the top's
leaves arrive level with the partitions' leaves. The divider that makes
``cfg_clk`` and ``axi_clk`` hangs on the tap of ``u_port0``, and the
configuration registers have a small tree of their own behind it. Each
partition has its own tree behind its clock pin and a regional gate one
buffer behind that pin. Each link clock enters at its partition's east edge
and has a tree of its own.

The specification's targets are:

============================================ =======
Figure                                       Limit
============================================ =======
latency from the ``clk`` pin to any flop     600 ps
skew over the block                          100 ps
skew within a partition                      80 ps
spread of the four partition taps            25 ps
link tree latency, from its pin              350 ps
link tree skew                               80 ps
============================================ =======

The registers on ``cfg_clk`` count into the block's latency and skew, since
they hang on the same pin behind the divider.

These notes describe release 1.3, whose sign-off runs are run 122
(partition) and run 123 (top) of the run table. The figures come from the
clock report of each level's routed layout (``make check-clocks``, SS, with
the parasitics that the layout flow extracts) and from the final DEF of each
level, which gives the placement and connection of every buffer and gate.
Both clock reports pass.

Core trunk
----------

Every buffer between the ``clk`` pin and a tap or a top gate is listed, with
its placement origin in the top's final DEF. Fanout counts the pins that the
buffer drives. Every trunk and chain buffer is ``BUFx12f_ASAP7_75t_L``, and
``clkbuf_leaf_0_clk``, which the clock tree synthesis placed, is
``BUFx10_ASAP7_75t_L``.

========================= =============== ====== ================================================
Buffer                    Origin, um      Fanout Feeds
========================= =============== ====== ================================================
``clock_trunk_middle``    27.540, 210.060 2      ``u_port0`` to ``u_port3``
``clock_trunk_split0``    53.028, 291.870 2      ``u_port0``, ``u_port1``
``clock_trunk_split1``    52.002, 127.170 2      ``u_port2``, ``u_port3``
``clock_trunk_tap_*0``    52.812, 332.910 2      ``u_port0`` and the divider
``clock_trunk_tap_*1``    52.380, 252.450 1      ``u_port1``
``clock_trunk_tap_*2``    52.164, 168.750 1      ``u_port2``
``clock_trunk_tap_*3``    52.812, 86.670  1      ``u_port3``
``clock_tree_delay0``     32.184, 193.590 1      both top gates
``clock_tree_delay1``     30.780, 192.780 1      both top gates
``clock_tree_delay2``     31.482, 192.510 1      both top gates
``clock_tree_delay3``     31.860, 191.700 1      both top gates
``clock_tree_delay4``     31.644, 193.860 1      both top gates
``clock_tree_delay5``     31.212, 193.590 1      both top gates
``clock_tree_delay6``     32.184, 193.050 1      both top gates
``clock_tree_delay7``     31.752, 192.780 4      ``u_core_gate``, ``clkbuf_leaf_0_clk`` and two
                                                 buffers of the top's tree
``clkbuf_leaf_0_clk``     49.140, 182.790 2      ``u_data_gate`` and one buffer of the top's tree
========================= =============== ====== ================================================

The ``clock_trunk_tap_*`` buffers are ``clock_trunk_tap_u_port0`` to
``clock_trunk_tap_u_port3``. The middle buffer and the delay chain stand in
the strip, near the middle of the partition column's height. The split and
tap buffers stand in the channel west of the partitions, each split buffer
between the two partitions that it feeds and each tap buffer level with its
partition's clock pin. No mux lies on the trunk, so ``func`` and ``shift``
see the same trunk. The two buffers of the top's tree behind the chain's
last buffer are ``clkbuf_1_0_0_clk`` and ``clkbuf_1_1__f_clk``.

Taps
----

A partition tap's arrival is taken at the partition's clock pin. In the
final partition the pin's net reaches one pin, the input of the root buffer
``clkbuf_0_clk``, which drives the regional gate, the ungated tree and the
link clock mux. The locations are those of the pins and of the gates'
placement origins in the top's final DEF.

=============================== =============== =======
Tap                             Location, um    SS, ps
=============================== =============== =======
``u_port0/clk``                 55.986, 333.420 177.1
``u_port1/clk``                 55.986, 251.340 176.6
``u_port2/clk``                 55.986, 169.260 191.4
``u_port3/clk``                 55.986, 87.180  191.1
``u_clocking.u_core_gate``      32.724, 192.780
``u_clocking.u_data_gate``      52.488, 63.180
spread of the partition taps                    14.9
=============================== =============== =======

The spread limit is 25 ps. ``u_port2`` and ``u_port3`` are the later pair,
behind ``clock_trunk_split1``. The core gate stands beside the delay chain.
The data gate stands in the channel west of ``u_port3``, behind
``clkbuf_leaf_0_clk``.

Divider and cfg_clk
-------------------

The divider ``u_clocking.divided`` is clocked from the tap buffer of
``u_port0``, the tap nearest to it, together with that partition's clock
pin. The layout flow connects it there after the trunk is built
(``flow/helenium/clock_trunk.tcl``), and stops if it finds other than one
divider flop or if the nearest tap lies more than 60 um away. Behind the
divider the configuration registers wait for its clock-to-output, the clock
mux and a tree of their own. Clocked from a leaf of the top's tree they
arrived so late that the block's skew was over the limit (Helenium-SBC
design review, M17). From the tap the divider's clock arrives at 176.9 ps at
SS, and the registers on ``cfg_clk`` land among the top's flops on
``clk``.

In ``func`` the clock mux ``u_clocking.u_cfg_clock_mux`` passes the
divider's output, and in ``shift`` it passes ``clk`` from a leaf of the
top's tree. The mux drives ``u_clocking.u_cfg_clock_buffer``, which feeds
three leaf buffers and the 57 registers on ``cfg_clk``. The divider, the
mux and the buffer stand in the channel west of ``u_port0``, with origins
between (48.8, 326.4) and (51.6, 328.3) um.

============================================ =======
Figure, SS, ``func``                         Value
============================================ =======
registers on ``cfg_clk``                     57
earliest register on ``cfg_clk``, ps         368.3
latest register on ``cfg_clk``, ps           372.2
skew on ``cfg_clk``, ps                      3.9
============================================ =======

Sign-off times the divider apart from the mean arrival of the top's
registers. The AXI4-Lite ports count from the registers on ``cfg_clk`` and
from ``axi_clk``, which both follow the divider, so the divider's own
arrival moves no port budget.

Partition and block
-------------------

The partition alone is timed from its own database. The block figures add
the partition's own earliest and latest flop to each tap, and count the top's
own flops on ``clk`` and ``cfg_clk``. Register files are left out, because
they are not sinks of the tree, and the divider is reported apart.

================================================ =======  =====
Figure, SS, ``func``                             Value    Limit
================================================ =======  =====
partition alone, flops on ``clk``                2,687
partition alone, insertion delay, ps             169.1
                                                 to
                                                 178.8
partition alone, skew, ps                        9.7      80
top's own flops on ``clk``                       8,059
top's own flops, latest, ps                      407.3    600
top's own flops, skew, ps                        55.1
block, latency over ``clk`` and ``cfg_clk``, ps  407.3    600
block, skew over ``clk`` and ``cfg_clk``, ps     61.7     100
================================================ =======  =====

The latest flop of the block is one of the top's own, and the earliest is
in a partition behind the earliest tap.

Link trees
----------

Each link tree runs from its ``pN_lnk_clk`` pin to the link flops of its
partition. Every link flop runs on ``clk`` in ``shift``, so the link trees
are timed in ``func`` only. The partition's clock report gives 1,826 link
flops, a latency of 187.2 ps from the partition's pin and 6.8 ps of skew at
SS, against limits of 350 and 80 ps. The top adds the short path from its
pin on the east edge to the partition's pin, which the clock report does not
give.

Regional gates
--------------

Each partition's gate sits behind the partition's root buffer, one buffer
after the tap, and the top's two gates sit behind the delay chain,
``u_core_gate`` on the chain's last buffer and ``u_data_gate`` on
``clkbuf_leaf_0_clk``, a buffer that the chain's last buffer drives. Each
enable is re-registered by a flop that is clocked from an ungated leaf, and
that flop takes the core reset through a register on ``clk``, so a reset
cannot cut a pulse of the gated clock. The enable path therefore has two
legs: from that flop to the gate's ``ENA`` pin, and from the prediction
logic into the flop's ``D`` pin. For a partition, the second leg starts in
the top and crosses the partition's boundary.

A partition's gate covers 2,637 of the partition's 2,687 flops on ``clk``,
and the block's gates cover 17,664 of its 18,807 (93.9%, limit 85%). The
clock reports give the first leg's slack at the gate's ``ENA`` pin, at SS:

======================= =========================== ======= =======
Gate                    Enable flop                 Setup,  Hold,
                                                    ps      ps
======================= =========================== ======= =======
``u_core_gate``         ``u_clocking.core_enable``  478.5   397.9
``u_data_gate``         ``u_clocking.data_enable``  637.6   237.4
each partition's gate   ``gate_enable``             661.6   222.9
======================= =========================== ======= =======

The top's gates are ``u_clocking.u_core_gate.u_icg`` and
``u_clocking.u_data_gate.u_icg``, and each partition's is
``u_clock_gate.u_icg``. The enable flop is clocked with the leaves, while
its gate captures on the earlier clock at its own pin, so each enable loses
the part of the trunk latency that lies between the gate and the leaves. In
the top the core gate's enable flop stands in the channel west of
``u_port1``, near (45.7, 286.5) um and about 107 um from its gate, and the
data gate's in the channel west of ``u_port3``, near (47.1, 78.3) um and
about 20 um from its gate (placement origins, distances along x and y). The
second leg, from the prediction logic, is timed by ``make gate-enables``.

No enable path is under an exception or counted as a clock-gating check.
The gates are integrated clock gates whose Liberty view carries setup and
hold checks on ``ENA``. The constraints hold no multicycle path. Their
``set_max_delay`` bounds and hold-only false paths start at the reset pins
or at ``scan_en``, or join ``clk`` with a link clock. In ``shift``,
``scan_en`` holds every gate open and the gate's unconditional checks on
``ENA`` remain, so the enables are still timed.

How the figures are taken
-------------------------

Latencies are the latest rising arrival at a clock pin, with the
constraints' 5% late derate, and a skew is the latest minus the earliest of
those arrivals. The clock report of each level is written by
``scripts/clock_report.tcl`` on the routed database with the SS libraries
and the ``func`` constraints. The partition's report gives its flops from
its own clock pins. The top's report reads the arrival at each partition's
clock pin, adds the partition's earliest and latest flop from the
partition's report, and counts the top's own flops on ``clk`` and the
registers on ``cfg_clk``. The divider is found by walking back from the
source of the generated clock and is reported apart. The report also gives
the setup and hold slack at the ``ENA`` pin of every integrated clock gate.
A report that misses a limit ends with ``clock report: FAIL``, and
``make check-clocks`` fails on it.

``make trunk-plan`` writes ``trunk_plan.txt`` and ``make gate-enables``
writes ``gate_enables.txt`` in the build folder. They time the trunk, the
taps, the block and both legs of every enable path flat, with the top's four
partitions as gate netlists, at SS and FF and in both modes, each mode and
corner in a session of its own. The trunk and the taps are found by query in
the top's database, by walking back from each partition's clock pin and
from each integrated clock gate of the top through buffers to the ``clk``
pin. A partition's gate is found the same way, through buffers from its
clock pin back to the partition's clock pin, which passes the root buffer
``clkbuf_0_clk``. Names are then looked up in the flat netlist, so the
scripts follow a new floorplan without change.

The sequential libraries are read without the gate's condition on its fall
arc, as for flat timing. The constraints are the committed ones for each
level and mode. Where the top's ``shift`` constraints read the arrival at a
partition's clock pin, the first leaf pin behind it is read instead. The
enables are timed flat with port delays from the mean clock arrival, as in
sign-off, and with the same bound between ``clk`` and each link clock as the
partition's own constraints set. The flat run does not infer clock-gating
checks, which the sign-off run does.

Each script fails with a line starting ``FAIL`` when a figure is missing, a
session crashed, a limit is broken, an enable has negative slack or a gate
is not where the structure above places it. ``make signoff`` does not run
them. ``make trunk-plan-bad`` and ``make gate-enables-bad`` run each script
on inputs that it must fail, each case in ``func`` at SS alone:

============================ ================================================ ==========================================
Case                         Input                                            Failure expected
============================ ================================================ ==========================================
trunk plan, heavy tree       partition parasitics with twenty times the       block skew over 100 ps
                             ground capacitance on every clock tree net
trunk plan, missing SPEF     no parasitics for the top                        parasitics missing
trunk plan, unlinked         partition netlist under another module name      no flop of ``u_port0`` on ``clk``
enables, half period         ``clk`` at 500 ps                                negative setup slack into an enable flop
enables, missing SPEF        no parasitics for the partition                  parasitics missing
enables, tied enable         partition gate's enable tied high                no setup check at the ``u_port0`` gate
============================ ================================================ ==========================================

The cases of the other modes and corners are missing in these runs, which
the summaries also report as failures.
