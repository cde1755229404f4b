Top laid out along its data flow: band trials
=============================================

The top of release 1.1 overflows global routing by 158 tracks in the
channel west of ``u_port1`` to ``u_port3``, where the data buses of three
partitions come down to the beat register at the channel's foot beside the
scoreboards' own wiring. These trials moved the data buffer's four macros
and the beat register into a band across the die between ``u_port1`` and
``u_port2``, with ``u_port2`` and ``u_port3`` mirrored about their x axis
(MX) so that their data pins face the band. The die (135.86 by 374.76 um),
the partitions' layout, the pin sides and every other part of the flow
stayed as in release 1.1. Each trial was judged at global routing against
release 1.1's top rebuilt on this machine from the same commit (run 65).
None beat release 1.1 on overflow, wire and setup together, nor did a last
trial with release 1.1's floorplan and only the port buffers changed, so
release 1.1 stays and ``main`` keeps its floorplan.

The floorplan scripts of the last trial are kept as
``runs/top-floorplan-1.2.patch`` (it applies to ``flow/`` of this commit).

Trials
------

Figures at global routing after the flow's timing repair, from
``scripts/layout_figures.py`` on each run's build folder: overflow before
and after the repair, global route wire, worst setup slack at SS and hold
at SS and FF from the flow's own reports, and placed cells from the placed
DEF (with taps, and without taps). No trial had spare cells.

===== ================================================= ========= ======= ======= ======= ======= ====== ======
Run   Layout                                            Overflow  Wire,   Setup   Hold    Hold    Cells  Cells
                                                        before,   mm      SS, ps  SS, ps  FF, ps         w/o
                                                        after                                            taps
===== ================================================= ========= ======= ======= ======= ======= ====== ======
65    release 1.1 (row of macros below the stack)       170, 158  919.5   +31.6   +29.2   +7.1    60,000 50,346
66    1: band, MX lower pair, port buffers held at      198, 157  946.3   +48.7   +17.4   +13.0   62,086 52,419
      their pins
67    2: 1 with the outer partitions' data buses on     235, 231  963.4   +18.1   +33.2   +14.6   61,927 52,260
      M6 and M7
68    3: 1 with two band macros in the strip and two    249, 453  970.4   -13.1   +36.7   +14.9   62,265 52,391
      under the stack, the channel's mouth free
69    4: 1 with the west channel kept free of cells     284, 241  932.3   +62.5   +31.3   +10.1   62,668 53,001
      beside the outer buses
70    5: 3 and 4 together                               213, 171  920.8   +20.7   +22.8   +9.1    63,096 53,222
71    6: 5 at placement density 0.50                    107, 100  955.5   +37.5   +2.9    -17.1   63,904 54,030
73    7: 5 with mirrored link pins in descending        1,631     973.5   --      --      --      63,246 53,372
      order and the counters' synthesis budget
74    7b: 7 without the synthesis budget                309, 285  924.6   +4.0    +20.8   +14.5   63,911 54,037
76    8: release 1.1's floorplan with the port buffers  350, 492  935.9   -12.6   +37.2   +15.0   61,314 51,660
      held at their pins
===== ================================================= ========= ======= ======= ======= ======= ====== ======

Two trials were routed to compare the routed figures with release 1.1's
(flow's final reports; release 1.1's sign-off gives +59.6 ps where the flow
gives +46.4 ps):

================= ============== ================ ================ ==============
Layout            Routed wire,   Setup SS, ps     Hold FF, ps      Router
                  mm             (flow)           (flow)           markers
================= ============== ================ ================ ==============
release 1.1       761.7          +46.4            +8.0             0
trial 6           805.2          +59.4            -15.1            0
trial 7b          775.5          +19.2            +11.3            0
================= ============== ================ ================ ==============

The goals of the trials were no overflow before detailed routing, routed
wire of at most 708.6 mm (release 1.0's), setup at SS of at least +85.3 ps
and fewer placed cells than release 1.1's 60,785 before spares. None was
met. Trial 6 beat release 1.1 on overflow (100 against 158 tracks) and on
the flow's setup (+59.4 against +46.4 ps), but its wire is 43.5 mm longer
and a scan path misses hold at FF.

What each trial showed
----------------------

Trial 1 placed the band as proposed: macros in a row across the band with
equal gaps, on the M4 tracks at 170.592 um. The overflow left the channel
beside ``u_port2`` and ``u_port3`` but stayed beside ``u_port1``, where the
buses of ``u_port0`` and ``u_port1`` still come down, and a new spot formed
at the mouth of the channel in the band (157 tracks in all, as in release
1.1). Holding each link port's buffers at their pins through global
placement did what it was meant to: none of the 2,048 link port buffers
stayed west of the stack (release 1.1: 148 of ``u_port0``'s 256), and the
group's routed wire fell from 32.5 to 2.2 mm in the routed trials.

Trial 2 held the outer partitions' data buses (1,638 nets, traced from the
partition pins through buffers) to M6 and M7 by a layer range for each net,
which the partitions' abstract leaves free. The buses left the channel, but
their via stacks down to the data register in the band filled the band's
M6 (overflow 231, mostly horizontal in the band).

Trial 3 moved the second band macro, which stood in the channel's mouth
(x 57.5 um), so that two macros stand in the strip and two under the stack.
The channel beside ``u_port1`` then overflowed by 162 tracks and the
scoreboard column beside it by 90; the repair added cells there and the
overflow rose from 249 to 453.

Trial 4 kept the placer out of the west channel (a soft blockage) from the
band to the far end of the outer partitions' data pins, so that its tracks
serve the buses. The channel beside ``u_port1`` and ``u_port2`` was clear,
and the overflow moved into the band's west half, between the first two
macros, where the data register, the macros' pins and the ends of all four
buses meet.

Trial 5 joined trials 3 and 4. All of its overflow lay in the band (171
tracks), and its global route wire equalled release 1.1's.

Trial 6 lowered the placement density from 0.56 to 0.50, since the cells
crowded the band while the strip beside ``u_port0`` and ``u_port3`` stayed
almost empty. Overflow fell to 100 tracks, the fewest of all trials, but
placed wire rose from 670.8 to 692.0 mm. Routed, trial 6 has 805.2 mm of
wire. Against release 1.1 the data path saves wire (the data buffer's
macros 22.3 against 55.3 mm, the merge of the buses 13.3 against 41.6 mm,
``u_port0``'s transmit bus 2.2 against 32.5 mm), but the entry table grows
by 24.9 mm, unnamed logic by 30.7 mm, the scoreboards of ``u_port0`` and
``u_port1`` by 19.9 mm and the snoop addresses to the lower partitions by
8.1 mm, since ``u_port2`` and ``u_port3`` stand 49.7 um lower and the cells
spread further. Its worst hold path at FF is a scan path,
``u_clocking.divided`` to ``u_tick.count[3]/SI`` (-15.1 ps), whose launch is
clocked 42 ps before the capture and which the repair did not pad.

Trial 7 placed the mirrored partitions' link pins with their bits
descending, in the order of the partition's own pins, and added a synthesis
budget that gives the six 32-bit event counters carry trees (below). Global
routing failed with 1,631 tracks of overflow around (13.7, 185.8) um, in
the strip level with the band. Trial 7b, without the budget, routed
globally with 285 tracks, more than trial 5 (171), with which it shares
everything but the pin order.

Trial 8 kept release 1.1's floorplan and changed only the port buffers,
which trial 1 had shown to save about 30 mm of routed wire on ``u_port0``'s
transmit bus. Placed wire fell from 625.9 to 611.7 mm, but the scoreboard
column and the channel beside ``u_port2`` overflowed by 235 and 154 tracks,
and the repair raised the total from 350 to 492.

Cause
-----

The band moves the data path's wire out of the channel, but the wires
between the lower partitions and the entry table, the scoreboards and the
snoop issue unit grow by more, because the band pushes ``u_port2`` and
``u_port3`` down by the height of the rows that it replaces. Global
placement then gathers the top's logic around the band, which becomes the
new hot spot: the ends of all four data buses, the data register, the
macros' pins, the combiner and the free list meet there with every net that
crosses between the two pairs. The figures also move widely between trials
that differ in one setting (overflow from 171 to 285 tracks between trials
5 and 7b), so no single trial measures a floorplan closely. Trial 8 shows the same
in release 1.1's own floorplan: one change to the port buffers took the
overflow from 158 to 492 tracks. No seed of the
global placer was varied: setting one through the environment left the
placement unchanged, and no run was repeated with one.

Reissue counter
---------------

Release 1.0's placement repair rebuilt 30 cones of logic, part of the
``REISSUES`` carry among them, and release 1.1's took that step back. The
repair tries the rebuild as one step for the whole design and keeps it by
the figures of the whole design: at release 1.0's placement it raised the
worst slack against its aim from 62.195 to 62.468 ps, at release 1.1's it
lowered it from 75.300 to 73.590 ps at ``u_entries.release_entry[2]``,
whose logic the M8 fix had changed. A budget read by synthesis alone
(``set_max_delay 400`` into the six event counters) gives carry trees of 6
to 10 gates in place of ripple chains of 26 to 31, for the same area
(21,903 against 21,904 um2), and the same netlist in four runs; after
placement ``reissue_pulse`` to ``reissues[31]`` has +498.1 ps against
+112.8 ps, and the worst slack of the top is +108.5 against +92.3 ps. The
budget redraws the whole netlist, however, and both layouts built from it
failed routing: trial 7 at global routing, and release 1.1's floorplan at
detailed routing with 249 violations in the channel beside ``u_port1`` and
``u_port2``. It is not in use. The synthesis script reads such a budget
from ``constraints/LEVEL.synth.sdc`` where one exists.

Scoreboard lookup
-----------------

The lookup whose last gate drove 84 um unbuffered in release 1.1 was not
worked on. In trial 6 the worst path at SS is the lookup of ``u_port3``
(``u_port3`` to ``g_scoreboard[3].u_scoreboard.check_retries[1]``, +59.4 ps,
clock at the capture 339.4 ps), ending in short wires:

.. code-block:: text

     2    4.1   24.4   31.4 1183.1 v _67049_/Y (AO21x2_ASAP7_75t_SL)
     1    0.6   15.4   36.0 1219.1 v _67051_/Y (AO32x1_ASAP7_75t_SL)
     1    0.6   11.4    8.7 1227.7 ^ _67052_/Y (INVx1_ASAP7_75t_SL)
                            1227.8   data arrival time
                      -22.3 1287.2   library setup time
                              59.4   slack (MET)

Spare cells
-----------

``flow/helenium/spares.tcl`` adds spare gates after global placement, where
``SPARE_PERCENT`` is set (the frozen top sets none): one for every hundred of
the top's own cells, on a square lattice over the area where the top's
logic stands, clear of the partitions, macros and their halos, in a fixed
mix of ten (two AND2, two inverters, NAND2, NOR2, OR2, AO22, AOI21, BUF,
all LVT). The spares of each block of three by three lattice points share
one TIELO cell on all their inputs, outputs are open, and spares, ties and
tie nets are marked don't-touch, which the script checks. No spare
flip-flops are added, since a don't-touch flip-flop stops the clock tree
builder.

It was tried once on release 1.1's floorplan with ``SPARE_PERCENT = 1``:
525 spares and 93 ties (1.0% of the top's 61,934 cells), legalized by
0.94 um on average. Each ``snp_valid`` register of ECO 1 had a spare AND2
of its own within 10 um. No sign-off check objected (``--early`` and
``--only logic,electrical,layout,lvs,slack``), so no ``[[allow]]`` was
needed, but setup at SS fell from +59.6 to +5.9 ps (hold +9.3 ps): the
timing repair after global routing took back all of its own changes, and
the same clock-tree database repaired to +73 to +75 ps with the spares or
their ties taken out. The cause was not found. Without ``SPARE_PERCENT``
the top rebuilds to the signed-off DEF checksum.

Pictures
--------

.. figure:: top-congestion-1.1-grt.png
   :width: 136

   Release 1.1 at global routing (run 65), the whole die. Grey is placement
   density, pale blue the partitions, grey-blue the register files, red the
   gcells that overflow after the repair.

.. figure:: top-congestion-1.2-trial6.png
   :width: 136

   Trial 6 at global routing, drawn the same way.

Both were drawn by ``scripts/top_congestion.py`` from a DEF written from the
global route database (``TOP_DEF``), over the whole height
(``IMAGE_Y="0 374.76"``).

Findings outside the trials
---------------------------

- The channel rule now measures each partition against the macros facing
  it, and release 1.1's layout has a channel of 12.16 um between
  ``u_port3`` and the data buffer's row below the stack: the script placed
  the macros on the row grid and the placer moved them down onto the M4
  tracks. It stands in the pending list, since the layout is frozen.
- The partition's abstract now allows a placement mirrored about the x
  axis (``SYMMETRY X``), which the trials needed.

Not checked
-----------

- IR drop, the clock targets after routing and every sign-off check of the
  trials. No trial reached sign-off; the clock report after the tree passed
  in every trial (partition taps within 0.3 to 22.6 ps).
- ECO 1 was not made again with spare cells, since no new top was kept,
  and no ECO rewired a spare.
- The trials' figures come from one placement each. Placement noise was
  not measured.
- The review findings on the band plan (doc/design_review.rst) that the
  trials did not reach: the data path from the outer partitions to the band
  (about 114 um) and the AXI4-Lite pins over ``u_port0``.
