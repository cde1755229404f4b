Release 1.1
===========

Release 1.1 is commit ``acfab71``, the frozen design of ``b49e09b`` with
ECO 1 (``runs/eco-1.rst``). This record covers its release run and the DRC
windows checked on its top.

Release run
-----------

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran on a clean checkout of
``acfab71`` with an empty build folder and exited 0 after 6,989 s. It
rebuilt the partition and the frozen top to GDS, checked the frozen top's
final DEF against the checksum of run 51's, applied the ECO patch, ran the
ECO stage and its final stages, and then ran the sign-off of the partition
and of the ECO level with the release bars, and every own check on the
layouts that ship. The final DEF of the partition is that of runs 46 and 50,
and that of the ECO level is that of run 56, by checksum. Every figure of
both reports equals that of runs 50 and 56, the simulator's run time aside.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS helenium_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 386 s
   PASS  drc          3 of 3 items passed, 3316 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS helenium_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   chain 8: 7539 flops, 0 of 64 bits wrong          (every chain of both levels 0 of 64)
   chain 0: 2659 flops, 28 of 64 bits wrong         (the cut chain, which must fail)
   FLOORPLAN CHECK PASSED                           (both levels)
   ok    slvt    60785 cells: LVT 57222, RVT 0, SLVT 3563 (5.9%, at most 25%)
   partition 0.14%, top 1.71%, total 1.84% of VDD, limit 3.0%
   trunk plan: PASS
   flat timing: PASS
   gate enables: PASS
   xcheck: rtl passes

These are runs 57 and 58 of the run table. Flat timing, from the same run:

===== ======== =============== ==============
Mode  Corner   Setup WNS, ps   Hold WNS, ps
===== ======== =============== ==============
func  SS       +59.6           +27.1
func  FF       +285.0          +7.7
shift SS       +337.6          +27.6
shift FF       +621.4          +5.2
===== ======== =============== ==============

``make handoff`` then built the hand-off views from the run's outputs
(``doc/integration.rst``).

DRC windows
-----------

Sign-off's DRC runs the deck on a draw of the die's 10 um windows. Seeds 1
to 6 were run with ``--only drc``, each in a folder of its own, on the
working build's layout of the ECO level, whose DEF has the checksum of the
release run's. ``scripts/drc_windows.py`` reads back the windows of each:

.. code-block:: text

   release run (run 58): 107 windows, 107 of 532 so far
   seed 1 (run 59):      106 windows, 154 of 532 so far
   seed 2 (run 60):      107 windows, 185 of 532 so far
   seed 3 (run 61):      106 windows, 207 of 532 so far
   seed 4 (run 62):      105 windows, 225 of 532 so far
   seed 5 (run 63):      105 windows, 239 of 532 so far
   seed 6 (run 64):      106 windows, 247 of 532 so far

Every run passed. The draws overlap more than random ones would, so each
further seed adds fewer windows, and 285 of the top's 532 windows are still
unchecked on this layout. Seeds 7 and 8 were started and stopped unfinished
at the end of the session. The partition's layout is unchanged, and all 64 of
its windows were checked on release 1.0.

Later, on the same layout rebuilt by the ``make signoff`` of run 78 (DEF
checksum ``c4a01c7b...``), seeds 1 to 6 were run again and drew the same
windows, and seeds 7 to 16 added 97 more (runs 80 to 90), all passing:

.. code-block:: text

   seed 7 (run 80):      107 windows, 266 of 532 so far
   seed 8 (run 81):      107 windows, 276 of 532 so far
   seed 9 (run 82):      106 windows, 289 of 532 so far
   seed 10 (run 83):     107 windows, 299 of 532 so far
   seed 11 (run 84):     106 windows, 312 of 532 so far
   seed 12 (run 85):     106 windows, 322 of 532 so far
   seed 13 (run 87):     107 windows, 327 of 532 so far
   seed 14 (run 88):     106 windows, 332 of 532 so far
   seed 15 (run 89):     106 windows, 338 of 532 so far
   seed 16 (run 90):     105 windows, 344 of 532 so far

188 of the top's 532 windows are still unchecked.

Not checked
-----------

- 285 of the top's 532 DRC windows.
- The frozen top's own sign-off was not run again. It stands from runs 50
  and 51, and the release run checked that the frozen top's final DEF is
  the one those runs signed off.
- Flat timing at TT, and top timing models at TT.
