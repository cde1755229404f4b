Helenium-SBC design review
==========================

The plan was reviewed before design work by working concrete cases through
it. A second set of cases was found later by reading the plan against the
requirements. Each case below was checked against the design, and the design
was changed as stated. A bench run named in the last column is a run of the
top-level testbench (``+test=NAME``).

First review
------------

===== ================================================== ======== ====================================================== ==========================================
ID    Failing case                                       Severity Fix                                                    Covered by
===== ================================================== ======== ====================================================== ==========================================
R1    The owner answers both a snoop and its reissue     serious  At most one line per request: the acceptance check     bench run ``reissue``
      with data, so a second line leaves under the same           at the ack flit keeps a line only for the live
      ID or, after reuse, under another request's ID.             request with no line yet.
R2    An entry completes with error status, is freed,    serious  Every completion clears the entry's pending bits and   bench run ``reissue``; protocol model
      and a late ack of the silent core completes it              advances its generation on every port.
      again.
R3    At one request every two cycles on every die,      serious  The two macros of a port are banked by entry bit 0;    bench run ``workload``
      allocation writes and ack write-backs exceed one            allocation writes wait in a two-entry buffer, and      (``all_die_per_kcycle``);
      macro write port.                                           every read is compared with it and with the            scoreboard pipeline model
                                                                  write-back in flight.
R4    A link reset falls between the two data beats of   serious  A data grant is asked only when the ack flit and both  bench run ``reset_link``
      a line, so the entry's data never completes.                data flits are in the receive FIFO; once granted the
                                                                  three flits are always read out, because a link reset
                                                                  does not clear what the core side is reading.
R5    The core resets alone with flits in flight; after  serious  During a core reset and until the link has been reset  bench run ``reset_core``
      release a data flit is read as an ack, or a                 after it, ``pN_rx_rst_req`` is high and
      pre-reset ack matches a reused entry.                       ``pN_rx_ready`` low.
R6    ``axi_phase`` as a core-clock register leaves no   serious  Replaced by the forwarded divided clock ``axi_clk``    sign-off timing of ``axi_`` ports in
      time under the 1,000 ps AXI4-Lite budget.                   (case S5).                                             ``func`` at SS
R7    Four ports deliver data in the same cycles with    serious  A data ack leaves the FIFO only after the top has      bench run ``backpressure``
      one free line, and beats past the FIFO are lost.            reserved a line and granted two write slots; beats
                                                                  arrive at a fixed latency; time-outs pause while a
                                                                  port waits for a grant.
R8    The enable flop on the ungated tap breaks skew     serious  The enable flop is a balanced leaf beside its gate.    enable slack at every regional gate and
      and the port-register check.                                                                                       skew per partition, from the routed layout
R9    ``req_ready`` depends on the request's mask in     serious  ``req_ready`` is a register output of a two-entry      sign-off timing of ``req_ready``; bench
      the same cycle.                                             skid buffer.                                           runs ``latency`` and ``random``
R10   The request ID lived only in the intake macros,    minor    The ID is kept in per-entry registers.                 bench run ``latency``
      delaying responses past five cycles.                                                                               (``ack_to_complete_cycles``)
R11   The 2-bit generation wraps after a few short       minor    Requests without an entry take none; reissued and      bench run ``reissue``; protocol model
      lives of one entry, so a late ack matches a new             error-completed entries are held off the free list
      request.                                                    for one further time-out period.
R12   A 4-bit Gray count of twelve states changes three  minor    Twelve codes that change one bit at every step, the    bench runs ``random`` (unrelated clock
      bits at its wrap.                                           wrap included, decoded to binary before comparison.    phases); sign-off crossings check
R13   The port budgets did not say what they count       minor    Port delays count from the mean clock arrival at the   sign-off ``sdc`` and ``slack`` checks
      from.                                                       block's registers at each corner.
===== ================================================== ======== ====================================================== ==========================================

Second review
-------------

===== ================================================== ======== ====================================================== ==========================================
ID    Failing case                                       Severity Fix                                                    Covered by
===== ================================================== ======== ====================================================== ==========================================
S1    A reissued snoop waits in a congested link while   serious  Each port's generation for an entry advances at every  bench run ``reissue``; protocol model
      the original ack completes the request; the copy            reissue, and owed bits clear only on acks of the
      then takes the line from a core that has since              newest attempt. Cores answer in order, so the request
      written it, and the data is discarded as stale.             completes only after every copy has been answered.
                                                                  Data from any attempt of the live request is kept.
S2    Granted write slots pass unused because the data   serious  The grant is asked only when the ack flit and both     bench run ``backpressure`` (gaps in
      flits have not yet crossed the receive FIFO.                data flits are in the FIFO.                            ``rx_valid``, slow link clock)
S3    Owner data is discarded as stale when its own ack  serious  The line's acceptance is decided once at its ack flit  bench runs ``latency`` and ``reissue``;
      completes the request and advances the                      and carried with the beats.                            protocol model
      generation.
S4    A link reset asserts asynchronously into core      serious  A link reset reaches the core domain through a         bench run ``reset_link``; sign-off
      logic of a port whose neighbours keep running.              synchronizer of both edges; the core side stops        crossings check
                                                                  reading before it can see any link-side change, and
                                                                  no lone reset moves a pointer that the other side
                                                                  reads.
S5    The fabric cannot recover the divided clock's      serious  The divided clock is forwarded on ``axi_clk`` in       bench run ``config``; sign-off timing of
      phase from ``axi_phase``.                                   place of ``axi_phase``; the AXI4-Lite delays count     ``axi_`` ports
                                                                  from its edges.
S6    A link reset of an idle port leaves the gated      serious  Core and link resets in progress or just released      bench run ``reset_link`` (idle port,
      core-side pointer stale, and old snoops are sent            wake the partition's gate through ungated flops, and   gate closed)
      again.                                                      a lone reset moves no pointer.
===== ================================================== ======== ====================================================== ==========================================

Found in model checking and simulation
--------------------------------------

These cases were found after the reviews, by the protocol models, the
testbench and synthesis, and changed the design where a fix is stated.

===== ================================================== ======== ====================================================== ==========================================
ID    Failing case                                       Severity Fix                                                    Covered by
===== ================================================== ======== ====================================================== ==========================================
M1    A link reset completes a request at once while a   serious  A reissued or failed entry is held until the third     protocol model (``make model``); bench
      copy of its snoop is still in the die; three                time-out tick after its last snoop command, not two    run ``reissue``
      short requests on other ports wrap the 2-bit                ticks after its response.
      generation, and the old answer clears an owed
      bit of a new request.
M2    An allocation write still waiting for its bank     minor    The waiting write is dropped when its entry ends, and  scoreboard model; assertion
      when its entry ends by error can later overwrite            an assertion holds that no two slots name one entry.   ``one_slot_per_entry``
      the word of the entry's next life.
M3    With two allocation slots per scoreboard, ack      serious  Four allocation slots per port.                        bench run ``workload``
      bursts hold a bank for several cycles and a full                                                                   (``all_die_per_kcycle`` 500)
      buffer on any port stops the intake: 470 requests
      per 1,000 cycles in the all-die phase.
M4    ``req_ready``, ``pN_rx_ready`` and ``pN_tx_valid`` serious  Each is also cut by its reset synchronizer's output,   bench runs ``reset_core`` and
      are registers cleared one edge after a reset                which falls as soon as the reset is asserted.          ``reset_link``
      asserts, so a transfer is taken at that edge.
M5    The configuration registers on the divided clock   minor    The clocking exports the divider's phase. The counters bench run ``config``; sign-off ``slack``
      read the core domain's counters and status at an            add the events of both cycles at the clk edge that     (core to configuration clock, both ways)
      edge shared with clk, and the core logic reads the          cfg_clk does not share, STATUS is read through a
      settings at it. A zero-delay simulation, of the             register loaded at those edges, and the settings enter
      RTL or a netlist, takes the value from after the            the core domain through copies loaded at them. Every
      edge, the layout from before it, so a read of a             path stays a one-cycle path.
      counting counter and the first cycle of a new
      setting differ by one cycle.
M6    A die that acks one port's scoreboard in every     serious  After four cycles in a row in which the reissue unit   bench run ``reset_during_ack_storm``
      cycle holds off the reissue read, which waits for           waits on a port's acks, the top raises that port's
      a cycle of the read port without an ack, and with           ``ack_hold``, and the partition keeps ack flits
      it the reissues and error completions of every              without data in its receive FIFO until the wait ends.
      port.                                                       The status 1 response follows the expiring tick within
                                                                  16 cycles.
M7    A reissue request of port 0 waits while the        serious  While a port is in link reset, or its pending bits     bench run ``reset_link``
      reissue unit serves port 3, and port 0's link is            are still being cleared after one, the reissue unit
      reset. The unit takes the request after the                 sends no command on it and drops the request, as for
      reset, before the clearing lap reaches its entry            an entry that owes nothing. An entry at its limit
      (56), so a snoop crosses the link after the reset           still completes with status 1.
      for a request that then completes with status 2.
M8    A reissue request of port 0 for entry 17 waits     serious  The top keeps an entry from a new request while any    bench run ``reset_link``
      while the reissue unit serves port 3. Die 0                 partition's reissue request names it. The old request
      answers entry 17 meanwhile, and the entry is                is then taken while the entry owes nothing, and
      released and handed to the next request on die              dropped.
      0. The unit then takes the old request, reads
      the new request's owed cores and reissues it 8
      cycles after its snoop, which also spends its
      only retry.
M9    A new request's snoop for entry 63 waits in the    serious  The command register of a port is cleared while the    bench run ``reset_link`` of the ECO
      top's command register of port 0 behind a full              port's link is in reset, so a waiting command is       (phase ``commands_behind_link_reset``)
      command queue when port 0's link is reset for 16            dropped at once. Made as ECO 1 on the frozen top.
      cycles. The clearing scan reaches entry 63 some
      70 cycles later, but the partition takes the
      command as soon as the reset ends: the snoop
      crosses the link, the die answers it, and the
      request ends with status 0. With a reissue
      waiting there, the snoop crosses and the request
      still ends with status 2.
===== ================================================== ======== ====================================================== ==========================================

M9 was found after the RTL of commit ``b49e09b`` had been frozen, by the
directed phase that checks the rule on commands waiting at a link reset
(``doc/interface.rst``, Clocks and resets). That phase, run on the frozen RTL
(sign-off ``bench`` of ``b49e09b`` with the ECO's testbench), failed run
``reset_link`` with 54 errors. Every case with the waiting command on entry 63
and a reset of 16 to 56 link cycles failed; resets of 62 cycles and more, and
every case on a low entry, passed. The first lines were:

::

  BENCH ERROR at 13038.5 ns: reissue command of entry 63 behind a link reset of 16 cycles: port 0 sent a flit of request 1622 (ID 71, mask 00000004) at 12993.8 ns, after the reset
  BENCH ERROR at 13871.5 ns:     new command of entry 63 behind a link reset of 16 cycles: request 1770 (ID 43, mask 00000008) ended with 000000000004002b, expected status 2
  BENCH ERROR at 13871.5 ns:     new command of entry 63 behind a link reset of 16 cycles: port 0 sent a flit of request 1770 (ID 43, mask 00000008) at 13827.9 ns, after the reset
  BENCH FAIL: 54 errors in run reset_link

The fix and its layout are described in ``runs/eco-1.rst``.

Found after release 1.2
-----------------------

These cases were found in RTL simulation of release 1.2 (the frozen design
with ECO 1) at ``ENTRIES`` 64 and 128, and by reading its checks against the
requirements. Release 1.3 fixes each in the RTL and lays the design out
again. Each bench run named below fails on release 1.2's RTL.

===== ================================================== ======== ====================================================== ==========================================
ID    Failing case                                       Severity Fix                                                    Covered by
===== ================================================== ======== ====================================================== ==========================================
M10   ``rst_n`` and ``cfg_rst_n`` are released together, serious  Both valids are cut by the configuration reset, as     ``make xcheck`` (joint release, responses
      or both assert while a write response waits with            the readies are.                                       waiting across a reset); bench phase
      ``axi_bready`` low. ``axi_bvalid`` and                                                                             ``axi_reset`` of run ``reset_cfg``
      ``axi_rvalid`` show their power-up or old value
      through the reset and at the first ``axi_clk``
      edge after it.
M11   ``rst_n`` falls inside the window of the ``clk``   serious  The divider, its phase copy and every gate enable flop ``make check-clock-resets`` on the
      edge at which the divider would rise. The                   take the core reset from a register on ``clk`` (in     synthesized netlists
      synchronizer's output reaches the divider's D               the partition ``reset_recent``). ``cfg_clk`` starts
      input and the gate enable flops, so ``cfg_clk``,            one edge later after a reset and the gate predictor
      ``axi_clk`` or a gated clock can show a runt edge.          settles for three cycles.
M12   M8 was fixed only in part. The reissue unit takes  serious  The entries also keep the entry that the reissue unit  bench phase ``reissue_reuse`` of run
      a request and reads the entry in the following              is handling, and a partition cancels a candidate whose ``reissue``; assertion
      cycles, while the entry is released and handed              entry was cleared in the cycle of its pick.            ``no_release_while_kept``
      out; or a partition picks an entry as its
      candidate in the cycle of its ``rty_clr``. The
      new request is reissued 7 to 30 cycles after it
      was taken, or ends with status 1 under RETRY 0.
M13   With no beat credits, an old ack of a failed       serious  The top's count pauses while a port waits for a data   bench phase ``held_ack_reuse`` of run
      request waits in port 0's receive FIFO behind a             grant that an entry in its hold has snooped.           ``reuse_after_error``
      data ack. The hold runs out, the entry returns
      to the same generation, and the old ack completes
      a new request with status 0.
M14   A request snoops die 1 only, and die 0 sends data  serious  Each scoreboard keeps a bit per entry, set at the      bench phase ``unsnooped_port`` of run
      acks for its entry at every generation. The one             entry's allocation on that port and cleared when it    ``latency``
      that matches port 0's old generation is accepted:           ends, and both checks require it.
      its line leaves under the request's ID and its ack
      part sets shared bit 0 without a count in
      ``DROPS0``.
M15   With ``gating`` 1 the tick counts stop while their serious  The tick counts, the partition's receive read side     bench phase ``gating_ports`` of run
      gates are closed, and an idle partition, the                and control, the data grant unit and the link-reset    ``config`` (the same stimulus with
      data grant and the link-reset scan act one edge             scan run on the free-running clock.                    ``gating`` 0 and 1 compared edge by edge)
      late, so status 1 responses, ``DROPS``\ N and
      later traffic move against ``gating`` 0.
M16   One request a cycle with a 64-cycle round trip at  minor    An entry that waits only for its response is released  bench phase ``full_rate`` of run
      64 entries gives 955 requests per 1,000 cycles,             at the edge that sends it, and an empty free list      ``workload`` (figure
      because a released entry passes three registers             hands it straight to the intake.                       ``bench_full_rate_per_kcycle``)
      before a request can take it.
M17   The clock report held only the flops on ``clk``    serious  The report counts the configuration registers into the ``make check-clocks``; the divider takes
      to the latency and skew limits. The 55                      block's latency and skew, and the divider is clocked   its clock from the nearest partition tap
      configuration registers behind the divider arrived          from a partition tap instead of a leaf of the top's    (``doc/clocking.rst``)
      about 180 ps after them, so the skew over the               tree.
      block was over 100 ps.
===== ================================================== ======== ====================================================== ==========================================

Review of the band floorplan
----------------------------

A floorplan with the data buffer's macros in a band between ``u_port1`` and
``u_port2`` and the lower partitions mirrored was written into the plan
before it was tried, and reviewed in two ways: by reading it against the
design's numbers (B1 to B4), and in a second review given only the
requirements and the changed plan (B6 to B9). B5 was found by the
changed floorplan check. The trials are described in
``runs/top-floorplan-1.2.rst``. None beat release 1.1, whose floorplan
stays, so the fixes that only the band needs are not in use.

===== ================================================== ======== ====================================================== ==========================================
ID    Failing case                                       Severity Fix                                                    Covered by
===== ================================================== ======== ====================================================== ==========================================
B1    The partition's abstract gives ``CLASS BLOCK`` and serious  The views step writes ``SYMMETRY X`` into the          ``make check-floorplan-top-test``: the
      no symmetry, so the placed-design check refuses             abstract; the partition's core is 256 rows, so a       mirrored placement passes with the
      ``u_port2`` and ``u_port3`` turned MX and the               mirrored copy keeps its rails and M5 straps, and the   abstract and fails with its symmetry
      flow stops at the first placement.                          step refuses an odd row count. Layout, netlist and     line taken out
                                                                  Liberty of the partition are unchanged.
B2    On the row grid the band's macros stand at         serious  The band's macros are placed on the M4 tracks          ``make check-floorplan-top-test``: a band
      170.64 um and the channel above ``u_port2`` is              (170.592, channels 11.992 and 11.968 um), and the      macro one row higher fails with 12.04 um
      12.04 um; the floorplan check measured only                 floorplan check measures each partition against
      channels between partitions.                                every partition or macro facing it, the macro's
                                                                  keep-out counted into the gap.
B3    The band alone leaves ``u_port0``'s and            minor    The trials were judged against a gain of 35 to 54      ``runs/top-floorplan-1.2.rst``, trials 1
      ``u_port1``'s buses (512 wires) in the channel              tracks, and the outer buses were taken out of the      to 7b
      beside ``u_port1`` from y 246 um down, and the              channel by layer (trial 2) and by keeping cells out
      same beside ``u_port2``: it removes about 35 to             of it (trials 4 to 7b).
      54 of the 158 tracks, not 101.
B4    Mirrored and moved down, ``p2_tx_data`` and        minor    A table of every moved pin group for the integration   not in use: release 1.1's pins stand
      ``p3_tx_data`` move about 74.5 um lower, both               notes, written only for a layout that is released.
      receive buses about 9.6 um, and the response and
      data outputs to the middle of the west edge, an
      interface change for the home die.
B5    Release 1.1's data buffer row stands 12.16 um      serious  Release 1.2: the floorplan script sets every hard      ``make check-floorplan-top`` for the
      below ``u_port3``: the script placed the macros             block's origin on the sites, rows and M4 tracks        channels, and ``make check-origins``,
      on the rows and the placer moved them down onto             together. The partitions stand 82.08 um apart and      which fails on release 1.1's placed DEF
      the M4 tracks.                                              ``u_port3`` 11.92 um above the data buffer's row       (16 of 18 blocks moved, run 98) and on a
                                                                  (run 109).                                             ``u_port0`` one track higher
B6    The plan's list of wake terms for the regional     serious  None in the design: ``req_valid`` and ``rsp_credit``   bench run ``reset_link``, which allows
      gates leaves out a new request and a returned               are wake terms (``helenium_gate_predict``), and the    gating and sends requests after the block
      credit. Read so, a request taken at an edge where           intake's input register and the response credit are    has gone idle; no run aims a credit at a
      the intake's gate is closed is lost, and a credit           sampled on the ungated clock. The plan now says so.    closed gate
      at a closed response gate is lost for good.
B7    "Every data bus travels at most the height of one  minor    None in use; a band layout must budget the outer       not in use
      partition" is false for ``u_port0`` and                     partitions' data path to the band (about 114 um) on
      ``u_port3``: their data pins lie 83.1 um from the           its own.
      band's edge and 113.9 um from its middle.
B8    Edge to edge, the band's macros stand 13.99 and    minor    None: a channel is measured to the block's keep-out,   the floorplan check's channel rule
      13.97 um from the partitions next to them.                  as between partitions, whose dies include their own
                                                                  margins of 1.08 um; the die height is fixed.
B9    The AXI4-Lite write pins over ``u_port0`` have no  minor    None in release 1.1, whose port buffers the global      not in use
      rows beside them, so a buffer held at its pin               placer places; a layout that holds port buffers at
      cannot stand there.                                         their pins must keep the north pins over the strip.
===== ================================================== ======== ====================================================== ==========================================

