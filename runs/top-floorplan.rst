Top floorplan over the whole height
===================================

The top was 148.18 by 378.54 um, 2.56 times as tall as wide, with about
48 um of mostly empty rows below the partition stack to raise its height.
The floorplan check now reads "about three times as tall as wide" as 2.7 to
3.3 for the die, and on that layout it failed:

::

  MISS  outline      die 148.18 x 378.54 um, height over width 2.55, target 3 within 10% (2.7 to 3.3)
  FLOORPLAN CHECK FAILED: 1 rules missed

The earlier trials all kept one band of logic beside the stack. These
trials spread the top's data flow over the whole height instead. The
intake macros stand beside ``u_port0`` at the request pins, each scoreboard
pair beside its own partition, and the data buffer's four macros in a row
below the stack, with the response pins on the south half of the west edge.
The strip beside the stack then carries no macro column but the
scoreboards, and the die stays within the limit of 56,100 um2.

All trials ran from the same synthesized netlist and the same routed
partition, through placement, the clock tree and global routing at eight
threads. Setup is the worst slack at SS after each stage, hold the worst
at FF after global routing. Overflow is counted in tracks against the
adjusted capacity after the first global route and after the timing repair
on the global routes. Every overflowing edge had free tracks.

=== ====================================== ================ ====== ====== ======================= ===== ========= ======
No. Floorplan                              Die, um          Height Area,  Setup, place / tree /   Hold, Overflow  Wire,
                                                            over   um2    global route, ps        ps    before /  um
                                                            width                                       after
=== ====================================== ================ ====== ====== ======================= ===== ========= ======
1   buffer row below the stack, strip      131.33 x 374.49  2.85   49,181 +59.4 / +12.9 / +19.2   12.9  146 / 131 889k
    from cells at 45%, density 0.66
2   as 1, placement density 0.56           131.33 x 374.49  2.85   49,181 +26.3 / +5.2 / -74.8    14.9  32 / 32   915k
3   density 0.60, channels 11.88 um        131.98 x 376.38  2.85   49,673 -3.6 / -43.2 / +6.2     14.9  34 / 39   889k
4   as 3, scoreboards facing the           131.98 x 376.38  2.85   49,673 +54.6 / +7.0 / -31.8    -6.2  128 / 835 915k
    partitions, pins by function
5   as 4, scoreboards in the west column   131.98 x 376.38  2.85   49,673 +71.3 / +12.6 / -54.9   14.9  39 / 38   948k
6   scoreboards as 3, strip from the       135.86 x 374.76  2.76   50,916 +89.1 / +5.8 / +14.0    15.0  400 / 390 869k
    ratio 2.75 below a row of buffer
    macros, density 0.60
7   as 6, density 0.56                     135.86 x 374.76  2.76   50,916 +70.5 / +5.6 / -8.8     8.2   116 / 114 875k
8   as 7, buffer macros below the stack    135.86 x 374.76  2.76   50,916 +66.0 / +37.0 / +0.4    10.0  211 / 194 881k
    only, all facing west
9   as 8, register-file pins between M5    135.86 x 374.76  2.76   50,916 +73.8 / +22.2 / -7.1    6.2   266 / 236 880k
    tracks
10  as 7, register-file pins between M5    135.86 x 374.76  2.76   50,916 +72.6 / +11.7 / +14.3   7.1   137 / 137 906k
    tracks
11  as 10, ``scan_mode`` buffered by a     135.86 x 374.76  2.76   50,916 +72.6 / +17.1 / +10.1   9.9   117 / 134 887k
    trunk (chosen)
=== ====================================== ================ ====== ====== ======================= ===== ========= ======

Trials 7 to 11 were also routed in detail:

=== ========================================================================
No. Detailed routing
=== ========================================================================
7   343 violations left, 314 of them M4 spacing at the pins of
    ``u_databuf.u_ram0``, and 7 shorts on M6 beside the scoreboards of
    ``u_port1`` and ``u_port2``
8   1,037 left, most at the pins of ``u_ram0`` and ``u_ram2`` (M4 spacing
    and shorts) and 77 shorts on M6
9   134 left: 13 shorts on M6, 7 on M2, and spacing faults on M2 to M5
    beside the scoreboards
10  none left; the final report gives +20.1 ps of setup and +6.2 ps of
    hold
11  none left; the final report gives +38.3 ps of setup and +10.1 ps of
    hold
=== ========================================================================

Cause and fix
-------------

In trial 1 the placer kept the top's logic beside ``u_port1`` to
``u_port3``, packed at 70 to 90% after repair, while the rows below the
stack held little besides the buffer's macros. The overflow lay at the
scoreboard column and the channel beside ``u_port1`` and ``u_port2``
(x = 30 to 50 um), and the free list was pushed into the link port buffer
column. A placement density of 0.56 (trial 2) moved logic into the rows
below the stack and cut the overflow to 32, but the entry table stretched
over 150 um of height, and the entry lookups from ``u_reissue.entry`` to
``g_scoreboard[3]`` missed by 74.8 ps through chains of small buffers.

Trial 3 took the density back to 0.60 and widened the channels to 11.88 um,
because trial 2's remaining overflow lay in the channel beside
``u_port2``'s data pins, where the data buses of ``u_port0`` and
``u_port1`` pass on their way down. Of the 440 nets in its crowded gcells,
80 were data buses and about 110 ran between a scoreboard macro and its
logic. That logic had been placed in the channel, east of macros whose pins
face west, so its wires crossed the macros on M6. The first response pins,
ordered by name, lay at the die's south-west corner, and ``rsp_credit`` to
the enable flop of the data gate missed by 43.2 ps after the clock tree.

Trial 4 turned the scoreboards to face the partition and put the valids,
readies and credits next to the clock. The entry lookups then crossed the
column instead, M6 overflowed and hold failed. Trial 5 moved the
scoreboards to the west column, which cleared the crossing but spread each
scoreboard's own logic across the band (``check_entry`` to ``drop`` missed
by 54.9 ps) and left the scan pins at the far end of the edge.

Trial 6 kept the scoreboards in the east column, facing west, and derived
the strip from the ratio below a row of buffer macros, 3.9 um wider than
before. The scan pins moved next to the clock, and the data buffer's
macros face the foot of the channel. Timing closed, but at a density of
0.60 the cells packed beside ``u_port1`` and ``u_port2`` again, and the
rows below the stack stayed empty. Trial 7 placed at 0.56 on the wider
strip, which spread the cells into the rows below the strip and cut the
overflow to 114, against 131 for trial 1 and 102 for the floorplan that
this one replaces.

Detailed routing of trial 7 left 343 violations, nearly all at the east face
of ``u_ram0``, the one buffer macro that is mirrored. Trial 8 turned all
four to face west below the stack, and then ``u_ram0`` and ``u_ram2`` failed
while ``u_ram1`` and ``u_ram3`` routed. A register file's pins are squares
of 24 nm on M4 at its edge. Every macro that failed had the centre of an M5
track inside its pins (the tracks lie at 12 nm plus multiples of 48 nm), and
none that routed had. The router then takes the pin from above, at the edge
of the macro's obstruction. The macro script now moves each register file by
whole sites until its pins lie midway between two M5 tracks. In trial 9 the
spacing faults at the pins were gone, and what was left lay in the crowded
gcells beside the scoreboards. Trial 10 combines the pin alignment with the
buffer row of trial 7.

Trials 8 and 9, and trials 7 and 10, differ only by moves of at most
0.4 um of the register files, and their figures differ by up to 55 tracks
of overflow and 23 ps of setup at global routing. Differences of that size
between trials are noise, not gains.

Floorplan check
---------------

The orientation rule of the floorplan check judged each register file
against the mean position of all the top's logic. With the logic spread
over the whole height that position says little about one macro, so each
register file is now judged against the cells on its own signal nets. The
rule failed six macros of trial 3, whose logic lay on the far side of
their pins, and passed the floorplan that this one replaces and trials 6
to 9.

Chosen floorplan
----------------

The floorplan of trials 10 and 11 is kept. Its die is 135.86 by 374.76 um,
50,916 um2 and 2.76 times as tall as wide. Setup and hold close at global
routing and after detailed routing, which left no violation, and the clock
report passes. The floorplan check passes on the placed design of trial 11:

::

  ok    outline      die 135.86 x 374.76 um, height over width 2.76, target 3 within 10% (2.7 to 3.3)
  ok    orientation  14 of 14 register files have their pins toward the logic
  ok    partitions   4 partitions stacked on the east edge, channels of 12 um at most
  FLOORPLAN CHECK PASSED

Sign-off of trial 10 with ``--only slack,electrical`` passed slack in all
42 items (setup +19.5 ps, hold +5.9 ps) and failed electrical in 6 of
13 items, all on one net:

::

  fail slew/func/SS: 7 pins over; worst u_clocking.u_cfg_clock_mux.u_select_inv/A 1.065 ns (at most 0.32), ...

``scan_mode`` ran unbuffered from its west pin to the clock mux of the
configuration clock and to all four partitions. It is held by case
analysis, so no repair buffers it, and in the floorplan that this one
replaces timing repair had buffered it only by chance. It now takes a
trunk of buffers of its own, built as for ``scan_en`` (trial 11, the same
floorplan).

On trial 11 both passed:

::

  PASS  electrical   13 of 13 items passed, 382 s
  PASS  slack        42 of 42 items passed, 384 s
  figures: period_ns=1 setup_slack_ns=0.040764 hold_slack_ns=0.010092

The bump feed points of the sign-off configuration were written again from
this floorplan's M9 straps (455 points for each rail).

The layout checks of trial 11 (``--only placement,macros,grid,routing``;
the command has no item named floorplan) gave:

::

  PASS  placement    4 of 4 items passed, 34 s
  PASS  grid         7 of 7 items passed, 73 s
  PASS  macros       15 of 15 items passed, 112 s

The routing and IR lines of that run were not kept. The static IR drop of
this floorplan with the wider straps is given by the clean sign-off runs in
``runs/closure-signoff.rst``.

What was not reached
--------------------

Global routing of trial 11 still overflows by 134 tracks against the
adjusted capacity (all with free tracks), so the goal of no overflow is
missed, and detailed routing had to clear them. The overflow lies beside the
scoreboards of ``u_port1`` and ``u_port2``, where the data buses of the
upper ports pass the lower partitions' pins in the channel that the
scoreboards' wires cross. All four 256-bit buses meet at one register in
front of the buffer, so with the buffer below the stack that channel carries
up to three of them. The rows below the stack west of the channel hold the
buffer's register and output logic, but east of the channel they hold the
buffer's macros and little else, because the logic is drawn to the channel,
where the buses arrive.

The configuration fan-out to ``u_port3`` meets one cycle in trials 10 and
11, with 21.2 and 10.1 ps to spare at global routing (in trial 11 it is the
worst path), but missed by 8.8 ps in trial 7, which differs from trial 10
only by moves of the register files of at most 0.4 um, and by 7.1 ps in
trial 9:

::

  Startpoint: u_cfg_regs.timeout[3]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by cfg_clk)
  Endpoint: u_port3 (rising edge-triggered flip-flop clocked by clk)
                                -8.8   slack (VIOLATED)

The launching register runs on ``cfg_clk``, whose tree arrives some 460 ps
after the partitions' clock pin, and the configuration registers sit at the
AXI4-Lite pins, about 250 um north of ``u_port3``'s ``cfg_`` pins. The path
has no margin in this floorplan. A register stage on ``clk`` in front of
each partition's ``cfg_`` pins would take it off the one-cycle budget.
