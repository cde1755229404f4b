Helenium-SBC interface
======================

Helenium-SBC takes snoop requests from the home agent on its west edge,
sends one 64-bit core snoop to every core of each flagged cluster over the
link of that die on its east edge, combines the acks and returns one
response per request. Owner data is returned on a separate 256-bit output
ahead of the response when it arrives early. This document gives every port,
format and register of the top level ``helenium`` and of the link-port
partition ``helenium_port``, with the rules that a testbench checks.

All single-bit controls are active high unless the name ends in ``_n``.
Transfers on valid/ready ports take place on a rising edge of the port's
clock at which both are high, and a source holds its data steady while valid
is high and the transfer has not taken place. ``ENTRIES`` is the number of outstanding
entries (64 to 128), set to 64 in the package ``helenium_pkg``.

Top-level ports
---------------

Core side, west edge, clock ``clk``:

================== ===== ===== ==============================================
Port               Dir   Width Description
================== ===== ===== ==============================================
``clk``            in    1     core clock, 1.0 GHz
``rst_n``          in    1     core reset, asynchronous assertion
``req_valid``      in    1     request valid
``req_ready``      out   1     request accepted when high with ``req_valid``
``req_data``       in    128   request, format below
``rsp_valid``      out   1     one response per cycle in which it is high
``rsp_data``       out   64    response, format below
``rsp_credit``     in    1     returns one response credit per cycle high
``rsp_dat_valid``  out   1     one data beat per cycle in which it is high
``rsp_dat_data``   out   256   data beat
``rsp_dat_id``     out   7     request ID of the line
``rsp_dat_last``   out   1     marks the second beat of a line
``rsp_dat_credit`` in    1     returns one beat credit per cycle high
``scan_en``        in    1     scan shift enable
``scan_mode``      in    1     scan mode, selects ``clk`` at every clock mux
``scan_in``        in    10    scan chain inputs
``scan_out``       out   10    scan chain outputs
================== ===== ===== ==============================================

Configuration side, north edge, clock ``cfg_clk`` (``clk`` divided by two):

================== ===== ===== ==============================================
Port               Dir   Width Description
================== ===== ===== ==============================================
``cfg_rst_n``      in    1     configuration reset, asynchronous assertion
``axi_clk``        out   1     the divided clock ``cfg_clk``, forwarded
``axi_awvalid``    in    1     AXI4-Lite write address channel
``axi_awready``    out   1
``axi_awaddr``     in    8
``axi_wvalid``     in    1     AXI4-Lite write data channel
``axi_wready``     out   1
``axi_wdata``      in    32
``axi_wstrb``      in    4
``axi_bvalid``     out   1     AXI4-Lite write response channel
``axi_bready``     in    1
``axi_bresp``      out   2
``axi_arvalid``    in    1     AXI4-Lite read address channel
``axi_arready``    out   1
``axi_araddr``     in    8
``axi_rvalid``     out   1     AXI4-Lite read data channel
``axi_rready``     in    1
``axi_rdata``      out   32
``axi_rresp``      out   2
================== ===== ===== ==============================================

Link side, east edge, one set for each port ``N`` of 0 to 3, clock
``pN_lnk_clk``:

==================== ===== ===== ============================================
Port                 Dir   Width Description
==================== ===== ===== ============================================
``pN_lnk_clk``       in    1     link clock of port N, about 1.0 GHz
``pN_lnk_rst_n``     in    1     link reset of port N, asynchronous assertion
``pN_tx_valid``      out   1     transmit flit valid
``pN_tx_ready``      in    1     adapter accepts the flit
``pN_tx_data``       out   256   transmit flit, four core snoops
``pN_rx_valid``      in    1     receive flit valid
``pN_rx_ready``      out   1     the block accepts the flit
``pN_rx_data``       in    256   receive flit, an ack flit or a data flit
``pN_rx_rst_req``    out   1     asks the adapter to reset its link
==================== ===== ===== ============================================

The ``pN_`` ports of the top connect one to one to the east ports of
partition ``u_portN``.

Formats
-------

Request (``req_data``):

======== ====== ============================================================
Bits     Field  Meaning
======== ====== ============================================================
45:0     addr   line address, physical address bits 51 to 6
48:46    type   snoop type, 1 to 7; 0 is rejected
55:49    id     request ID
95:56    (none) reserved, ignored
127:96   mask   cluster mask, die ``d`` in bits ``96+8d+7`` to ``96+8d``
======== ====== ============================================================

Cluster ``c`` of die ``d`` holds cores ``8c`` to ``8c+7`` of that die, so
mask bit ``8d+c`` flags those eight cores.

Core snoop, four to a transmit flit, slot ``s`` in bits ``64s+63`` to
``64s``. An empty slot is sent as all zeros.

======== ====== ============================================================
Bits     Field  Meaning
======== ====== ============================================================
5:0      core   core number within the die
7:6      gen    generation of this attempt on this port
14:8     entry  outstanding entry
17:15    type   snoop type; 0 marks an empty slot
63:18    addr   line address
======== ====== ============================================================

Ack flit (receive):

======== ====== ============================================================
Bits     Field  Meaning
======== ====== ============================================================
6:0      entry  outstanding entry
8:7      gen    generation copied from the snoops answered
9        data   two data flits follow this flit
15:10    owner  core that forwards the line, meaningful when ``data`` is 1
17:16    state  0: the acking cores keep no copy, 1: they keep a shared copy
63:18    (none) reserved, sent as zero, ignored
127:64   cores  mask of acking cores
255:128  (none) reserved, sent as zero, ignored
======== ====== ============================================================

States 2 and 3 are treated as 0. A data flit carries 32 bytes of the line,
bytes 0 to 31 in the first and 32 to 63 in the second, byte ``k`` in bits
``8k+7`` to ``8k``.

Response (``rsp_data``):

======== ========= ========================================================
Bits     Field     Meaning
======== ========= ========================================================
6:0      id        request ID
8:7      status    0: complete, 1: time-out error, 2: port reset,
                   3: rejected (type 0)
9        data      a data line for this ID is sent on ``rsp_dat_``
15:10    owner     core that forwarded the line, 0 when ``data`` is 0
17:16    die       die of that core, 0 when ``data`` is 0
21:18    shared    bit ``d``: an ack flit of die ``d`` with state 1
                   cleared owed cores of the request
23:22    reissues  reissue commands sent for the request, saturating at 3
63:24    (none)    zero
======== ========= ========================================================

Request processing
------------------

A request is taken when ``req_valid`` and ``req_ready`` are high at a rising
edge of ``clk``. ``req_ready`` is a register output and never depends on
``req_data`` in the same cycle. The block takes one request per cycle.

A request with type 0 takes no entry and gets a response with status 3,
whatever its mask. Any other request with an all-zero mask takes no entry and gets a response with status
0. Both keep their order with each other but are free in order against
responses of requests that take an entry. When both kinds of response wait,
they are sent alternately.

Any other request takes an entry from the free list. After a core reset the
list holds every entry in rising order, so the first requests take entries
0, 1, 2 and so on. Released entries join the tail of the list. An entry
that ends with no line and no hold joins at the edge ``P`` that raises its
response on ``rsp_valid``, and with the list empty it goes to the request
taken at edge ``P+1``. Other entries are picked as they become ready, one
per cycle and the lowest-numbered first; when the pick releases another
entry at edge ``P``, the entry of that response is picked like the others.
An entry that became ready later can therefore be handed out before one
that became ready earlier.

For each die ``d`` with a non-zero mask byte, port ``d`` sends one core
snoop to each of the eight cores of every flagged cluster, in order of
rising cluster and then rising core, two flits for each cluster and four
snoops in each flit: core ``8c+k`` of cluster ``c`` goes in slot ``k mod 4``
of the cluster's flit ``k div 4``. A reissue may leave out a flit whose
four slots would all be empty. Snoops of one request are never interleaved with
another request's on one port. Ports proceed independently, so the order of
snoops of two requests can differ between ports.

Acks
~~~~

Each port keeps for every entry the mask of cores that still owe an ack (the
owed mask) and a 2-bit generation. An ack flit is applied to its entry on
its port when its generation equals the port's current generation for that
entry and the entry is live. It then clears the owed bits of the acking cores. An ack flit whose
generation differs, or whose cores owe nothing, changes no owed bit and is
counted in ``DROPS``\ N; so is an ack flit with an empty core mask. A port has answered when its owed mask turns from
non-zero to zero. When every port of the entry has answered, the response
is issued with status 0 and the entry's generation advances on every port,
so no later ack can match it.

Acks of one port are applied in their arrival order. Acks for the same entry
on two ports in the same cycle are applied in the same cycle, and the
response is issued once. Completions of one cycle are queued in port order,
0 to 3, followed by completions caused by an error or a link reset. An ack
that is checked in the cycle in which its entry completes, or in which its
port's generation advances for a reissue, is dropped.

Time-out and reissue
~~~~~~~~~~~~~~~~~~~~

Each port times every entry that has owed cores on that port. A global tick
occurs every ``TIMEOUT`` core cycles, counted from the end of a core reset
whatever ``gating`` holds. A lower ``TIMEOUT`` applies to the
period in progress, which ends at once if it has already lasted that long.
An entry's time-out expires on the second tick after its snoops or its last
reissue were queued, so between ``TIMEOUT`` and twice ``TIMEOUT`` cycles
later. Ticks of a port pause while its receive side waits for a data
grant. At the ports, a reissue snoop of a
request therefore never reaches ``pN_tx_data`` sooner than ``TIMEOUT``
cycles after the earliest edge at which its previous attempt on that port
can have been queued. For the first attempt that is the edge that took the
request, and for a reissue it is ``TIMEOUT`` cycles after that of the attempt
before it. If ``TIMEOUT`` is changed in between, the shortest value in force
counts.

On expiry the port asks for a reissue. A request for an entry that owes
nothing on that port is dropped. If the entry has had fewer than
``RETRY`` reissues on that port, the block advances the port's generation
for the entry and sends a core snoop to each core that still owes an ack,
carrying the new generation. The owed cores are read when the command is
sent, one cycle later if an ack of that entry is being written. Reissue
commands take priority over new requests on their port. Acks of earlier attempts are then dropped and
counted, because cores answer snoops in the order received and the link
keeps order, so the ack of the newest attempt comes last. If the limit is
reached, the request completes with status 1, every owed mask of the entry
is cleared, its generation advances on every port and every port's time-out
for it is stopped. Snoops of the request that have not yet left on
``pN_tx_data`` by then may still be sent or may be dropped. Status 1 takes
precedence over status 2 and over a completion in the same cycle.

Note that after a response with status 1 or 2, a copy of that request's
snoops can still reach a core for up to three time-out periods and make it
give up its line. This window rests on the bound given under Entry release,
so it is longer if the link delivers a snoop later than that. The home agent
must not rely on a line granted in the window.

One reissue request is handled at a time, in round robin over the ports. It
reads the owed mask through the port's scoreboard, whose single read port
serves an arriving ack first. After four consecutive cycles in which the
request waits on acks of its port, either for that read or for an ack of the
same entry under check before the command is sent, the top raises the
port's ``ack_hold``. The partition then keeps ack flits without data in its
receive FIFO until the wait has ended, so a stream of acks delays a reissue
by a bounded time and the normal rates are not slowed.

With no other reissue request in progress, a response credit available and
no other response waiting, the status 1 response of an entry that has
reached its limit is on ``rsp_valid`` at most 16 core edges after the edge
of the port's tick on which its time-out expires, whatever acks arrive:

=========================================== ===============================
Step                                        Core edges after the tick
=========================================== ===============================
``rty_valid`` to the top                    3
request taken, owed-mask read asked         4
four refused reads, ``ack_hold`` raised     8
read granted, after the flits already out   12
of the FIFO and one granted data flit
decision, error completion                  14
response on ``rsp_valid``                   16
=========================================== ===============================

Without acks in the way the read is granted at edge 5 and the response
follows at edge 9. A request of another port handled first adds at most 21
core edges, and more only while its command waits for room in that port's
command queue.

Owner data
~~~~~~~~~~

An ack flit with ``data`` set is followed by its two data flits. Such a flit
leaves the receive FIFO only when it and both data flits are in the FIFO and
the top has reserved one of the 64 lines of the forwarded-data buffer for
that port. The three flits then leave in three consecutive cycles, and
nothing between the FIFO and the buffer stalls.

The line is accepted when its ack flit belongs to the live request of the
entry (its generation is one used by an attempt of the request on that port)
and the request has received no line yet. The decision is taken once, when
the ack flit is checked, and holds even if the request completes before the
beats are written. An accepted line is sent on ``rsp_dat_`` as two beats with
the request's ID, ``rsp_dat_last`` on the second, as soon as beat credits
allow, and whether or not the request has completed. Lines leave in the
order of their grants, and the two beats of one line are never interleaved
with another line's. A line that is not accepted is discarded. It keeps its
place in grant order until its second beat is written, and passing over it
takes a cycle of its own, so each discarded line ahead of an accepted line
delays that line by one cycle.

A request sends at most one line. Grants go round robin over the ports, at
most one every two cycles, and a line is decided when its granted ack flit
is checked. When two ports bring data-carrying acks for one entry, the line
of the ack flit granted first is kept, which can be the higher port's. The
ack part of a data-carrying ack flit follows the rules for acks, so an ack
part that is dropped sets no ``shared`` bit even when its line is accepted.

Entry release
~~~~~~~~~~~~~

An entry returns to the free list when its response has been issued, its
line, if accepted, has been written into the buffer, and no reissue request
of any port names it or is being handled for it. An entry that was
reissued, or completed with status 1 or 2, may still have a copy of a snoop
in a die. It returns only from the third tick of the top's own time-out
count after its last snoop command on any port (its allocation or its last
reissue), so that an old answer cannot match a later life of the entry once
the 2-bit generation has wrapped. The top's count pauses while the receive
side of a port waits for a data grant and an entry whose hold is running has
snooped that port, so an answer that waits in a receive FIFO keeps the
entry. This holds when every ack reaches ``pN_rx``
within twice ``TIMEOUT`` cycles of the edge that queued its snoop's command,
time that the snoop waits behind ``pN_tx_ready`` low included, or never
arrives.

Order between responses and data
--------------------------------

========================================== ==================================
Requests that meet                          Outcome
========================================== ==================================
two requests with the same line address     independent; the block does not
                                            compare addresses, and their
                                            responses are in completion order
two requests with the same ID               independent; the home agent must
                                            not reuse an ID before its
                                            response and line have arrived
a response and the line of the same ID      order free; ``data`` in the
                                            response says whether a line comes
an ack and the allocation write of one      the allocation write is applied
scoreboard word in the same cycle           first, the ack then sees it
an ack of a word whose allocation still     the write-back carries the
waits in the allocation buffer              allocated word less the acking
                                            cores, and the waiting write is
                                            dropped
an allocation still waiting when its entry  the waiting write is dropped
ends with status 1 or 2
two acks of one entry on one port in        applied one after the other, the
consecutive cycles                          second sees the first's result
two ports finishing one entry in one cycle  one response
two ports asking for a data grant in one    round robin; one grant per two
cycle                                       cycles over all ports
a link reset between an ack flit and its    cannot occur; the three flits are
data flits                                  read out before the flush
========================================== ==================================

Credits
-------

Both west outputs use credits. After a core reset the block holds no credit
of either kind. A cycle with ``rsp_credit`` high adds one response credit,
and one with ``rsp_dat_credit`` high adds one beat credit. Each response uses
one response credit and each beat one beat credit. A response credit
sampled at core edge ``c`` allows a response on ``rsp_valid`` from edge
``c+2``, and a beat credit allows a beat on ``rsp_dat_valid`` from edge
``c+3``. The home agent must not hold more than 64 of either outstanding.
With no beat credit, lines wait in the buffer, and once the buffer is full
the data grants stop and data ack flits wait in the receive FIFOs.

Clocks and resets
-----------------

``cfg_clk`` is ``clk`` divided by two on the block, synchronous to it. It is
forwarded on ``axi_clk``, and the AXI4-Lite port delays count from the same
edges. The divider takes the core reset through a register on ``clk``, so
``cfg_clk`` and ``axi_clk`` change only at ``clk`` edges. They may rise once
more at the first ``clk`` edge after ``rst_n`` falls and are low from the
second until the core reset ends. ``cfg_clk`` rises at the second ``clk``
edge after the core reset is released and at every second edge after
that. An
AXI4-Lite transfer in progress pauses during a core reset. Link clocks are
asynchronous to ``clk`` and to each other.

========================== ===================================================
Reset                      What a reset of this domain alone does
========================== ===================================================
``rst_n``                  clears all entries, queues, counters and credits,
                           flushes both sides of every FIFO and raises every
                           ``pN_rx_rst_req``; configuration is kept
``cfg_rst_n``              returns the registers to their defaults; core
                           traffic continues with the default settings
``pN_lnk_rst_n``           flushes port N's FIFOs and completes every request
                           that owes acks on port N with status 2 once its
                           other ports have answered; other ports continue
========================== ===================================================

Each reset must be held asserted for at least 16 cycles of the slower of the
clocks that it reaches. No port accepts a transfer while the logic behind it
is in reset: ``req_ready`` is low during a core reset, ``axi_awready``,
``axi_wready`` and ``axi_arready`` during a configuration reset, and
``pN_rx_ready`` and ``pN_tx_valid`` during a core or link reset of port N.
``axi_bvalid`` and ``axi_rvalid`` are low during a configuration reset, so
the fabric never sees a response of a transfer that the reset abandoned.

During a core reset, and after it until port N's link has been reset,
``pN_rx_rst_req`` is high and ``pN_rx_ready`` low, so no flit sent before the
core reset reaches a new entry. ``pN_rx_rst_req`` falls while
``pN_lnk_rst_n`` is low and the core is out of reset, as seen on
``pN_lnk_clk``, so a link reset that is still asserted when the core reset is
released also clears it. The adapter answers a high ``pN_rx_rst_req`` by
resetting the link. If the link reset ends while the core is still in reset,
the request stays high and the adapter resets the link again.

A core reset returns every entry and every generation to its first value,
so an answer to a snoop sent before it could match a new request. A die
must therefore not answer, after the link reset that ``pN_rx_rst_req`` asks
for, a snoop that it received before that link reset.

During a link reset of port N, and until no entry is pending on port N
after it, requests that target die N wait at the intake and no reissue
command is sent on port N. A reissue request of port N taken in that time is
dropped, as one for an entry that owes nothing, unless the entry has reached
its limit, in which case it completes with status 1. Snoop commands
queued for port N when its link reset starts are dropped, so no snoop of a
request that the reset completed with status 2 crosses the link after it.
Requests that owe acks on port N are completed with status 2 as soon as
their other ports have answered, and they keep any line already accepted.
An ack of port N that left the receive FIFO before the link reset reached
the core domain is still checked. When it is the last ack that its request
owes on port N, the outcome is free. The request ends with status 0 or 2,
whichever of the ack and the clearing scan reaches the entry first.

The core domain sees a link reset through a synchronizer, and the top then
clears port N in a scan of one entry per core cycle, entry 0 first. Core
edges are counted here from ``F``, the first ``clk`` edge after
``pN_lnk_rst_n`` falls. With a response credit available and no other
response waiting, the status 2 response of a request on entry ``e`` is on
``rsp_valid`` no later than edge ``F+e+8``, so the scan over all entries ends
by edge ``F+ENTRIES+8`` (``F+72`` with 64 entries). A link reset of another
port that starts during the scan starts the scan again at entry 0 for every
port that it still clears, and the bound then counts from that later
reset's ``F``. A link reset may end before the scan does, because the
minimum of 16 cycles is shorter.

The commands that are dropped include the one that waits in the top's
command register of port N behind a full command queue, whether it carries a
new request or a reissue. This holds for every reset length and for an entry
anywhere in the scan: the request sends no flit on ``pN_tx_data`` after
``pN_lnk_rst_n`` falls and completes with status 2. A reissue command dropped
there has already been counted in REISSUES.

Throughput and latency
----------------------

The intake takes one request per cycle. Each port sends one flit per link
cycle while it has snoops to send and ``pN_tx_ready`` is high. A request
with one cluster on every die needs two flits on every port and sustains one
request every two cycles. With ``ENTRIES`` entries the block takes one
request per cycle while each response is on ``rsp_valid`` within
``ENTRIES`` cycles of the edge that took its request.

Responses that wait leave on ``rsp_valid`` one per cycle while response
credits last. The one gap is a single idle cycle after the first of several
completions of one cycle, when no response was waiting before them.

The latency limits count core clock edges after the event, without
contention. Because the FIFO events are inside the block, a testbench
measures at the ports with every link clock equal in period to ``clk`` and
subtracts the fixed crossing cycles of the FIFOs given here.

===================================== ====== =================================
Path                                  Limit  Measured at the ports as
===================================== ====== =================================
request taken to its first flit       7      request taken to the first
written into a transmit FIFO                 ``pN_tx_valid``, minus 3
owner data leaving a receive FIFO to  7      second data flit taken at
``rsp_dat_valid`` of its first beat          ``pN_rx`` to the first beat on
                                             ``rsp_dat_``, minus 6
last ack leaving a receive FIFO to    5      last ack flit taken at ``pN_rx``
``rsp_valid`` of the response                to ``rsp_valid``, minus 3
===================================== ====== =================================

A flit written into a transmit FIFO at core edge ``W`` is on ``pN_tx_data``
after the third link edge after ``W``. A flit taken at ``pN_rx`` at link edge
``L`` can leave the receive FIFO at the third core edge after ``L``. For a
data line, the partition raises its grant request at that edge and the top
grants at the next, the ack flit leaves at the edge after and the first data
flit one edge later, which gives the 6.

Configuration registers
-----------------------

32-bit AXI4-Lite, byte addresses (bits 1:0 are ignored), one read and one
write outstanding. A write is taken when the address and data channels are
both valid, with ready one cycle later; ``axi_wstrb`` selects bytes. Every
register reads back what was written, including TIMEOUT values below 16 and
RETRY value 3. Writes to read-only or unused addresses are ignored, and
reads of unused addresses and of unused bits return 0. Every response is OKAY.

======= ========== ==== ====================================================
Address Name       Type Fields, defaults
======= ========== ==== ====================================================
0x00    CTRL       RW   bit 0 ``gating``: regional clock gates may close (1)
0x04    TIMEOUT    RW   bits 15:0: tick period in core cycles (0x0100);
                        values below 16 act as 16
0x08    RETRY      RW   bits 1:0: reissue limit for each port, 0 to 2 (2);
                        3 acts as 2
0x0C    STATUS     RO   bits 7:0 entries in use, bits 15:8 ``ENTRIES``,
                        bits 19:16 ports in link reset
0x10    DROPS0     RO   acks dropped on port 0, 32 bits, wrapping
0x14    DROPS1     RO   acks dropped on port 1
0x18    DROPS2     RO   acks dropped on port 2
0x1C    DROPS3     RO   acks dropped on port 3
0x20    REISSUES   RO   reissue commands sent on all ports, wrapping
0x24    ERRORS     RO   responses with status 1, wrapping
0x28    ID         RO   0x48534243
======= ========== ==== ====================================================

The counters are cleared by a core reset. Entries held after a reissue or
an error count as in use in STATUS. With 64 entries, STATUS bits 15:8
read 0x40.

Register timing
~~~~~~~~~~~~~~~

Every rising edge of ``cfg_clk`` is also a rising edge of ``clk``. These
are the shared edges, and the ``clk`` edges between them are the
intermediate edges. The core-domain values behind the counters and STATUS
change only at intermediate edges, and written settings enter the core
domain only at intermediate edges, so no value is sampled at an edge at
which it changes. Below, core edges are counted from a shared edge ``R``:
``R-1`` is the intermediate edge before it and ``R-2`` the shared edge
before that.

Each counted event has a count edge:

============ ===============================================================
Counter      Count edge of an event
============ ===============================================================
``DROPS``\ N the fourth core edge after the dropped ack flit leaves the
             receive FIFO of port N
REISSUES     the core edge after the one at which the command goes to its
             partition (``snp_valid`` rises), which is one edge before its
             first flit is written into the transmit FIFO when the port's
             command queue is empty
ERRORS       the core edge that puts the status 1 response on ``rsp_valid``
             when a response credit is available and no other response
             waits, two edges after the edge at which the error is decided
             (edges 16 and 14 in the table under Time-out and reissue). A
             response that waits does not move the count edge.
============ ===============================================================

A read whose address is taken at ``cfg_clk`` edge ``R`` (``axi_arvalid``
and ``axi_arready`` high) returns on ``axi_rdata`` the number of events
since the last core reset whose count edges are at or before core edge
``R-2``. An event with its count edge at ``R-1`` or ``R`` is first returned
by a read taken at ``R+2``. Events that share a count edge are counted
together. STATUS bits 7:0 and 19:16 read at ``R`` return the entries in use
and the ports in link reset as they stood after core edge ``R-2``. Bit
``16+N`` is set after each of the core edges ``F+2`` to ``F'+1``, where ``F``
and ``F'`` are the first ``clk`` edges after ``pN_lnk_rst_n`` falls and
after it rises.

An entry is in use from core edge ``T+2``, where ``T`` is the edge that
takes its request, so the count after edge ``T+2`` includes it. An entry that
ends with no line and no hold leaves the count at core edge ``P+2``, where
``P`` is the edge that raises ``rsp_valid`` for its response with a response
credit available. An entry that ends with an accepted line and no hold
leaves it at the later of ``P+2`` and ``D+3``, where ``D`` is the edge that
writes the line's second beat into the buffer. At the ports ``D+3`` is
``B+2``, where ``B`` is the edge that raises ``rsp_dat_valid`` for the
line's first beat, when that beat waits neither for a beat credit nor for
another line. Entries leave the count one per cycle, so these edges hold
only when no other entry leaves it at the same time, and each entry that
leaves ahead moves the count edge one edge later.

A read taken at ``R`` therefore counts a request taken at edge ``R-4`` or
earlier. It leaves out an entry with no line and no hold whose response rose
at edge ``R-4`` or earlier, when no other entry left the count with it.

A write taken at ``cfg_clk`` edge ``W`` changes the register at ``W``. A
read taken at ``W`` returns the old value, and a read taken at ``W+2`` or
later returns the new value. The core domain
takes the new value at core edge ``W+1``, so a core register that depends
on the setting sees it first at edge ``W+2``. This holds for ``gating``,
TIMEOUT and RETRY alike, and for the defaults restored by a configuration
reset.

The ``gating`` bit only lets the regional clock gates close, and no port
shows it. With the same inputs, every port transfers in the same core cycles
whatever the value of ``gating`` and at whatever edge it is written. A write
to CTRL is seen only in its read-back, at ``W+2``.

Partition ports
---------------

``helenium_port`` is one link port. Its west ports face the top's strip and
run on ``clk``; its east ports are the top's ``pN_`` ports without the
prefix.

================== ===== ===== ===================================================
Port               Dir   Width Description
================== ===== ===== ===================================================
``clk``            in    1     core clock
``rst_n``          in    1     core reset pin, asynchronous assertion
``gate_en``        in    1     the top's enable for this partition's clock gate,
                               meant for the next cycle
``snp_valid``      in    1     snoop command valid
``snp_ready``      out   1     the command queue takes a command this cycle
``snp_reissue``    in    1     0: new request, 1: reissue; the partition expands
                               and times both alike, so it leaves this unread
``snp_entry``      in    7     entry
``snp_gen``        in    2     generation to put in the core snoops
``snp_type``       in    3     snoop type
``snp_addr``       in    46    line address
``snp_cores``      in    64    cores to snoop
``ack_valid``      out   1     an ack flit was read out this cycle
``ack_entry``      out   7     its entry
``ack_gen``        out   2     its generation
``ack_cores``      out   64    its acking cores
``ack_owner``      out   6     its owner core
``ack_state``      out   2     its line state
``ack_data``       out   1     two data beats follow on ``dat_``
``ack_lnk_rst``    out   1     the link is in reset, in the core domain
``ack_hold``       in    1     keep ack flits without data in the receive FIFO
                               this cycle
``dat_req``        out   1     a data-carrying ack flit and both data flits are
                               in the receive FIFO
``dat_gnt``        in    1     the top has reserved a line for this port
``dat_valid``      out   1     data beat valid
``dat_last``       out   1     marks the second beat
``dat_data``       out   256   data beat
``rty_valid``      out   1     an entry's time-out has expired
``rty_ready``      in    1     the top takes the reissue request
``rty_entry``      out   7     its entry
``rty_clr``        in    1     stop the time-out of ``rty_clr_entry``
``rty_clr_entry``  in    7     entry whose owed mask on this port became empty
``cfg_timeout``    in    16    tick period, static
``scan_en``        in    1     scan shift enable
``scan_mode``      in    1     scan mode
``scan_in``        in    2     scan chain inputs, core and link domain
``scan_out``       out   2     scan chain outputs
``lnk_clk``        in    1     link clock
``lnk_rst_n``      in    1     link reset pin
``tx_valid``       out   1
``tx_ready``       in    1
``tx_data``        out   256
``rx_valid``       in    1
``rx_ready``       out   1
``rx_data``        in    256
``rx_rst_req``     out   1
================== ===== ===== ===================================================

Every partition output on the west edge is driven by a register, so the top
can time it as a leaf-to-leaf path. ``snp_ready`` high in a cycle guarantees
that a command in that cycle is taken. ``snp_cores`` of a new request holds
the cluster byte expanded to eight bits for each cluster; of a reissue, the
owed mask. The partition queues up to four commands and sends the flagged
clusters of each in turn; a cluster with no core to snoop sends no flit, and
a core that is not in ``snp_cores`` gets an empty slot in its cluster's
flits.

An ack flit whose entry is at or above ``ENTRIES`` changes nothing and is
counted in ``DROPS``\ N, as are repeated copies of an ack flit already
applied.

The top asserts ``dat_gnt`` for one cycle. The ack flit leaves the FIFO at
the edge that samples ``dat_gnt``, and its two data beats follow on the two
next edges. ``ack_*`` show the ack flit one edge after it leaves and
``dat_*`` each beat one edge after it leaves. ``dat_req`` falls at the edge
that samples ``dat_gnt`` and stays low for at least two cycles after it. The
top grants at most once every two cycles over all ports.

A reissue request stays valid until taken and is never withdrawn. When
several entries expire, the lowest is asked first. The time-out of a taken
request stops until a command for that entry arrives on ``snp_``, which
restarts it and clears any expiry not yet asked. An ``rty_clr`` stops it for
good; a command and an ``rty_clr`` for one entry in the same cycle restart
it. The top ignores a reissue request for an entry that owes nothing on the
port. It hands no entry to a new request while a reissue request of any
port names it or the reissue unit is handling one for it, so a request
raised before its entry ended is always ignored.

While ``ack_hold`` is high, no ack flit without data leaves the receive
FIFO at the edge that samples it. A flit that left at an earlier edge still
shows on ``ack_*`` one edge after it left. Data-grant requests, the three
flits of a grant and the flush of a reset go on as usual. The top raises
``ack_hold`` only while a reissue request of this port waits on its acks.

During a link reset ``ack_lnk_rst`` is high, ``snp_ready`` and ``dat_req``
are low and every time-out of the port is stopped.

Asynchronous FIFOs
~~~~~~~~~~~~~~~~~~

Each partition has a transmit and a receive FIFO of six 256-bit entries. The
write and read pointers count through twelve states in a Gray code that
changes one bit at every step, the wrap included: codes 2 to 13 of the 4-bit
reflected Gray code, 0011, 0010, 0110, 0111, 0101, 0100, 1100, 1101, 1111,
1110, 1010 and 1011. Each pointer crosses through a two-flop synchronizer and
is decoded to binary before the full and empty comparisons. A synchronized
pointer moves by at most one code step at each edge of its receiving clock.

A lone reset of one side never moves a pointer that the other side still
reads. The side in reset stops, and the reading side flushes by moving its
read pointer up to the synchronized write pointer. Pointers return to their
first code only while both the core and the link reset are asserted.
