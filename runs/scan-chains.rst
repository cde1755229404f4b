Scan chains stitched by location
================================

The scan swap leaves every scan flop with its scan input looped back to its
own output, and the RTL ties the scan outputs low. The chains are now
stitched right after global placement (``flow/scan_stitch.tcl``). Each scan
flop is put on the chain of its clock tree, found by following its clock net
back through buffers and clock gates to a port or a clock mux: the
partition's core tree on chain 0 and its link tree on chain 1, the top's
core tree on chain 8 and its divided configuration clock on chain 9. A flop
on any other tree stops the flow. The synchronizer flops stay plain, so no
chain passes through or ends on one. Within a chain the flops are taken
in columns of 2.16 um, out from the scan input pin through the flops above
it and back below it, snaking up and down each column. The tie cell on the
scan output is removed and the last flop drives the port.

================ ===== ======= ===========================================
Level            Chain Flops   Ports
================ ===== ======= ===========================================
helenium_port    0     2,659   ``scan_in[0]``, ``scan_out[0]`` (``clk``)
helenium_port    1     1,806   ``scan_in[1]``, ``scan_out[1]`` (``lnk_clk``)
helenium         8     7,493   ``scan_in[8]``, ``scan_out[8]`` (``clk``)
helenium         9     55      ``scan_in[9]``, ``scan_out[9]`` (``cfg_clk``)
================ ===== ======= ===========================================

At the top, chains 0 to 7 pass straight through the four partitions, two
to each.

Shift simulation
----------------

``scripts/scan_shift.sh`` shifts a random pattern through every chain of a
netlist in the simulator, from X, with the kit's cell models renamed for the
LVT and SLVT cells, ``scan_mode`` and ``scan_en`` high and the clock at
10 ns. Every scan flop passes on the complement of what it holds, so a chain
of odd length returns its input inverted. The bench compares 64 bits after
each chain has filled. On the stitched placed partition both chains
returned all 64 bits. With the scan input of one flop tied low in a copy of
the netlist (``tests/cases/scan_chain_cut.sed``) the check failed as it
should:

.. code-block:: text

   chain 0: 2659 flops, 28 of 64 bits wrong
   chain 1: 1806 flops, 0 of 64 bits wrong
   ERROR: tests/scan_shift_check.sv:54: SCAN FAIL: 1 chains broken

``make scan-shift`` runs both levels on the routed netlists and the cut
partition, which must fail.
