Helenium-SBC clocking
=====================

The core clock enters at the ``clk`` pin on the west edge. One trunk runs
from the pin to a buffer at the middle of the strip and splits in two levels
to the four partition taps, which sit at the middle of each partition's west
edge. A second branch from the pin is a chain of eight buffers, behind which
the top's own tree and its two regional gates start, so that the top's
leaves arrive level with the partitions' leaves. Each partition has its own
tree behind its clock pin and a regional gate at that pin. Each link clock
enters at its partition's east edge and has a tree of its own.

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

The figures below come from one run of ``make trunk-plan`` and one of
``make gate-enables``, with the scripts described here and the constraints
of commit ``0222a44``. Their inputs are the sign-off layouts and parasitics
of the previous routed build, the one of commit ``9f7c633``, so they show the
trunk as built there. Both targets will be run again on the final layouts.

Core trunk
----------

Every buffer between the ``clk`` pin and a tap is listed, with its cell
centre and the latest rising arrival at its output. All are
``BUFx12f_ASAP7_75t_L``. Fanout counts the pins that the buffer drives.

======================= =============== ====== ======= ======= ====================================
Buffer                  Location, um    Fanout SS, ps  FF, ps  Feeds
======================= =============== ====== ======= ======= ====================================
``clock_trunk_middle``  34.18, 218.03   2      51.6    26.3    ``u_port0`` to ``u_port3``
``clock_trunk_split0``  65.07, 299.83   2      126.9   80.5    ``u_port0``, ``u_port1``
``clock_trunk_split1``  65.66, 135.41   2      129.2   82.8    ``u_port2``, ``u_port3``
``clock_trunk_tap_*0``  64.96, 340.61   1      159.3   100.9   ``u_port0``
``clock_trunk_tap_*1``  63.67, 256.63   1      160.6   101.9   ``u_port1``
``clock_trunk_tap_*2``  65.07, 179.96   1      163.6   105.3   ``u_port2``
``clock_trunk_tap_*3``  65.61, 94.09    1      161.8   103.7   ``u_port3``
``clock_tree_delay0``   36.45, 206.41   1      45.6    25.8    both top gates
``clock_tree_delay1``   35.15, 207.76   1      63.3    36.5    both top gates
``clock_tree_delay2``   34.99, 208.03   1      80.1    46.7    both top gates
``clock_tree_delay3``   35.05, 206.41   1      97.2    57.2    both top gates
``clock_tree_delay4``   34.29, 206.69   1      113.9   67.4    both top gates
``clock_tree_delay5``   35.32, 206.69   1      130.3   77.2    both top gates
``clock_tree_delay6``   36.34, 206.69   1      146.8   87.2    both top gates
``clock_tree_delay7``   35.53, 206.96   2      165.3   98.3    ``u_core_gate``, ``clkbuf_0_clk``
``clkbuf_0_clk``        31.86, 209.12   4      191.1   112.4   ``u_data_gate`` and the top's tree
======================= =============== ====== ======= ======= ====================================

The ``clock_trunk_tap_*`` buffers are ``clock_trunk_tap_u_port0`` to
``clock_trunk_tap_u_port3``. The arrivals are equal in ``func`` and
``shift``, because no mux lies on the trunk.

Taps
----

A partition tap's arrival is taken at the leaf pins on the partition's clock
net, just behind its pin (the regional gate, the root buffer of its
ungated tree and the link clock mux), and the latest of them is given.

=============================== ============== ======= =======
Tap                             Location, um   SS, ps  FF, ps
=============================== ============== ======= =======
``u_port0/clk``                 68.30, 340.48  163.1   104.7
``u_port1/clk``                 68.30, 258.40  165.0   106.3
``u_port2/clk``                 68.30, 176.32  168.3   109.8
``u_port3/clk``                 68.30, 94.24   165.6   107.4
``u_clocking.u_core_gate`` CLK  35.33, 206.12  165.7   98.7
``u_clocking.u_data_gate`` CLK  29.23, 147.58  199.5   120.7
spread of the partition taps                   5.2     5.1
=============================== ============== ======= =======

The spread limit is 25 ps. ``u_port2`` is the latest tap at both corners,
because its split buffer and tap buffer are the latest of the four.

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
partition alone, insertion delay                 161.2   161.2   91.3    91.3
                                                 to      to      to      to
                                                 168.8   168.8   99.5    100.4
partition alone, skew                            7.6     7.6     8.2     9.1     80
block, flops on ``clk``                          18211   25572   18211   25572
block, latency                                   308.6   308.6   187.3   187.3
                                                 to      to      to      to
                                                 360.9   360.9   215.5   215.5   600
block, skew                                      52.3    52.3    28.2    28.2    100
top's own flops, skew                            24.8    24.8    21.4    21.4
largest skew of a partition in place             7.7     8.6     8.1     9.6     80
================================================ ======= ======= ======= ======= =====

In ``shift`` the configuration flops and the link flops join the core
clock, and the block's range does not move. The earliest flops of the block
are in ``u_port0`` and the latest in the top (the data buffer's output
registers at SS, the scoreboards at FF).

Link trees
----------

Each link tree is timed flat from its ``pN_lnk_clk`` pin to the link flops
of its partition, in ``func`` only, since every link flop runs on ``clk`` in
``shift``.

============== ======= ======= ======= =======
Link clock     SS      SS skew FF      FF skew
               latency         latency
============== ======= ======= ======= =======
``p0_lnk_clk`` 186.4   6.1     110.4   6.0
``p1_lnk_clk`` 186.0   6.1     110.0   6.0
``p2_lnk_clk`` 186.4   6.0     110.4   6.0
``p3_lnk_clk`` 186.2   6.0     110.3   6.0
============== ======= ======= ======= =======

The limits are 350 ps of latency and 80 ps of skew. Alone, the partition's
link tree reaches 183.3 ps at SS, so the top's path from the pin to the
partition's east edge adds about 3 ps.

Regional gates
--------------

Each partition's gate sits on its clock net at the tap, and the top's two
gates sit behind the delay chain, ``u_core_gate`` on the chain's last buffer
and ``u_data_gate`` on the root buffer of the top's tree. Each enable is
re-registered by a flop beside its gate, clocked from an ungated leaf. The
enable path therefore has two legs: from that flop to the gate's ``ENA``
pin, and from the prediction logic into the flop's ``D`` pin. For a
partition, the second leg starts in the top and crosses the partition's
boundary. The arrivals are the latest rising arrival at the launching flop's
clock pin and at the gate's (or enable flop's) clock pin.

The first leg, from the enable flop to the gate:

======================= =========================== ======= ======= ====== ====== ====== ====== ======
Gate                    Enable flop                 Flop    Gate    Lost,  Setup  Hold   Setup  Hold
                                                    clock,  clock,  SS     SS     SS     FF     FF
                                                    SS      SS
======================= =========================== ======= ======= ====== ====== ====== ====== ======
``u_core_gate``         ``u_clocking.core_enable``  349.8   165.7   184.1  620.3  272.2  787.7  138.8
``u_data_gate``         ``u_clocking.data_enable``  349.8   199.5   150.3  599.3  281.4  777.2  146.7
``u_port0`` gate        ``u_port0/gate_enable``     310.2   163.1   147.1  668.1  228.5  808.6  119.6
``u_port1`` gate        ``u_port1/gate_enable``     312.6   165.0   147.6  667.3  229.0  808.0  120.2
``u_port2`` gate        ``u_port2/gate_enable``     316.0   168.3   147.7  667.1  229.0  807.8  120.3
``u_port3`` gate        ``u_port3/gate_enable``     312.6   165.6   147.0  668.2  228.4  808.6  119.6
======================= =========================== ======= ======= ====== ====== ====== ====== ======

The top's gates are ``u_clocking.u_core_gate.u_icg`` and
``u_clocking.u_data_gate.u_icg``, and each partition's is
``u_clock_gate.u_icg``. All values are in ps, and the flop and gate clocks
are arrivals at their clock pins.

The second leg, into the enable flop, from the top for a partition:

=============== ============================================= ======= ======= ====== ====== ====== ======
Gate            Start of the worst setup path at SS           Start   Flop    Setup  Hold   Setup  Hold
                                                              clock,  clock,  SS     SS     FF     FF
                                                              SS      SS
=============== ============================================= ======= ======= ====== ====== ====== ======
``u_core_gate`` input ``rsp_credit``                          port    349.8   213.5  129.1  372.7  76.2
``u_data_gate`` input ``rsp_credit``                          port    349.8   186.0  48.7   359.3  33.9
``u_port0``     ``u_reissue.state[1]``                        342.0   310.2   262.9  319.7  592.3  161.1
``u_port1``     ``g_scoreboard[1].u_scoreboard.done_valid``   343.6   312.6   316.1  247.1  627.0  120.2
``u_port2``     ``u_reissue.state[1]``                        342.0   316.0   292.2  288.3  608.6  149.3
``u_port3``     ``g_scoreboard[3].u_scoreboard.done_valid``   341.3   312.6   165.1  385.7  532.4  194.9
=============== ============================================= ======= ======= ====== ====== ====== ======

Paths that start inside the partition reach the enable flop as well. They
hold the worst hold slack of every partition, from the time-out's
``candidate_valid`` flop with 142.5 to 142.9 ps at SS and 69.0 to 69.5 ps at
FF, and the worst setup slack of ``u_port1``, from its receive pointer with
309.0 ps at SS. The worst hold paths into the top's enable flops start at
the west inputs ``req_valid`` and ``rsp_dat_credit``.

In ``shift`` every hold slack is within 1 ps of ``func``. Every setup slack
is 9,000 ps larger, and 7,400 ps larger for the paths from the west inputs,
whose ``shift`` budget is 2,000 ps.

Each enable loses the part of the trunk latency that lies between the
gate's clock pin and the leaves: 147 to 148 ps in a partition, 150 ps at the
data gate and 184 ps at the core gate, at SS (79 to 101 ps at FF). The enable
flop is clocked with the leaves, 310 to 350 ps after the pin, while its gate
captures at 163 to 200 ps. The path from the flop to the gate is a
clock-to-output delay and a short wire, because the flop is placed beside
the gate, so at least 599 ps of setup slack remain after the loss. The path
into a partition's enable flop has both ends on leaves. It loses only the 26 to 32 ps
by which the top's leaves follow the partition's, and its worst setup slack
is 165.1 ps, from the scoreboard of ``u_port3`` across the boundary.

No enable path is under an exception or counted as a clock-gating check.
The gates are integrated clock gates whose Liberty view carries setup and
hold checks on ``ENA``, and the sign-off run of that build, which also
infers clock-gating checks, lists them as ordinary setup and hold checks.
The constraints hold no multicycle path. Their ``set_max_delay`` bounds and
hold-only false paths start at the reset pins or at ``scan_en``, or join
``clk`` with a link clock, and the flat run finds every path into an enable
flop or a gate in the ``clk`` path group, with no path delay. The sign-off
configurations hold no timing exception, and their crossing and
``[[inserted]]`` entries serve the crossing and equivalence checks only. In
``shift``, ``scan_en`` holds every gate open and the gate's unconditional
checks on ``ENA`` remain, so the enables are still timed.

How the figures are taken
-------------------------

Latencies are the latest rising arrival at a clock pin, with the
constraints' 5% late derate, and a skew is the latest minus the earliest of
those arrivals. The trunk and the taps are found by query in the top's
database, by walking back from each partition's clock pin and from each
integrated clock gate of the top through buffers to the ``clk`` pin. Names
are then looked up in the flat netlist, so the scripts follow a new
floorplan without change.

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
broken or an enable has negative slack. ``make trunk-plan-bad`` and
``make gate-enables-bad`` run each script on inputs that it must fail, each
case in ``func`` at SS alone. In the run given here every case failed as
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
