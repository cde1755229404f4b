Timing repair during and after global placement
===============================================

With the placer's timing-driven mode at its defaults, the placer repairs
timing while it spreads the cells. At the top this left some 21,600 buffers
named ``rebuffer*``, a quarter of the level's cells, and strung chains of
forty of them on wide selects, such as the valid bit that selects the
256-bit beat in the data buffer:

.. code-block:: text

   Startpoint: u_port0 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_databuf.beat_data[160]$_DFF_P_
        1   4.6   27.0  128.5  128.5 v u_port0/dat_valid (helenium_port)
        1   1.3   15.6   50.8  358.0 v rebuffer19001/Y (BUFx2_ASAP7_75t_SL)
        ...
        3   1.8   17.0   52.5 1632.4 v rebuffer5252/Y (BUFx2_ASAP7_75t_SL)

The same RTL gave a worst slack from -0.18 to -0.57 ns at the top from one
small change to the next, and -1.38 ns at 64 entries, always on such a
chain. Turning the placer's repair off alone left the paths unrepaired at
-0.60 ns. Removing the chains from a placed top and repairing afresh met
timing, which the flow now does: global placement stays timing-driven but
keeps the netlist as it is (``GPL_KEEP_OVERFLOW = 0``), and setup is repaired
once the cells are placed and the design rules mended
(``flow/repair_timing.tcl`` after the resize step).

================================= ============ ============ ============
ENTRIES 128                       Placer       No repair    Repair after
                                  repair                    placement
================================= ============ ============ ============
top, worst slack, ns              -0.565       -0.601       met
top, total negative slack, ns     -72.59       -342.98      0
top, cells placed                 88,042       76,188       80,877
top, SLVT share                   7.7%         5.2%         11.7%
partition, worst slack, ns        -0.096       -0.104       -0.004
partition, cells placed           21,022       20,785       20,823
================================= ============ ============ ============

The columns come from consecutive runs while the RTL was still moving, so the
top's netlist differs by up to 150 cells between them. Timing here is at
placement with ideal clocks, SS corner, 5% derates and 30 ps setup
uncertainty, on the partition's placed abstract. Hold was not repaired at
this stage.
