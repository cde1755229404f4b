Top-level buffers on the link ports
===================================

In the first placement of the top, the worst path that was no constraint
issue ran from a link input straight into its partition:

.. code-block:: text

   Startpoint: p3_rx_data[2] (input port clocked by p3_lnk_clk)
   Endpoint: u_port3 (rising edge-triggered flip-flop clocked by p3_lnk_clk)
                  350.0  350.0 ^ input external delay
        1   5.2   62.5  430.1 ^ max_length28102/Y (BUFx2_ASAP7_75t_L)
        ...
        1   5.9   36.9  679.0 ^ input1929/Y (BUFx2_ASAP7_75t_SL)
        ...
        1  14.2   62.9  952.4 ^ load_slew29482/Y (BUFx2_ASAP7_75t_L)
                  18.4  970.8 ^ u_port3/rx_data[2] (helenium_port)
                        -145.7   slack (VIOLATED)

The port sits 2.1 um from the partition pin that it feeds, but the stock
flow gives every port a buffer. The partitions fill the east edge and the
core margin beside them has no rows, so the buffer was placed tens of
microns away in a channel, and the repair then added twelve buffers to
reach it and come back.

A port that meets only partition pins now loses its top-level buffer right
after global placement (``flow/helenium/port_buffers.tcl``). The partition
has its own buffer just inside its edge, so the net from the port is a
straight 2 um wire. Ports that also reach the top's logic, such as
``rst_n``, keep their buffer.

=========================================== =========== ===========
Top, ENTRIES 128                            Before      After
=========================================== =========== ===========
port buffers removed                        0           2,362
worst slack on ``pN_rx_data``, ns           -0.146      met
worst slack, ns                             -0.181      -0.217
total negative slack, ns                    -180.3      -114.6
=========================================== =========== ===========

The worst slack was then set by ``scan_en``, which the functional
constraints time at 400 ps to the SE pin of every scan flop. Whether sign-off
accepts a partition pin in place of a buffer at such a port is not checked
yet.
