Closure sign-off
================

This record covers the changes that closed the review findings, the new
floorplan and its power grid, and the clean ``make signoff`` of commit
``c1eec90`` that rebuilt both levels to GDS and ran each level's whole
sign-off and every one of the project's own checks.

Design fixes
------------

Three faults were fixed in the RTL, each with a directed run that failed on
the RTL before the fix and passes after it (``doc/design_review.rst``, rows
M5 to M7).

===== ============================================ ====================================================== ===========================
Row   Fix                                          Failing lines before the fix                           Run
===== ============================================ ====================================================== ===========================
M6    ``ack_hold`` holds a partition's ack reads   ``request 130 (ID 127, mask 00000400) in the ack        ``reset_during_ack_storm``
      after four refused reissue-read cycles       storm: error 2514 cycles after attempt 0, limit 167``
M5    counters, status and settings cross          ``DROPS2 read 0 counting edges up to 19502: 35,        ``config``
      between ``clk`` and ``cfg_clk`` only at      expected 34`` (20 errors)
      edges they do not share
M7    no reissue on a port whose link reset is     ``port 0 reissued entries 56 and 63 1 and 0 times      ``reset_link``
      in progress or still clearing                across its link reset``
===== ============================================ ====================================================== ===========================

M7 was found by a probe of the testbench while the directed case for
partition mutant 26 was written: the reset's clearing scan reached the
entry after the reissue unit had taken its request.

The fixes added 101 cells to the partition (16,726) and 313 to the top's
synthesized netlist, 46 of them flops.

Mutants
-------

============= ============================================================ ====================================
Mutant        Case                                                         Outcome
============= ============================================================ ====================================
top 12        reissue-count saturation, ``total >= count``                 equivalent: the compare is
                                                                           ``{sum[3:1], sum[0] | m} >= 2``, and
                                                                           ``x | 1 >= 2`` exactly when ``x >= 2``
top 8         time-out candidate cancelled by a restart of the same entry  survives; a command for an entry
                                                                           reaches a port only for a new life
                                                                           or after the top took that port's
                                                                           request, which stops the entry's
                                                                           time-out, so the race is not reached
                                                                           from the top (argued, not proved)
partition 26  ``candidate_free`` with a cancelled candidate                caught by the first version of the
                                                                           two-expiry phase of ``reset_link``
                                                                           and survives the final one (29 of 30 in the clean run)
============= ============================================================ ====================================

Floorplan and power grid
------------------------

The floorplan trials are recorded in ``runs/top-floorplan.rst``. The chosen
floorplan is 135.86 by 374.76 um, 2.76 times as tall as wide and 50,916 um2,
against the earlier 148.18 by 378.54 um (2.55 on the die, 56,090 um2).

Its first sign-off of static IR drop failed, because the register files now
stand in the die's corners:

::

  FAIL  ir           0 of 2 items passed, 1018 s
          fail drop/VDD: 2.245 % (at most 2), 15.7 mV at u_intake.g_bank[0].u_ram.u_macro (8.446, 356.592)
          fail drop/VSS: 2.2087 % (at most 2), 15.5 mV at u_databuf.u_ram3.u_macro (127.516, 20.64)

The cells beside the north-west intake macro dropped 7.1 mV, the macro
15.7 mV, so most of its drop lay in the few vias between its M4 supply pins
and the core's M5 straps, and the rest in M8 and M9. The register files now
have M5 straps of their own at half the pitch, joined to M6, and M8 and M9
are 2 um wide, the kit's largest. Run on its own, ``ir`` then passed with
1.63% (VDD) and 1.71% (VSS).

CI
--

CI took 17 minutes on the previous landing, most of it in routing the
partition only to write the views that the top's synthesis reads. The top
is now synthesized against views of the placed partition, and the sign-off
runs go beside the layout. A clean clone of ``a350847`` ran ``.ci/run`` in
9 minutes 23 seconds, with other runs on the machine.

DRC windows
-----------

The drc check runs its deck on a sample of windows, drawn by ``--seed``.
Further seeds ran on the final layouts, each in its own folder;
``scripts/drc_windows.py`` reads back which windows each run checked.

======================== ========== ====================== =======================
Run                      Level      Windows checked        Union so far
======================== ========== ====================== =======================
clean run (default draw) partition  36 of 64               36
``--seed 1``             partition  36                     54
``--seed 2``             partition  36                     59
``--seed 3``             partition  36                     61
``--seed 4``             partition  36                     64 (all)
clean run (default draw) top        107 of 532             107
``--seed 1``             top        107                    155
``--seed 2``             top        106 (107 drawn)        185
======================== ========== ====================== =======================

Every run passed with no violation outside the rules that stock blocks also
break. The partition's seeds ran on the layout of commit ``0222a44``, whose
DEF is identical to the clean run's, and the top's on a build of commit
``c1eec90`` at four threads, whose DEF is also identical to the clean
run's. Windows are told apart by where the layers of each clip overlap, on a
grid of 8 by 8 windows for the partition and 14 by 38 for the top, the
grids that hold each level's 64 and 532 windows. Two clips of the top's
second seed fell in one cell of that grid, so its count is one short.

Clean sign-off
--------------

``make signoff THREADS=6 SIGNOFF_ARGS=--record`` ran on a clean checkout
of commit ``c1eec90``. It rebuilt both levels from the RTL to GDS (about ten
minutes), then ran each level's whole sign-off and the project's own checks.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1353 s
           note: survivor 26 (all): rtl/helenium_port_timeout.sv:98: '!candidate_valid || candidate_cancel' stuck at 0, in the logic of u_timeout.candidate_free
   SIGNOFF PASS helenium_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

   PASS  ir           2 of 2 items passed, 1888 s
   PASS  mutants      2 of 2 items passed, 3827 s
           note: survivor 8 (all): rtl/helenium_port_timeout.sv:97: 'start_entry == candidate_entry' stuck at 0, in the logic of u_port3.u_timeout.candidate_cancel
           note: survivor 12 (all): rtl/helenium_response.sv:128: bit 0 of 'total + int'(bits[index])' stuck at 1 in 'total >= count', in the logic of u_response.reissues (Yosys's $ge, pin A, bit 0 of 4)
   PASS  drc          3 of 3 items passed, 3893 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS helenium: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================ ===================== ===================== ============================
Figure                           Before (runs 22, 23)  Partition / top       Limit
================================ ===================== ===================== ============================
setup, SS                        +3.9 / +89.3 ps       +16.0 / +85.3 ps      0
hold, worst                      +3.5 / +12.6 ps       +3.5 / +9.1 ps        0
static IR drop, worst rail       0.13% / 1.77%         0.14% / 1.71%         1% / 2%
die, um                          71.28 sq. /           71.28 sq. /           5,081 / 56,100 um2
                                 148.18 x 378.54       135.86 x 374.76
height over width, top die       2.55                  2.76                  2.7 to 3.3
placed cells                     23,129 / 59,221       23,383 / 60,195
power at TT, workload            9.24 / 155.1 mW       9.29 / 156.2 mW
mutants caught                   29 / 28 of 30         29 / 28 of 30         85%
================================ ===================== ===================== ============================

The project's own checks of the same run:

.. code-block:: text

   chain 8: 7539 flops, 0 of 64 bits wrong          (scan shift, top; every chain 0 of 64)
   chain 0: 2659 flops, 28 of 64 bits wrong         (the cut chain, which must fail)
   clock report: PASS                               (both levels)
   ok    outline      die 135.86 x 374.76 um, height over width 2.76, target 3 within 10% (2.7 to 3.3)
   FLOORPLAN CHECK PASSED                           (both levels)
   ok    slvt    60195 cells: LVT 57677, RVT 0, SLVT 2518 (4.2%, at most 25%)
   partition 0.14%, top 1.71%, total 1.84% of VDD, limit 3.0%
   trunk plan: PASS
   func   slow             90.2           -4.2  FAIL   (flat timing)
   shift  slow            386.1           -6.2  FAIL
   func   fast            299.1            2.4  PASS
   shift  fast            640.4            0.6  PASS
   FAIL func_slow: u_port0/u_clock_gate.u_icg is not on the clock net of u_port0/clk
   gate enables: FAIL
   xcheck: rtl passes

Flat timing misses hold at SS from ``req_data`` into the intake's slot
registers (six endpoints in func, eleven in shift). The top's own sign-off
times the same path at +19.8 ps. The two runs count the input delay from
clock references 7 ps apart (329.2 and 336.2 ps), which explains part of
the gap. The rest was not analysed. The miss stands in ``signoff/pending``.

The gate-enable report found each enable's slack positive (worst setup
136.3 ps) but failed on its own query: it takes a partition's gate to be at
the tap only where the gate's clock pin is on the partition's clock net,
and the final partition has its tree's root buffer between them. The query
now follows buffers from the gate back to the pin. Run again with that query on the same sign-off outputs, outside ``make signoff``, the report ends ``gate enables: PASS`` with the same slacks.


Not checked
-----------

- No ``signoff run --release`` has run: it compares the run's figures with
  a recorded one, and this run wrote the record.
- ``make handoff`` was not run on these layouts.
- The top's DRC windows not drawn by any run above are unchecked.
- Flat timing at TT was not run.
- Partition mutant 26 was caught by the first version of the two-expiry
  phase of ``reset_link`` in a run of the testbench alone, and survives the
  phase as committed; the cause was not looked into.
