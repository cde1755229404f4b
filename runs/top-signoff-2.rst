Second top sign-off
===================

The first whole run of the top (``runs/top-signoff.rst``) failed on static
IR drop, gate-level simulation and the shift clock of the partitions' link
pins, with the partition's run still open. This record covers the runs that
closed those items, on the floorplan of ``runs/top-aspect.rst``.

Partition
---------

The partition's whole run was repeated on a layout rebuilt from the same
commit, with the testbench that catches 29 of its 30 mutants:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 2006 s
   PASS  drc          3 of 3 items passed, 2046 s
           note: the deck ran on 36 of the die's 64 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2109 s
           note: survivor 26 (all): rtl/helenium_port_timeout.sv:98: '!candidate_valid || candidate_cancel' stuck at 0, in the logic of u_timeout.candidate_free
   SIGNOFF PASS helenium_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Static IR drop
--------------

The top's M8 and M9 straps were 1.6 um wide and 25 um apart for each rail,
and each bump fed one point of one strap. The kit allows no M8 or M9 wider
than 2 um, so the straps now stand 6 um apart for each rail, and each 16 um
bump feeds every strap of its net under its pad at five points
(``scripts/bump_sources.py``). The bumps stand on a 25 um checkerboard, 50 um
apart for each rail, as before.

=================================== =================== =================
Run                                 VDD                 VSS
=================================== =================== =================
first floorplan, 25 um straps       7.96%               9.22%
first floorplan, 6 um straps        1.48% (worst rail)
floorplan 2.56 : 1, 6 um straps     1.77% (worst rail)
=================================== =================== =================

The limit is the top's share of 2%. The power of the workload is 155 mW in
the last run, of which the register files and partitions take 136 mW as the
specification and their own runs count them.

Gate-level simulation
---------------------

The failures of ``reissue`` and ``backpressure`` on the netlists did not
come back. The rebuilt synthesized netlist has the same 37,869 cells as the
failing one, and both runs pass on it and on the final netlist from every
start. The ports of the RTL and the netlist were compared cycle by cycle
for seed 1 of both runs and were equal after reset. The bench was being
changed while the first whole run compiled it twice, so that run most likely
simulated a bench that was half edited. That cannot be shown now, since its
files are gone. Both runs have passed on the netlists in every whole run
since.

Shift clocks of the link ports
------------------------------

The partitions' timing views are written in ``func``, where their link flops
hang on the link clock pin. In ``shift`` their own mux gives those flops
``clk``, about 300 ps later than the link clock pin at SS. With the link
clock ports as bare sources of ``clk``, the flit ports and link chains
launched too early:

.. code-block:: text

   fail output_hold/shift/SS: -0.18211 ns (at least 0), u_port0/tx_data[92] to p0_tx_data[92]; 1037 of 1415 endpoints miss

Counting those ports from the partitions' link clock pins fixed hold but broke
the specification's shift budgets, which count from the mean arrival of the
core tree:

.. code-block:: text

   fail input_delay/shift: p0_rx_data[0], ... : [-0.3138, 1.686] ns against the mean clock arrival at SS (min at most 0, max at least 2)

The partition's views step now measures, at each corner, how far behind its
clock pin the link flops are in shift (``flow/shift_latency.tcl``). The top's
shift constraints give each link clock port a copy of ``clk`` whose source
latency is the arrival at the partition's clock pin plus that latency, and
every port keeps its budget against the mean arrival. A source latency set
on the ports themselves was refused by sign-off:

.. code-block:: text

   fail read/shift: p0_lnk_clk, p1_lnk_clk, p2_lnk_clk and 1 more: set a source latency on the clock, not on a pin or port

so the copies are clocks of their own, which the top's configuration holds
to the period and uncertainty of ``clk`` in shift.

=========== =================== =================== ===========================
Corner      early, ps           late, ps            flops
=========== =================== =================== ===========================
SS          139.9               167.3               1,826
TT          103.6               122.9               1,826
FF          83.4                98.3                1,826
=========== =================== =================== ===========================

With the latency on the ports, shift slack passed at SS, TT and FF
(``slack 42 of 42``) in a run of the timing group on the routed top of the
whole run below. With the copies of ``clk``, the early check of the
synthesized top passes ``sdc`` (26 of 26); the clean rebuild repeats every
check.

Whole run on the 2.56 : 1 floorplan
-----------------------------------

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 8 (all): rtl/helenium_port_timeout.sv:97: 'start_entry == candidate_entry' stuck at 0, in the logic of u_port3.u_timeout.candidate_cancel
           note: survivor 12 (all): rtl/helenium_response.sv:128: bit 0 of 'total + int'(bits[index])' stuck at 1 in 'total >= count', in the logic of u_response.reissues
   PASS  drc          3 of 3 items passed, 4176 s
           note: the deck ran on 114 of the die's 570 windows; --seed draws others
   FAIL  sdc          24 of 26 items passed
   FAIL  levels       1 of 2 items passed
           fail pending/*: nothing fails under the pending row helenium:levels: remove the row
   FAIL  record       18 of 21 items passed
   SIGNOFF FAIL helenium (not signed off): 27 passed; failed: sdc, levels, record

The sdc failure is the budget shown above, made before the latency fix. The
levels and record failures are a stale pending row and the figures of the
old floorplan in ``runs/signoff.csv``. Setup is +89.3 ps at SS and hold
+13.4 ps at FF, over 59,221 placed cells of the top (104,318 logic cells over
both levels, as sign-off counts them).

Not caught: mutant 12 forces bit 0 of one of the sums that saturate the
response's reissue count, and it is not known which of the three compares
(at least one, two or three ports) it hits. The bench checks every
response's count against the reissues seen on the links, so no run reached
a mix of reissues that tells the mutant apart. Mutant 8 needs a two-cycle race
in the time-out's candidate that no run sets up. DRC ran on a sample of
windows at both levels.

Clean rebuild
-------------

``make signoff`` rebuilt both levels from a clean checkout of ``ce5e509``.
The partition's run passed. The top's run was stopped once its constraint
fault above was known, and was made again whole, on the same layout, with the
shift constraints of ``7fe2d81``; the layouts of both levels were the same,
component for component and net for net, as those of the runs above.

.. code-block:: text

   SIGNOFF PASS helenium_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   PASS  slack        42 of 42 items passed
   PASS  sdc          26 of 26 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS helenium: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's figures: setup +89.3 ps at SS, hold +12.6 ps, static drop 1.77%,
155 mW for the workload, 59,221 placed cells. The scan shift through every
chain, the clock report, the floorplan check of the top, the SLVT check and
the four-state reset check passed on the rebuilt layout; flat timing passed
on the sign-off outputs of the identical layout in the working tree.

Flat timing
-----------

``make flat-timing`` links the top's final netlist with the four partitions'
netlists and each level's extracted SPEF, one OpenSTA session for each mode
and corner. Three choices differ from sign-off's own sessions. OpenSTA runs
standalone, because OpenROAD keeps the partition instance names only with a
hierarchical link, which left 2,505 boundary drivers unannotated. The
sequential libraries are read from a copy without the condition on the clock
gate's fall arc, which otherwise disables the gate's clock arc once
``scan_en`` is held and leaves every gated register unclocked in shift. The
partition pins that the shift constraints name are mapped to the leaf pins
behind them.

=========== ====== =============== ==============
Mode        Corner Setup WNS, ps   Hold WNS, ps
=========== ====== =============== ==============
func        SS     +72.0           +5.3
func        FF     +285.2          +8.4
shift       SS     +366.4          +6.0
shift       FF     +638.1          +3.7
=========== ====== =============== ==============

Hold inside the partitions is within 1.5 ps of each partition's own run. At
the top, flat hold is 17.7 ps below the top's sign-off at SS on the same
path, because the mean clock arrival that the port budgets count from then
includes the partitions' registers. With the link ports counted from the
partitions' link clock pins (commit ``8428f2f``), flat shift had missed hold
by 228.5 ps on 7,212 link-port endpoints, which the partitions' views hid.
The TT corner was not run.
