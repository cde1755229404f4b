Top of b49e09b against release 1.0: setup margin and wire
=========================================================

The top of ``b49e09b`` (run 51) was placed afresh from the netlist of the M8
fix in the floorplan of release 1.0 (run 47), with the same outline, macro
and partition places and power grid, and the same pins except ``req_data``,
which lie 0.576 um higher. Its setup slack at SS fell from
+85.3 to +59.6 ps, its routed wire rose from 708.6 to 761.7 mm (7.5%) and
global routing overflowed by 158 tracks. This record compares the two
routed layouts from their sign-off outputs, with the layout of ``b49e09b``
called 1.1 in the tables. Nothing was changed or run again through the
flow.

Cause
-----

The setup loss and the wire increase have separate causes, and neither lies
in the logic of the fix itself.

The new worst path is the increment of the 32-bit reissue counter in
``u_cfg_regs`` (``reissue_pulse`` to ``reissues[31]``), a chain of about 30
gates within 20 um, whose wires cost 6 ps in both layouts. In release 1.0
the timing repair after placement and after the clock tree rebuilt
30 and 40 cones of logic, among them this counter's carry (five of its
rebuilt gates date from placement, one from the clock tree), and the same
endpoint had +123.4 ps. In the new run the repair's rebuild step was taken
back and no cone was rebuilt (the final DEF holds 72 rebuilt cells against
none), so the carry kept its ripple form, four gates longer, and its cells
take 76 ps longer. This path sets the +59.6 ps. It is a result of the
repair, not of the placement or the wires.

Without the counter the worst path would be the scoreboard lookup of
``u_port2`` at +63.0 ps, against +85.3 ps for the worst lookup of release
1.0. These paths run from a partition's ``ack_valid`` down the channel to
the entry table in the strip beside ``u_port3`` and back up to the
scoreboard's check registers, 228 to 277 um of wire. In the new layout the
lower branch of the clock trunk is 23 um longer, with 27 um on M6 against
3 um, so ``u_port2`` and ``u_port3`` launch 11 to 13 ps later, and the last
gate of the worst lookup drives 84 um unbuffered, which adds 27 ps of setup
time at the register.

About half of the wire increase is one bus. The placer left 148 of the 256
output buffers of ``u_port0``'s transmit port west of the stack (30 in
release 1.0), so each of those bits crosses ``u_port0`` twice on M6 and M7
between the partition's east pins, the buffer and the east pin. The group
grew from 7.7 to 32.5 mm, 18.2 mm of it on M6. The placed half-perimeter
wire length already showed it: 625.9 mm against 596.9 mm after detailed placement,
18.2 mm of the difference horizontal. The rest of the increase is spread
over the scoreboards' nets (14.9 mm), the merge of the partitions' data
buses (8.1 mm), ``u_reissue`` (5.4 mm) and ``u_freelist`` (4.2 mm), which
traded places with ``u_combiner``. The combiner's registers moved from the
channel between ``u_port1`` and ``u_port2`` to the strip beside
``u_port3``, and the free list's the other way.

The overflow lies in the same channel in both layouts, beside ``u_port1``
and ``u_port2``, and now also beside ``u_port3``. Release 1.0 overflowed by
72 tracks in all. The figure of about 134 that earlier records gave for it
is that of trial 11 of the run record "Top floorplan over the whole
height", before the power grid of ``c1eec90``. The wire inside the channel rose only from
147.5 to 153.3 mm (3.9%), so the larger overflow comes from where the hot
spots fell rather than from more traffic. The channel carries the data
buses of ``u_port0`` to ``u_port2`` down to the beat register at its foot,
between ``u_port2`` and ``u_port3``, beside the scoreboards' own wiring,
and it runs at its capacity in every placement. Differences of this size
between placements of one floorplan were also seen among the floorplan
trials.

Setup paths
-----------

Worst endpoints of either layout, func at SS, from the sign-off timing and
the re-timing below:

==================================== ============== ========= =========
Endpoint                             Start          1.0, ps   1.1, ps
==================================== ============== ========= =========
``u_cfg_regs.reissues[31]``          counter        +123.4    +59.6
``u_cfg_regs.reissues[30]``          counter        +141.8    +61.5
``g_scoreboard[2].check_gen[0]``     ``u_port2``    +96.9     +63.0
``g_scoreboard[0].check_gen[0]``     ``u_port0``    +106.2    +72.4
``g_scoreboard[3].check_retries[1]`` ``u_port3``    +132.0    +78.9
``u_intake.slot[1][87]``             ``req_valid``  +197.2    +82.7
``g_scoreboard[3].check_pending``    ``u_port3``    +85.3     +106.7
``g_scoreboard[2].check_gen[1]``     ``u_port2``    +85.8     +89.6
==================================== ============== ========= =========

Over all endpoints, 8 had less than 100 ps in release 1.0 and 17 in the new
layout. Of the 158 scoreboard endpoints under 200 ps in either layout, the
median gained 17 ps and 12 were under 100 ps against 8, so the lookups
lost margin only at their tail.

The counter, from the sign-off report of run 51:

.. code-block:: text

   Startpoint: u_cfg_regs.reissue_pulse[0]$_SDFF_PP0_
   Endpoint: u_cfg_regs.reissues[31]$_SDFFE_PP0P_
        2    2.5687    0.0447    0.0766    0.4379 ^ u_cfg_regs.reissue_pulse[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
        2    1.1285    0.0425    0.0514    0.4893 v _57385_/SN (FAx1_ASAP7_75t_SL)
        ...
        1    0.6822    0.0188    0.0351    1.2437 v _57507_/Y (AO33x2_ASAP7_75t_SL)
                                           1.3034   data required time
                                           0.0596   slack (MET)

The path has 31 gates, with 800.1 ps in cells and 5.8 ps in wires. In
release 1.0 the same endpoint starts at ``reissue_pulse[1]`` and has
27 gates, six of them from the rebuild, with 723.8 ps in cells.

The lookup of ``u_port2``, last stages and totals, release 1.0 above and
the new layout below (delay and arrival in ps, distance from the previous
pin, x and y in um):

.. code-block:: text

      2.2  1141.0   27.7 um    28.0  130.3  rebuffer90632/A (BUFx6f_ASAP7_75t_SL)
     23.5  1164.5    0.3 um    27.7  130.3  rebuffer90632/Y (BUFx6f_ASAP7_75t_SL)
      8.0  1172.5   56.2 um    26.9  185.6  g_scoreboard[2].u_scoreboard.check_gen[0]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)
    cells 549.6 ps, wires 32.5 ps over 228 um
    -18.0 1269.4   library setup time

     85.4  1158.5    0.0 um    27.6  113.5  _55564_/Y (OAI21x1_ASAP7_75t_SL)
     19.5  1178.0   84.3 um    27.6  197.8  g_scoreboard[2].u_scoreboard.check_gen[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    cells 525.9 ps, wires 46.3 ps over 277 um
    -44.9 1241.0   library setup time

``u_port2/ack_valid`` leaves at 590.4 ps in release 1.0 and 606.0 ps in the
new layout, and its partition's clock pin is reached at 153.0 and
164.5 ps. The trunk net from ``clock_trunk_split1`` to the taps of
``u_port2`` and ``u_port3`` is 109.8 um long against 86.5 um.

The intake path from ``req_valid`` lost 115 ps, of which 84 ps are three
hold buffers that the repair put in front of ``u_intake.slot[1][87]``. It
keeps 82.7 ps.

Wire
----

Routed wire by layer, mm:

=========== ====== ====== ====== ====== ====== ====== ======
Layout      M2     M3     M4     M5     M6     M7     total
=========== ====== ====== ====== ====== ====== ====== ======
release 1.0 73.1   154.2  111.1  150.5  88.3   131.3  708.6
``b49e09b`` 74.8   154.9  115.5  155.5  115.5  145.5  761.7
=========== ====== ====== ====== ====== ====== ====== ======

Routed wire of the groups that changed most, mm. A group holds the nets
between its named ends, traced through buffers, and the channel column
counts the wire between x 44.4 and 55.9 um beside ``u_port1`` to
``u_port3``:

=============================== ======= ======= ====== ======== ========
Group                           1.0     1.1     change channel, channel,
                                                       1.0      1.1
=============================== ======= ======= ====== ======== ========
``u_port0`` transmit data       7.7     32.5    +24.8  0.0      0.0
merge of the data buses         33.5    41.6    +8.1   16.2     18.3
scoreboards 0 to 3              169.5   184.4   +14.9  42.6     43.3
``u_reissue``                   28.8    34.2    +5.4   11.1     13.0
``u_freelist``                  9.3     13.5    +4.2   0.0      1.0
data buffer macros              52.5    55.3    +2.8   6.5      8.2
data bus of ``u_port0``         28.0    28.8    +0.8   11.8     11.6
data bus of ``u_port3``         28.3    30.1    +1.8   20.2     18.7
all                             708.6   761.7   +53.1  147.5    153.3
=============================== ======= ======= ====== ======== ========

The cells on the link port nets, from ``scripts/top_congestion.py``:

.. code-block:: text

   release 1.0   p0_tx_data   256 cells, 30 west of the stack,  4.2 mm on the port nets
   b49e09b       p0_tx_data   256 cells, 148 west of the stack, 17.0 mm on the port nets

The other seven link buses keep their buffers in the column east of the
stack in both layouts. The buffers are inserted at the ports before global
placement, which starts every cell at the middle of the die, over the
stack.

Registers by unit, mean place in um:

================= =============== ===============
Unit              release 1.0     ``b49e09b``
================= =============== ===============
``u_combiner``    110.5, 210.1    18.1, 90.5
``u_freelist``    17.5, 82.9      116.1, 207.5
beat register     64.5, 112.4     66.1, 117.0
``u_entries``     16.6, 168.5     17.4, 169.6
================= =============== ===============

Global routing congestion
-------------------------

Overflow after the timing repair on the global routes, by place, from the
congestion report (tracks):

==================================== =========== ============= ============
Place                                Direction   release 1.0   ``b49e09b``
==================================== =========== ============= ============
channel beside ``u_port2``           vertical    31            50
channel beside ``u_port1``           vertical    14            33
channel beside ``u_port3``           vertical    1             18
scoreboard column beside ``u_port2`` horizontal  20            30
scoreboard column beside ``u_port1`` horizontal  0             7
elsewhere                                        6             20
total                                            72            158
==================================== =========== ============= ============

The router's layer table is printed after its first routes, before the
repair: release 1.0 overflowed by 22, 18, 13, 5, 13 and 1 tracks on M2 to
M7 (72), the new layout by 30, 50, 22, 29, 37 and 2 (170). Most of the
growth is on the vertical layers M3 and M5 and on M6. Through the
overflowing gcells the global routes of the named nets run mostly on M3,
M5 and M7 (1,249, 832 and 810 net crossings in the new layout).

The nets that the report names at the overflowing gcells, by group, in
the new layout (share of net crossings, each net counted once at each
gcell, release 1.0 in parentheses):
scoreboards 2 and 3 together 27% (31%), scoreboard 1 9% (8%), the merge of
the data buses 11% (10%), the data bus of ``u_port3`` 9% (4%), ``u_reissue``
7% (7%), the data bus of ``u_port0`` 5% (6%), the data buffer's macros 3%,
and the snoop address to ``u_port3`` 3% (4%). The data buses of the three
upper partitions come down this channel to the beat register. In both
layouts about 150 of its 256 registers are placed in the rows between
``u_port2`` and ``u_port3`` and most of the rest in the channel beside
and below ``u_port3``.

.. figure:: top-congestion-1.0.png
   :width: 272

   Release 1.0, y = 40 to 300 um of the top. Grey is placement density per
   square micron, pale blue the partitions, grey-blue the register files,
   blue the routed wire of the data buses of ``u_port0`` to ``u_port2`` and
   of their merge, red the overflowing gcells.

.. figure:: top-congestion-1.1.png
   :width: 272

   The same for ``b49e09b``.

Both pictures were drawn by ``scripts/top_congestion.py``, which also
prints the overflow, group and register tables above:

.. code-block:: text

   python3 scripts/top_congestion.py BUILD runs/top-congestion-1.1.png

with ``BUILD`` the make build folder of the run (``helenium/final.def``,
its route guides and congestion report, and the partition's LEF). The path
lists came from ``scripts/path_places.tcl``, which times the run's
sign-off layout with its SS parasitics and the functional constraints as
sign-off does, and reproduces its worst slack (+85.3 and +59.6 ps):

.. code-block:: text

   LAYOUT=BUILD ENDPOINTS="pin ..." openroad -no_splash -exit scripts/path_places.tcl

Not checked
-----------

- Why the placer left ``u_port0``'s transmit buffers west of the stack was
  not traced through global placement. Only the placed and routed DEF
  files were read, and placed HPWL from the placement log.
- Why the repair took its rebuild step back in the new run was not
  examined, and no run with the counter rebuilt was made.
- The layer of each overflowing gcell was not read from the router. The
  layer figures above are the router's table before the repair and the
  global routes of the nets named at the gcells.
- Hold, the shift mode and the FF and TT corners were not compared.
- Nets whose ends are only unnamed logic are grouped by the registers
  within four gates, so small groups may be split or merged differently
  between the two layouts.

Proposal
--------

The data buffer's four macros and the beat register could move from the
rows below the stack to a band between ``u_port1`` and ``u_port2``, 37.6 um
for the macros and their halos with a channel of 11.88 um on each side.
``u_port2`` and ``u_port3`` would move down by the 49.68 um that the rows
below the stack now take, and be placed mirrored about their horizontal
axis, so that their ``dat_data`` pins, now at the foot of their west edges,
face the band. Each bus would then travel at most one partition height,
and the channel beside ``u_port1`` and beside ``u_port2`` would carry one
data bus each (``u_port0``'s and ``u_port3``'s) instead of up to three.
This should remove most of the vertical overflow in the channel (101 of
the 158 tracks), while the horizontal overflow at the scoreboards' east
face (37 tracks) would stay. The die stays 135.86 by 374.76 um, and the
partition needs no new views, since its height is an even number of rows
and a mirrored placement keeps its rails and M5 straps in line. The cost
is a new floorplan trial series: the response and data outputs move from
the south end to the middle of the west edge, which changes the
integration notes, the clock trunk is planned again for taps no longer
evenly spaced, the link pins of the two lower partitions swap their
transmit and receive heights, and the entry table and the combiner have
to be kept beside the band.
