Top sign-off
============

The whole sign-off of the top ran on the layout with the port buffer column
(run 16), with the routed partition as a hardened block through its own
views, GDS and LEF.

Passed
------

placement, size, design, grid, equiv, bench, parasitics, electrical, slack
(42 items, every mode and corner), corners, coverage, rtl, macros, lvs,
power, routing, clocks, exceptions, sdc, mutants, drc and goals, 23 in all.
The run ended ``SIGNOFF FAIL helenium (not signed off): 23 passed; failed:
gatesim, structure, crossings, ir, constrained; open: levels``. Its figures,
written to ``runs/signoff.csv``, include setup +69.7 ps, hold +13.3 ps and
155 mW for the workload.

Failed
------

.. code-block:: text

   FAIL  structure    4 of 6 items passed
           fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": axi_bresp[0], axi_bresp[1], axi_rresp[0], axi_rresp[1]
           fail unread_input: 62 unread inputs not listed under [[allow]] what = "unread_input": axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1], axi_wdata[16] and 57 more
   FAIL  crossings    2 of 3 items passed
           fail reset/rst_n: p0_lnk_rst_n reaches u_port0.lnk_rst_n, which is no flip-flop, ...
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 7.9623 % (at most 2), 55.7 mV at u_intake.g_bank[0].u_ram.u_macro (6.34, 219.936)
           fail drop/VSS: 9.2207 % (at most 2), 64.5 mV at u_databuf.u_ram3.u_macro (6.34, 185.04)
   FAIL  gatesim      20 of 24 items passed
           fail synth/test=reissue: fails from seed1, seed2, seed3, ones: BENCH FAIL: 47 errors in run reissue
           fail synth/test=backpressure: fails from seed1, seed2, seed3, ones: BENCH FAIL: 50 errors in run backpressure
   FAIL  constrained  18 of 19 items passed
           fail clock/shift: 4 register clock pins have no clock: u_port0/lnk_clk, u_port1/lnk_clk, u_port2/lnk_clk, u_port3/lnk_clk

Causes and what followed
------------------------

The constant outputs and unread inputs follow the interface: every AXI4-Lite
response is OKAY, address bits 1:0 are ignored, no writable field lies above
bit 15 and request bits 95 to 56 are reserved. They are now listed under
``[[allow]]`` with those reasons.

At the top the partitions are black boxes, so the reset pins reach their
pins and not a synchronizer. The resets that enter a partition are now
listed as scheme ``other``, since the partition's own sign-off checks its
synchronizers.

In shift the partitions' link flops run on ``clk`` through the clock mux
inside them, which the partition's timing view does not carry, so its link
clock pins had no clock. The shift constraints now make the link clock
ports further sources of ``clk``.

The static drop was 5.6% on average over the cells of VDD, with the best
cell 26 mV down, so most of it lies in the upper grid between the bumps and
not at the macros where the worst figure was read. The workload draws
155 mW, about 3.1 W/mm2 of the die, of which the four partitions take
37 mW and the register files, as the specification counts them, 25 mW. Each bump was given as a
single point on its M9 strap, which is thin. The bumps are now given as five
points along the strap across a 16 um pad. Denser M8 and M9 straps (25 um
to 12.5 um apart) are the next step if the drop still exceeds 2%.

The two failing gate-level runs fail alike on the synthesized netlist and on
the final one, from every start, while the same runs pass on the RTL and
both netlists are proved equal to it. The layout is not the cause, and the
runs are left to the testbench and the RTL.

Checks run again
----------------

``--only structure,crossings`` on the same layout, with the entries above:

======================= ================== ==================
Check                   Whole run          Run again
======================= ================== ==================
structure               4 of 6             6 of 6
crossings               2 of 3             4 of 4
======================= ================== ==================

The first version of the crossing entry left ``p*_lnk_rst_n`` in the reset
entry too, which then matched nothing and failed. Those resets now stand in
the ``other`` entry alone.

What was not run
----------------

The constrained check with the new shift constraints had not finished when
the session ended, and the IR drop with the new bump points was not run. Both
stand in ``signoff/pending`` with the whole run's figures, as do the failing
gate-level runs and the partition's mutant score, which keeps the top's
levels check open.
