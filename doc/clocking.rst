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

The figures below describe release 1.1 (commit ``acfab71``) and come from
its ``make signoff``, whose whole sign-off runs are run 57 (partition) and
run 58 (the top after ECO 1, level ``helenium_eco1``) of the run table. That
run ends with one run of ``make trunk-plan`` and one of
``make gate-enables``, on the layouts and parasitics of runs 57 and 58 and
with the scripts and constraints of the same commit. Both passed.

The partition's layout is that of release 1.0, so every figure of the
partition alone is unchanged. The top is the frozen top of commit
``b49e09b``, which was placed and routed afresh after the fix of fault M8,
and ECO 1 kept its clock tree. The trunk plan of the frozen top (runs 50
and 51) is the same figure for figure, and its enable slacks differ from
these by at most 0.3 ps. Against release 1.0 (runs 46 and 47) the trunk,
the taps and the top's own tree were built again, and their figures
differ:

========================================= =============== ===============
Figure, ps, SS, ``func``                  Release 1.0     Release 1.1
========================================= =============== ===============
partition taps, latest arrival            153.5 to 158.1  166.1 to 167.6
spread of the partition taps              4.6             1.5
block latency, earliest to latest         318.6 to 379.9  331.3 to 379.3
block skew                                61.3            48.0
enable flop to the core gate, setup       617.3           382.9
worst setup slack of any enable path      136.3           161.1
========================================= =============== ===============

Core trunk
----------

Every buffer between the ``clk`` pin and a tap is listed, with its cell
centre and the latest rising arrival at its output. All are
``BUFx12f_ASAP7_75t_L``. Fanout counts the pins that the buffer drives.

======================= =============== ====== ======= ======= ================================================
Buffer                  Location, um    Fanout SS, ps  FF, ps  Feeds
======================= =============== ====== ======= ======= ================================================
``clock_trunk_middle``  27.92, 212.62   2      56.9    29.8    ``u_port0`` to ``u_port3``
``clock_trunk_split0``  53.41, 295.25   2      132.0   84.2    ``u_port0``, ``u_port1``
``clock_trunk_split1``  53.19, 128.66   2      128.8   81.1    ``u_port2``, ``u_port3``
``clock_trunk_tap_*0``  53.30, 337.37   1      164.8   105.5   ``u_port0``
``clock_trunk_tap_*1``  53.03, 253.94   1      164.9   105.5   ``u_port1``
``clock_trunk_tap_*2``  53.30, 170.50   1      163.6   104.1   ``u_port2``
``clock_trunk_tap_*3``  52.92, 88.16    1      164.0   104.3   ``u_port3``
``clock_tree_delay0``   31.64, 189.68   1      48.6    26.5    both top gates
``clock_tree_delay1``   32.24, 190.22   1      66.1    36.9    both top gates
``clock_tree_delay2``   31.21, 188.87   1      83.1    47.4    both top gates
``clock_tree_delay3``   32.24, 188.59   1      99.6    57.4    both top gates
``clock_tree_delay4``   33.21, 188.59   1      116.2   67.3    both top gates
``clock_tree_delay5``   32.02, 189.13   1      133.1   77.7    both top gates
``clock_tree_delay6``   32.45, 188.87   1      149.7   87.8    both top gates
``clock_tree_delay7``   33.43, 188.87   2      168.0   98.5    ``u_core_gate`` and ``clkbuf_0_clk``
``clkbuf_0_clk``        31.64, 182.66   4      195.2   113.6   ``u_data_gate`` and three buffers of the top's
                                                               tree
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
``u_port0/clk``                 55.99, 336.68  167.6   108.3
``u_port1/clk``                 55.99, 253.50  167.6   108.3
``u_port2/clk``                 55.99, 170.36  166.1   106.6
``u_port3/clk``                 55.99, 87.18   166.6   107.1
``u_clocking.u_core_gate`` CLK  33.01, 189.16  168.5   99.1
``u_clocking.u_data_gate`` CLK  47.37, 84.08   214.4   132.2
spread of the partition taps                   1.5     1.7
=============================== ============== ======= =======

The spread limit is 25 ps. ``u_port0`` and ``u_port1`` are the latest taps
at both corners, because their split buffer is about 3 ps later than the
other. The data gate is placed at the middle of the flops that it gates, in
the channel beside ``u_port3`` and about 115 um from the buffer that drives
it, so it is the latest of the top's taps.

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
block, latency                                   331.3   331.3   200.3   200.3
                                                 to      to      to      to
                                                 379.3   379.3   232.1   232.1   600
block, skew                                      48.0    48.0    31.8    31.8    100
top's own flops, skew                            25.0    25.0    24.4    24.4
largest skew of a partition in place             6.8     9.7     10.3    13.2    80
================================================ ======= ======= ======= ======= =====

The partition's rows are those of release 1.0. In ``shift`` the
configuration flops and the link flops join the core clock, and the block's
range does not move. The earliest flops of the block are in ``u_port2`` and
the latest in the top (a scoreboard register of ``g_scoreboard[3]`` at SS,
the data buffer's ``beat_data`` at FF). Against release 1.0 the earliest flop
arrives 12.7 ps later at SS, with the partition taps, while the latest stays
within 1 ps, so the block's skew falls from 61.3 to 48.0 ps.

Link trees
----------

Each link tree is timed flat from its ``pN_lnk_clk`` pin to the link flops
of its partition, in ``func`` only, since every link flop runs on ``clk`` in
``shift``.

============== ======= ======= ======= =======
Link clock     SS      SS skew FF      FF skew
               latency         latency
============== ======= ======= ======= =======
``p0_lnk_clk`` 187.3   6.2     112.8   6.8
``p1_lnk_clk`` 187.2   6.3     112.6   6.7
``p2_lnk_clk`` 187.7   6.2     112.8   6.8
``p3_lnk_clk`` 187.2   6.2     112.7   6.7
============== ======= ======= ======= =======

The limits are 350 ps of latency and 80 ps of skew. Alone, the partition's
link tree reaches 184.0 ps at SS, so the top's path from the pin to the
partition's east edge adds 3 to 4 ps. Every figure is within 0.5 ps of
release 1.0.

Regional gates
--------------

Each partition's gate sits behind the partition's root buffer, one buffer
after the tap, and the top's two gates sit behind the delay chain,
``u_core_gate`` on the chain's last buffer and ``u_data_gate`` on the top's
``clkbuf_0_clk``, a buffer that the chain's last buffer drives. Each enable
is re-registered by a flop that is clocked from an ungated leaf. The
enable path therefore has two legs: from that flop to the gate's ``ENA``
pin, and from the prediction logic into the flop's ``D`` pin. For a
partition, the second leg starts in the top and crosses the partition's
boundary. The arrivals are the latest rising arrival at the launching flop's
clock pin and at the gate's (or enable flop's) clock pin. A partition's gate
covers 2,665 of the partition's 2,679 flops on ``clk``, and the block's
gates cover 17,323 of its 18,257 (94.9%), as in release 1.0 (clock reports
of the layouts of runs 57 and 58).

The first leg, from the enable flop to the gate:

======================= =========================== ======= ======= ====== ====== ====== ====== ======
Gate                    Enable flop                 Flop    Gate    Lost,  Setup  Hold   Setup  Hold
                                                    clock,  clock,  SS     SS     SS     FF     FF
                                                    SS      SS
======================= =========================== ======= ======= ====== ====== ====== ====== ======
``u_core_gate``         ``u_clocking.core_enable``  372.7   168.5   204.2  382.9  483.8  638.7  271.0
``u_data_gate``         ``u_clocking.data_enable``  376.1   214.4   161.7  516.5  342.4  722.6  186.8
``u_port0`` gate        ``u_port0/gate_enable``     334.4   188.9   145.5  658.9  236.7  807.8  120.9
``u_port1`` gate        ``u_port1/gate_enable``     334.4   188.9   145.5  659.0  236.7  807.8  120.9
``u_port2`` gate        ``u_port2/gate_enable``     332.7   187.3   145.4  659.0  236.7  807.8  120.9
``u_port3`` gate        ``u_port3/gate_enable``     333.4   188.0   145.4  658.9  236.7  807.8  120.9
======================= =========================== ======= ======= ====== ====== ====== ====== ======

The top's gates are ``u_clocking.u_core_gate.u_icg`` and
``u_clocking.u_data_gate.u_icg``, and each partition's is
``u_clock_gate.u_icg``. All values are in ps, and the flop and gate clocks
are arrivals at their clock pins. The partitions' slacks on this leg are
within 0.1 ps of release 1.0.

The second leg, into the enable flop, from the top for a partition:

=============== ================================================ ======= ======= ====== ====== ====== ======
Gate            Start of the worst setup path at SS              Start   Flop    Setup  Hold   Setup  Hold
                                                                 clock,  clock,  SS     SS     FF     FF
                                                                 SS      SS
=============== ================================================ ======= ======= ====== ====== ====== ======
``u_core_gate`` ``u_port3/u_receive.ack_valid``                  334.9   372.7   217.8  54.7   430.4  24.7
``u_data_gate`` west input ``rsp_dat_credit``                    port    376.1   171.6  71.2   350.3  32.5
``u_port0``     ``g_scoreboard[0].u_scoreboard.applied_valid``   369.1   334.4   161.1  360.0  537.6  179.6
``u_port1``     ``u_reissue.state[2]``                           363.2   334.4   281.1  270.1  604.2  135.4
``u_port2``     ``u_reissue.state[2]``                           363.2   332.7   279.9  269.0  602.2  136.6
``u_port3``     ``u_reissue.state[2]``                           363.2   333.4   214.0  352.9  557.2  185.7
=============== ================================================ ======= ======= ====== ====== ====== ======

Into the core gate's enable flop, the worst setup path in ``func`` at SS
starts at the ack flop of ``u_port3`` and crosses out of the partition. At
FF it starts at the west input ``rsp_credit``. Into the data gate's enable
flop it starts at the west input ``rsp_dat_credit`` at both corners. The
worst hold path into either enable flop of the top starts at the west input
``req_valid``. Paths that start inside the partition reach the partition's
enable flop as well. They hold the worst hold slack of every partition, from
the time-out's ``candidate_valid`` flop with 123.0 ps at SS and 63.3 to
63.4 ps at FF, while the worst setup slack of every partition comes from the
top.

In ``shift`` the hold slacks of the partitions' enables and of the first
leg equal those of ``func``. Into the top's enable flops, from
``req_valid``, they are 11.2 ps smaller at SS and up to 0.6 ps smaller at
FF. Every setup slack is 9,000 ps larger, and 7,400 to 7,412 ps larger for
the paths from the west inputs, whose ``shift`` budget is 2,000 ps.

Each enable loses the part of the trunk latency that lies between the
gate's clock pin and the leaves: 145.4 to 145.5 ps in a partition, 161.7 ps
at the data gate and 204.2 ps at the core gate, at SS (80.4 to 124.6 ps at
FF). The enable flop is clocked with the leaves, 333 to 376 ps after the
pin, while its gate captures at 168 to 214 ps. In a partition the path from
the enable flop to the gate is a clock-to-output delay, an inverter and
about 38 um of wire, so 658.9 ps of setup slack remain after the loss.

In the top of this release neither enable flop stands near its gate. The
placer put both flops in the channel level with ``u_port2``, near
(46.7, 173) um. The core gate's enable passes four buffers and an inverter,
and the inverter was placed beside the data gate, so its cells span about
210 um down the channel and back up to the core gate. The data gate's
enable passes an inverter and two buffers over about 120 um. These legs
keep 382.9 and 516.5 ps of setup slack at SS, against 617.3 and 650.7 ps
in release 1.0, where both flops stood within 25 um of their gates.

The path into a partition's enable flop has both ends on leaves. It loses
only the 29 to 35 ps by which the top's leaves follow the partition's, and
its worst setup slack is 161.1 ps, from the scoreboard of ``u_port0`` across
the boundary. This is also the worst setup slack of any enable path.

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
layouts of the build of commit ``9f7c633``, not on those of release 1.1,
and every case failed as expected:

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
