Helenium-SBC clocking
=====================

The core clock enters at the ``clk`` pin on the west edge. One trunk runs
from the pin to a buffer at the middle of the strip and splits in two levels
to the four partition taps, which sit at the middle of each partition's west
edge. A second branch from the pin is a chain of eight buffers, behind which
the top's own tree and its two regional gates start, so that the top's
leaves arrive level with the partitions' leaves. Each partition has its own
tree behind its clock pin and a regional gate one buffer behind that pin.
Each link clock enters at its partition's east edge and has a tree of its
own.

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

The figures below come from the ``make signoff`` of release 1.0 (commit
``d7cb105``), whose whole sign-off runs are run 46 (partition) and run 47
(top) of the run table. That run ends with one run of ``make trunk-plan``
and one of ``make gate-enables``, on the layouts and parasitics of runs 46
and 47 and with the scripts and constraints of the same commit. Both
passed.

Core trunk
----------

Every buffer between the ``clk`` pin and a tap is listed, with its cell
centre and the latest rising arrival at its output. All are
``BUFx12f_ASAP7_75t_L``. Fanout counts the pins that the buffer drives.

======================= =============== ====== ======= ======= ================================================
Buffer                  Location, um    Fanout SS, ps  FF, ps  Feeds
======================= =============== ====== ======= ======= ================================================
``clock_trunk_middle``  28.08, 211.81   2      52.5    27.6    ``u_port0`` to ``u_port3``
``clock_trunk_split0``  53.62, 295.25   2      121.0   76.6    ``u_port0``, ``u_port1``
``clock_trunk_split1``  53.51, 129.19   2      119.4   75.1    ``u_port2``, ``u_port3``
``clock_trunk_tap_*0``  53.30, 337.10   1      153.7   97.7    ``u_port0``
``clock_trunk_tap_*1``  52.70, 253.40   1      155.6   99.5    ``u_port1``
``clock_trunk_tap_*2``  53.30, 170.50   1      152.1   96.2    ``u_port2``
``clock_trunk_tap_*3``  53.30, 87.08    1      151.0   95.3    ``u_port3``
``clock_tree_delay0``   27.59, 202.91   1      45.5    25.5    both top gates
``clock_tree_delay1``   28.24, 202.63   1      62.8    35.8    both top gates
``clock_tree_delay2``   25.92, 202.63   1      79.9    46.2    both top gates
``clock_tree_delay3``   28.24, 201.28   1      97.2    56.7    both top gates
``clock_tree_delay4``   26.95, 203.72   1      114.6   67.5    both top gates
``clock_tree_delay5``   26.57, 201.82   1      131.8   78.0    both top gates
``clock_tree_delay6``   26.78, 202.37   1      148.4   88.1    both top gates
``clock_tree_delay7``   27.76, 202.37   3      167.9   99.5    ``u_core_gate``, ``clkbuf_leaf_0_clk`` and the
                                                               top's tree
``clkbuf_leaf_0_clk``   28.08, 186.44   2      192.5   113.7   ``u_data_gate`` and the top's tree
======================= =============== ====== ======= ======= ================================================

The ``clock_trunk_tap_*`` buffers are ``clock_trunk_tap_u_port0`` to
``clock_trunk_tap_u_port3``. The middle buffer and the delay chain stand in
the strip, near the middle of the partition column's height. The split and
tap buffers stand in the channel west of the partitions, each split buffer
between the two partitions that it feeds and each tap buffer level with its
partition's clock pin. The arrivals are equal in ``func`` and ``shift``,
because no mux lies on the trunk.

Taps
----

A partition tap's arrival is taken at the leaf pins on the partition's clock
net, just behind its pin, and the latest of them is given. In the final
partition that net reaches one pin, the input of the root buffer
``clkbuf_0_clk``, which drives the regional gate, the ungated tree and the
link clock mux.

=============================== ============== ======= =======
Tap                             Location, um   SS, ps  FF, ps
=============================== ============== ======= =======
``u_port0/clk``                 55.99, 336.68  156.1   100.3
``u_port1/clk``                 55.99, 253.50  158.1   102.2
``u_port2/clk``                 55.99, 170.36  154.5   98.8
``u_port3/clk``                 55.99, 87.18   153.5   97.9
``u_clocking.u_core_gate`` CLK  27.82, 202.12  168.3   100.0
``u_clocking.u_data_gate`` CLK  47.05, 83.54   211.8   132.3
spread of the partition taps                   4.6     4.3
=============================== ============== ======= =======

The spread limit is 25 ps. ``u_port1`` is the latest tap at both corners,
because its split buffer and tap buffer are the latest of the four. The data
gate is placed at the middle of the flops that it gates, in the channel
beside ``u_port3`` and over 100 um from the buffer that drives it, so it is
the latest of the top's taps.

Partition and block
-------------------

The partition alone is timed from its own database, in each mode from its
own constraints. In ``shift`` the link clock mux passes ``clk``, so its link
flops are counted with the core flops. The block is timed flat, the top with
its four partitions as gate netlists, from the ``clk`` pin to every flop on
``clk``. Register files and the clock divider's flop are left out, because
they are not sinks of the tree.

================================================ ======= ======= ======= ======= =====
Figure, ps                                       SS func SS      FF func FF      Limit
                                                         shift           shift
================================================ ======= ======= ======= ======= =====
partition alone, flops on ``clk``                2679    4505    2679    4505
partition alone, insertion delay                 178.1   178.1   100.4   100.4
                                                 to      to      to      to
                                                 184.8   187.1   110.7   113.4
partition alone, skew                            6.7     9.0     10.3    13.0    80
block, flops on ``clk``                          18257   25618   18257   25618
block, latency                                   318.6   318.6   191.5   191.5
                                                 to      to      to      to
                                                 379.9   379.9   240.1   240.1   600
block, skew                                      61.3    61.3    48.6    48.6    100
top's own flops, skew                            27.7    27.7    35.1    35.1
largest skew of a partition in place             6.8     9.5     10.3    13.4    80
================================================ ======= ======= ======= ======= =====

In ``shift`` the configuration flops and the link flops join the core
clock, and the block's range does not move. The earliest flops of the block
are in ``u_port3`` and the latest in the top (a scoreboard register of
``g_scoreboard[3]`` at SS, the data buffer's ``done_valid`` at FF).

Link trees
----------

Each link tree is timed flat from its ``pN_lnk_clk`` pin to the link flops
of its partition, in ``func`` only, since every link flop runs on ``clk`` in
``shift``.

============== ======= ======= ======= =======
Link clock     SS      SS skew FF      FF skew
               latency         latency
============== ======= ======= ======= =======
``p0_lnk_clk`` 187.2   6.2     112.8   6.8
``p1_lnk_clk`` 187.3   6.3     112.8   6.7
``p2_lnk_clk`` 187.2   6.3     112.6   6.7
``p3_lnk_clk`` 187.3   6.2     112.9   6.8
============== ======= ======= ======= =======

The limits are 350 ps of latency and 80 ps of skew. Alone, the partition's
link tree reaches 184.0 ps at SS, so the top's path from the pin to the
partition's east edge adds about 3 ps.

Regional gates
--------------

Each partition's gate sits behind the partition's root buffer, one buffer
after the tap, and the top's two gates sit behind the delay chain,
``u_core_gate`` on the chain's last buffer and ``u_data_gate`` on
``clkbuf_leaf_0_clk``, a buffer that the chain's last buffer drives. Each
enable is re-registered by a flop beside its gate, clocked from an ungated
leaf. The enable path therefore has two legs: from that flop to the gate's
``ENA`` pin, and from the prediction logic into the flop's ``D`` pin. For a
partition, the second leg starts in the top and crosses the partition's
boundary. The arrivals are the latest rising arrival at the launching flop's
clock pin and at the gate's (or enable flop's) clock pin. A partition's gate
covers 2,665 of the partition's 2,679 flops on ``clk`` (clock report of
run 46).

The first leg, from the enable flop to the gate:

======================= =========================== ======= ======= ====== ====== ====== ====== ======
Gate                    Enable flop                 Flop    Gate    Lost,  Setup  Hold   Setup  Hold
                                                    clock,  clock,  SS     SS     SS     FF     FF
                                                    SS      SS
======================= =========================== ======= ======= ====== ====== ====== ====== ======
``u_core_gate``         ``u_clocking.core_enable``  363.2   168.3   194.9  617.3  269.8  779.9  145.8
``u_data_gate``         ``u_clocking.data_enable``  379.5   211.8   167.7  650.7  232.8  797.5  120.1
``u_port0`` gate        ``u_port0/gate_enable``     322.8   177.3   145.5  659.0  236.7  807.8  120.9
``u_port1`` gate        ``u_port1/gate_enable``     324.8   179.4   145.4  659.0  236.7  807.8  120.9
``u_port2`` gate        ``u_port2/gate_enable``     321.1   175.7   145.4  659.0  236.7  807.8  120.9
``u_port3`` gate        ``u_port3/gate_enable``     320.1   174.6   145.5  659.0  236.7  807.8  120.9
======================= =========================== ======= ======= ====== ====== ====== ====== ======

The top's gates are ``u_clocking.u_core_gate.u_icg`` and
``u_clocking.u_data_gate.u_icg``, and each partition's is
``u_clock_gate.u_icg``. All values are in ps, and the flop and gate clocks
are arrivals at their clock pins.

The second leg, into the enable flop, from the top for a partition:

=============== ================================================ ======= ======= ====== ====== ====== ======
Gate            Start of the worst setup path at SS              Start   Flop    Setup  Hold   Setup  Hold
                                                                 clock,  clock,  SS     SS     FF     FF
                                                                 SS      SS
=============== ================================================ ======= ======= ====== ====== ====== ======
``u_core_gate`` ``u_port3/u_receive.ack_valid``                  321.5   363.2   261.6  48.2   420.1  33.0
``u_data_gate`` ``u_port3/u_receive.ack_valid``                  321.5   379.5   136.3  67.1   347.1  39.0
``u_port0``     ``u_reissue.state[1]``                           364.6   322.8   222.2  325.9  552.8  177.3
``u_port1``     ``u_reissue.state[1]``                           364.6   324.8   257.8  281.2  593.9  137.6
``u_port2``     ``u_reissue.state[1]``                           364.6   321.1   264.8  276.8  587.7  145.7
``u_port3``     ``g_scoreboard[3].u_scoreboard.applied_valid``   362.6   320.1   196.6  330.3  524.0  184.4
=============== ================================================ ======= ======= ====== ====== ====== ======

Into the top's enable flops, the worst setup path in ``func`` at SS starts
at the ack flop of ``u_port3`` and crosses out of the partition. At FF it
starts at the west input ``rsp_credit``. The worst hold path into the core
gate's enable flop starts at the west input ``req_valid``, and into the data
gate's at the data buffer's ``issue_valid`` flop. Paths that start inside
the partition reach the partition's enable flop as well. They hold the
worst hold slack of every partition, from the time-out's
``candidate_valid`` flop with 123.0 ps at SS and 63.3 to 63.4 ps at FF,
while the worst setup slack of every partition comes from the top.

In ``shift`` every hold slack is within 2 ps of ``func``. Every setup slack
is 9,000 ps larger, and 7,400 ps larger for the paths from the west inputs,
whose ``shift`` budget is 2,000 ps.

Each enable loses the part of the trunk latency that lies between the
gate's clock pin and the leaves: 145 to 146 ps in a partition, 168 ps at the
data gate and 195 ps at the core gate, at SS (80 to 112 ps at FF). The
enable flop is clocked with the leaves, 320 to 380 ps after the pin, while
its gate captures at 168 to 212 ps. The path from the flop to the gate is a
clock-to-output delay and a short wire, because the flop is placed beside
the gate, so at least 617 ps of setup slack remain after the loss. The path
into a partition's enable flop has both ends on leaves. It loses only the
40 to 44 ps by which the top's leaves follow the partition's, and its worst
setup slack is 196.6 ps, from the scoreboard of ``u_port3`` across the
boundary. The worst setup slack of any enable path is 136.3 ps, into the
data gate's enable flop from ``u_port3``.

No enable path is under an exception or counted as a clock-gating check.
The gates are integrated clock gates whose Liberty view carries setup and
hold checks on ``ENA``. The constraints hold no multicycle path. Their
``set_max_delay`` bounds and hold-only false paths start at the reset pins
or at ``scan_en``, or join ``clk`` with a link clock, and the flat run finds
every path into an enable flop or a gate in the ``clk`` path group, with no
path delay. The sign-off configurations hold no timing exception, and their
crossing and ``[[inserted]]`` entries serve the crossing and equivalence
checks only. In ``shift``, ``scan_en`` holds every gate open and the gate's
unconditional checks on ``ENA`` remain, so the enables are still timed.

How the figures are taken
-------------------------

Latencies are the latest rising arrival at a clock pin, with the
constraints' 5% late derate, and a skew is the latest minus the earliest of
those arrivals. The trunk and the taps are found by query in the top's
database, by walking back from each partition's clock pin and from each
integrated clock gate of the top through buffers to the ``clk`` pin. A
partition's gate is found the same way, through buffers from its clock pin
back to the partition's clock pin, which passes the root buffer
``clkbuf_0_clk``. Names are then looked up in the flat netlist, so the
scripts follow a new floorplan without change.

Each mode and corner is timed in a session of its own, with the sequential
libraries read without the gate's condition on its fall arc, as for flat
timing. The constraints are the committed ones for each level and mode.
Where the top's ``shift`` constraints read the arrival at a partition's
clock pin, the first leaf pin behind it is read instead. The enables are
timed flat with port delays from the mean clock arrival, as in sign-off,
and with the same bound between ``clk`` and each link clock as the
partition's own constraints set. The flat run does not infer clock-gating
checks, which the sign-off run does.

``make trunk-plan`` writes ``trunk_plan.txt`` and ``make gate-enables``
writes ``gate_enables.txt`` in the build folder. Each fails with a line
starting ``FAIL`` when a figure is missing, a session crashed, a limit is
broken, an enable has negative slack or a gate is not where the structure
above places it. ``make trunk-plan-bad`` and ``make gate-enables-bad`` run
each script on inputs that it must fail, each case in ``func`` at SS alone.
``make signoff`` does not run them. They were last run on the sign-off
layouts of the build of commit ``9f7c633``, and every case failed as
expected:

============================ ================================================ ==========================================
Case                         Input                                            Failure seen
============================ ================================================ ==========================================
trunk plan, heavy tree       partition parasitics with twenty times the       block skew of 260.3 ps, limit 100 ps
                             ground capacitance on every clock tree net
trunk plan, missing SPEF     no parasitics for the top                        parasitics missing
trunk plan, unlinked         partition netlist under another module name      no flop of ``u_port0`` on ``clk``
enables, half period         ``clk`` at 500 ps                                setup slack of -286.5 ps into the core
                                                                              gate's enable flop
enables, missing SPEF        no parasitics for the partition                  parasitics missing
enables, tied enable         partition gate's enable tied high                no setup check at the ``u_port0`` gate
============================ ================================================ ==========================================

The cases of the other modes and corners are missing in these runs, which
the summaries also report as failures.
