Placed timing at 96 entries
===========================

Both levels were placed with ``ENTRIES`` at 96, at the SS corner with ideal
clocks, 5% derates and 30 ps setup uncertainty, the top on the abstract of
the placed partition. Both meet setup at placement, with 45 ps and 51 ps to
spare.

=============== ============ ========= ========== ========= ============ =========
Level           Worst, ns    TNS, ns   Hold, ns   Overflow  Cells placed Area, um2
=============== ============ ========= ========== ========= ============ =========
helenium_port   +0.045       0         +0.035     0.099     20,285       3,034
helenium        +0.051       0         +0.012     0.099     66,255       34,144
=============== ============ ========= ========== ========= ============ =========

Cells placed count taps and the buffers of repair, but not the macros or the
partitions at the top. The top's area includes its four partitions and
fourteen macros. Hold is read on ideal clocks and is not yet repaired.

Worst paths
-----------

Logic is the delay of the gates that compute, buffers that of the cells that
repair added for load and length, and wire that of the wires themselves, all
in ps.

Partition:

====== ========================== ==================================== ===== ===== ===== ====== ==================================
Slack  From                       To                                   Logic Buf   Wire  Length Cause
====== ========================== ==================================== ===== ===== ===== ====== ==================================
+45    ``cfg_timeout[10]``        ``u_timeout.count[14]``              263   24    9     7 um   logic: a compare of a static
                                                                                                setting that arrives at 600 ps
+60    ``cfg_timeout[10]``        ``u_timeout.tick``                   248   24    8     7 um   the same compare
+115   ``scan_en``                ``u_receive.dat_data[32]`` SE        0     166   26    92 um  fanout of the scan enable
+117   ``scan_en``                ``u_transmit_write.storage[310]`` SE 0     178   18    76 um  fanout of the scan enable
+133   ``scan_en``                ``u_timeout.rty_entry[4]`` SE        0     146   28    14 um  fanout of the scan enable
====== ========================== ==================================== ===== ===== ===== ====== ==================================

Top:

====== ================================= =============================== ===== ===== ===== ====== ==================================
Slack  From                              To                              Logic Buf   Wire  Length Cause
====== ================================= =============================== ===== ===== ===== ====== ==================================
+51    ``u_cfg_regs.drop_pulse[0]``      ``u_cfg_regs.drops[0][31]``     791   0     44    14 um  logic: the carry of a 32-bit
                                                                                                    counter, 31 gates
+53    ``u_cfg_regs.drops[1][0]``        ``u_cfg_regs.drops[1][31]``     792   0     38    16 um  the same counter of port 1
+55    ``u_cfg_regs.drop_pulse[2]``      ``u_cfg_regs.drops[2][31]``     773   0     46    22 um  the same counter of port 2
+56    ``u_cfg_regs.reissue_pulse[2]``   ``u_cfg_regs.reissues[31]``     709   66    43    45 um  the reissue counter
+57    ``u_port1`` output                ``g_scoreboard[1]``             361   301   95    73 um  logic behind the partition's
                                         ``.check_received``                                        155 ps output, and the buffers
                                                                                                    of a wide fanout
====== ================================= =============================== ===== ===== ===== ====== ==================================

No path through a register-file macro is among these; at 128 entries the
worst into a macro was the data buffer's read enable at +180 ps. The scan
enable drives a tree of about 800 buffers at the top.

Constraint findings
-------------------

The placed-design check fails on endpoints that no constraint reaches, so
``ci-flow`` stops there until the constraints cover them:

- ``u_core_control.u_link_reset_sync.stage1`` in the partition, whose data
  input is the port ``lnk_rst_n``. The port has no input delay, so its
  delay bound never starts a path. At the top the same shows on the
  partition pins ``rst_n`` and ``lnk_rst_n``.
- ``axi_clk`` and ``scan_out[0]`` to ``scan_out[7]`` at the top.
- In the top's shift mode, 2,076 partition outputs on the link clocks,
  because the partition's timing view is written for the functional mode
  alone.
