Helenium-SBC constraints
========================

Helenium-SBC is timed in two modes at both levels. In ``func`` the core clock
runs at 1.0 GHz, the configuration clock at half that, and each link port on
its own asynchronous 1.0 GHz clock. In ``shift`` the core pin clocks every
register at 100 MHz. The constraints are in ``constraints/``, one file for
each level and mode:

========================================= =========== ======
File                                      Level       Mode
========================================= =========== ======
``constraints/helenium.func.sdc``         top         func
``constraints/helenium.shift.sdc``        top         shift
``constraints/helenium_port.func.sdc``    partition   func
``constraints/helenium_port.shift.sdc``   partition   shift
========================================= =========== ======

Times are in picoseconds and loads in femtofarads, the units of the ASAP7
libraries. The same files serve synthesis, the layout flow and sign-off.

Clocks
------

================= ================================== ======== ===========================
Clock             Source                             Period   Relation
================= ================================== ======== ===========================
``clk``           port ``clk``, west edge            1000     reference
``cfg_clk``       output of the clock buffer after   2000     generated from ``clk``,
                  the divider and its test mux                timed both ways
``axi_clk``       port ``axi_clk``, north edge       2000     ``cfg_clk`` forwarded
``p0_lnk_clk`` to ports on the east edge             1000     asynchronous to ``clk``
``p3_lnk_clk``                                                and to each other
``lnk_clk``       partition port ``lnk_clk``         1000     asynchronous to ``clk``
================= ================================== ======== ===========================

The partition has ``clk`` and ``lnk_clk`` only. In ``shift``, ``clk`` has a
period of 10,000 and clocks every register at both levels.

The partition's timing views are written in ``func``, where its link flops
hang on the ``lnk_clk`` pin, and carry no path through its clock mux. In
``shift`` the top therefore gives each link clock port a copy of ``clk``
(``p0_lnk_clk`` to ``p3_lnk_clk``, period 10,000, rising at 0), whose source
latency is the arrival at the partition's ``clk`` pin plus the partition's
own latency from that pin to its link flops. Sign-off takes a source latency
only on a clock, so the copies are clocks of their own, timed against
``clk`` as one clock. The partition's views step measures that latency at each corner and
writes it beside the views (``helenium_port_CORNER.shift_latency``), and the
top's shift file reads the one of the corner being timed. At SS it is
139.9 ps early and 167.3 ps late.

Every clock has 30 of setup and 10 of hold uncertainty. Cells and nets are
derated by 5% early and late. The register files have a typical view only,
so their delays and checks are derated by 10%, and every figure that rests on
them is an estimate. Every input is driven by ``BUFx4_ASAP7_75t_L``, clock
ports included. Every output drives 4 fF, and the AXI4-Lite outputs 10 fF.

Port delays count from the mean clock arrival at the block's registers,
because the neighbours are balanced to the same source latency. Each file
takes its reference from ``at_mean_arrival`` of the sign-off helper. Before
the clock tree this gives the ideal clock. The flow reads the file again
after the tree with ``::clock_tree_built`` set to 1, and the delays then
count from the register nearest the mean arrival at every corner.

Modes
-----

================ =============== ================= ========================================
Port             ``func``        ``shift``         Effect
================ =============== ================= ========================================
``scan_mode``    0               1                 every clock mux selects its functional
                                                   clock, or ``clk`` in shift
``scan_en``      timed input     1                 in shift, every regional gate is held
                                                   open
================ =============== ================= ========================================

``scan_en`` keeps no constant in ``func``. It is timed as an input on
``clk``, with the budget given below, so that the scan paths get their hold
repair in the layout flow.

Top-level budgets
-----------------

The budgets of the request, response, link and AXI4-Lite ports are the
specification's.

============================================ ============== ========= ========== ==========
Ports                                        Clock          Input     Output     Minimum
============================================ ============== ========= ========== ==========
``req_``, ``rsp_``                           ``clk``        400       400        0
core chains                                  ``clk``        400       400        0
``scan_en``                                  ``clk``        100                  0
link chain of ``u_portN``                    ``pN_lnk_clk`` 400       400        0
AXI4-Lite ``axi_`` (not ``axi_clk``)         ``cfg_clk``    1000      1000       0
``pN_tx_``, ``pN_rx_``                       ``pN_lnk_clk`` 350       350        0
every port but clocks and mode pins, shift   ``clk``        2000      2000       0
============================================ ============== ========= ========== ==========

``scan_en`` gets 100 in ``func`` because its one-period bound into the
partitions' link flops, given under Exceptions, has to cover the trunk across
the top and the partition's own tree.

Each partition has a core chain and a link chain, and the top has two chains
of its own. The chain of bit ``k`` of ``scan_in`` and ``scan_out`` is:

========= ==============================
Bit       Chain
========= ==============================
``2N``    core chain of ``u_portN``
``2N+1``  link chain of ``u_portN``
8, 9      the top's own chains
========= ==============================

A link chain's ports are timed on its link clock in ``func``, so that scan
data never crosses between clocks. Only ``scan_en`` reaches both clocks.

Partition budgets
-----------------

The partition is hardened once and placed four times in the top, so its
west budgets are the top's share of each path between a register in the
strip and one in the partition. A path has 970 of the 1000 period after
setup uncertainty. The top's share is estimated from the floorplan at the
slow corner with derates: about 100 of clock to output, about 1 per um of
buffered wire on M4 and M5, and 55 of register file setup or hold.

================================== ====== ======== ======= ==========================================
Ports                              Dir    Budget   Minimum Top's share
================================== ====== ======== ======= ==========================================
``snp_``, ``gate_en``,             in     300      0       registers at the partition edge of the
``dat_gnt``, ``rty_ready``,                                strip: clock to output and 50 um of wire,
``rty_clr``, ``rty_clr_entry``                             with 100 left for placement
``cfg_timeout``                    in     600      0       the TIMEOUT register near the north edge,
                                                           up to 350 um from ``u_port3``
``scan_en``, ``scan_in``           in     600      0       400 at the top's pin (100 for
                                                           ``scan_en``) and about 200 um to the
                                                           partition, ``scan_in[1]`` on ``lnk_clk``
``ack_entry``, ``ack_valid``       out    240      -55     the scoreboard's read port beside the
                                                           partition: 55 of setup and 185 for the
                                                           address mux and 40 um of wire
other ``ack_`` but ``ack_lnk_rst`` out    240      0       the scoreboard's registers beside the
                                                           register files
``snp_ready``, ``ack_lnk_rst``,    out    500      0       the intake, the grant arbiter, the
``dat_``, ``rty_valid``,                                   mid-height retiming registers and the
``rty_entry``                                              reissue arbiter, up to 180 um away
``scan_out``                       out    600      0       about 200 um to the top's pin and 400
                                                           there, ``scan_out[1]`` on ``lnk_clk``
``tx_``, ``rx_``                   in,out 350      0       the adapter, as at the top
================================== ====== ======== ======= ==========================================

``ack_entry`` and ``ack_valid`` drive the scoreboard's register file address
and enable with no register between, because the ack-to-completion path has
no spare cycle. Their minimum of -55 makes the partition, where the outputs
come from registers, hold the register file's 50 of hold with its 10%
derate. The top then needs no hold buffers at the register file pins.

The west budgets are repeated as ``[[timing.port]]`` entries in
``signoff/helenium_port.toml``, so that sign-off holds the file to them.

Exceptions
----------

========= ======= ======================================= ==========================================
Level     Mode    Exception                               Reason
========= ======= ======================================= ==========================================
both      func    ``scan_mode`` 0 by case analysis        functional clocks at every clock mux
both      shift   ``scan_mode`` 1, ``scan_en`` 1 by case  ``clk`` at every mux, gates held open
                  analysis
top       func    ``cfg_clk`` created on the output of    the tree builder stops on a generated
                  ``u_cfg_clock_buffer``                  clock at a register output
top       func    ``axi_clk`` created on its port         forwarded clock
both      func    ``set_max_delay 1000                    resets assert at any time and reach only
                  -ignore_clock_latency`` and             synchronizers
                  ``set_false_path -hold`` from
                  ``rst_n``, ``cfg_rst_n`` and the link
                  resets
partition func    ``set_max_delay 1000                    asynchronous clocks, whose paths end in
                  -ignore_clock_latency`` and             synchronizers, leave FIFO words that a
                  ``set_false_path -hold`` between        synchronized pointer qualifies, or carry
                  ``clk`` and ``lnk_clk``, both ways      ``scan_en``, which holds still in ``func``
top       func    the same from ``scan_en`` to the link   ``scan_en`` reaches the link chains in the
                  clocks                                  partitions and holds still in ``func``
========= ======= ======================================= ==========================================

There are no false paths or clock groups that remove a bound. Apart from
``scan_en``, the top has no path between ``clk`` and a link clock outside the
partitions, so its crossings are bounded inside the partition.

``scan_mode`` can select a clock only where the clock mux is built from
instantiated cells (an inverter and an AO22). A mux that synthesis maps
freely can gain a consensus term, through which ``clk`` reaches the link
registers in ``func`` whatever ``scan_mode`` holds.

Clock-domain crossings
----------------------

The crossings are listed for sign-off as ``[[crossing]]`` entries.

=========== ================================================ =================================
Level       Source                                           Scheme
=========== ================================================ =================================
partition   transmit and receive FIFO pointers, read and     two-flop synchronizer, 12-state
            write                                            Gray code
partition   transmit and receive FIFO storage                qualified by the synchronized
                                                             write pointer
partition   ``rst_n``, ``lnk_rst_n``                         reset synchronizers in each
                                                             domain, and a plain synchronizer
                                                             for the link reset into the core
top         ``rst_n``, ``cfg_rst_n``, ``pN_lnk_rst_n``       reset synchronizers
=========== ================================================ =================================

``cfg_clk`` is generated from ``clk``, so the configuration settings are
timed as ordinary paths and need no entry. Scan flops are inserted in the
layout, so ``scan_en`` is held at 0 for equivalence, and ``scan_in`` and
``scan_out`` are listed as rewired ports.
