Protocol model checking
=======================

The retry protocol and the scoreboard pipeline are checked with two Murphi
models. The message model (``model/helenium_protocol.m``) follows requests,
core snoops, acks and owner lines between the block and the dies, one
message at a time. The pipeline model (``model/helenium_scoreboard.m``)
follows one port's scoreboard cycle by cycle. Rumur (Debian package
``rumur``) translates each model into a C verifier, which is compiled with
``-O2 -mcx16`` and run with two threads.

``make model`` builds and runs the three runs below in ``build/model`` and
fails when a verifier reports an error, a property is not proved or a run
exceeds five minutes. ``make -C model faults`` runs the models with one
design rule broken at a time and fails unless every such run ends on the
check that the rule protects. Neither target runs in CI. A verifier prints
its counterexample into ``build/model/NAME.log``.

Message model
-------------

The block side holds the free list in first-in, first-out order and, for
every entry, its state, snoop type, reissue flag, port-reset flag,
data-received bit and line-pending bit. For every entry and port it holds
the owed mask, the time-out, the reissue count and the generation. A
generation is kept as the lag of each message behind its port's current
generation, modulo four. This carries the same information as the 2-bit
counters and lets states that differ only in the counter values merge.

A core answers its snoops in order, and its ack is applied by the scoreboard
in the same step. The time that a message spends in the link is therefore
spent in the core's snoop queue, and acks of different cores on one port can
arrive in any order. Every ack flit carries one core. An ack is applied when
its generation is the port's current one and its core still owes, and it
completes the request when the last owed bit of the entry clears. A
time-out that expires on a port with owed cores reissues to those cores and
advances the port's generation, or completes the request with status 1 once
the port has had ``RETRY`` reissues. Every completion clears the owed masks
and advances the generation on every port.

Time is counted in global ticks. A time-out expires on the second tick after
its snoops were queued. A core must answer a snoop before the third tick
after it was queued, so a tick cannot occur while a snoop of age two waits.
An answer can therefore arrive after the time-out that reissued it, which is
the case that the generations exist for. A die can also lose a snoop and
never answer it.

One line is modelled. The home agent grants it to any core while no request
is busy and no modified line is on its way to the buffer. A request has one
of two types. A shared-read snoop makes the owner send the line and keep it,
and an invalidating snoop makes the owner send the line and give it up. The
line travels with its ack flit and is written into the buffer one step
later. Its acceptance is decided at the ack.

A link reset flushes the snoops that had not left the adapter. Snoops that a
core had already received stay with it and are answered after the link is
up, within the same bound. The reset clears the port's owed masks, and each
request that owed acks there completes with status 2 when its other ports
have answered.

The model runs at two sizes, because two ports with two cores each did not
finish (more than 17 million states after five minutes).

=========================== ================== ==================
Parameter                   ``protocol_ports`` ``protocol_cores``
=========================== ================== ==================
entries                     2                  2
ports                       2                  1
cores on a port             1                  2
``RETRY``                   2                  2
generation bits             2                  2
snoops waiting at one core  3                  3
lost snoops                 no                 yes
link resets                 yes                yes
=========================== ================== ==================

A request snoops no core, one core or every core of each port. A request or
reissue whose snoop would be a fourth one waiting at a core waits itself.

============================================== ====================================================
Property                                       Check
============================================== ====================================================
no request completes twice                     assertion at every completion
every request completes                        no deadlock, and from every reachable state a state
                                               with every entry on the free list can be reached
at most one line per request                   assertion when a line is sent
a line is sent only for its own request        assertion when a line is sent
no snoop copy acts on a core after its         assertion at the core, and at every completion with
request completed with status 0                status 0 no copy of the request is in flight
a modified line is never lost                  a line given up by its owner is sent, unless its
                                               request completed with status 1 or 2
the line of the live request is kept when its  assertion when a line is discarded
own ack completes the request
an old attempt's ack never clears an owed bit  assertion when an ack clears an owed bit
of a new life of the entry
============================================== ====================================================

Rumur proves liveness as reachability from every state, without fairness.
With answers bounded in ticks and a reissue limit this shows that no state
is stuck short of completion. The checks use ghost state that the design
does not have. Each message carries whether its request is live or was
completed with status 0, or with status 1 or 2.

The message model leaves out the data grant, the buffer's line count and the
credits, the pause of time-outs while a port waits for a grant, the reissue
handshake between partition and top (expiry and reissue are one step), the
core and configuration resets, lost snoops with two ports, and acks that
carry more than one core.

Pipeline model
--------------

The pipeline model holds one port's scoreboard. Its two banks are selected
by entry bit 0, and each has one read port, one write port and a registered
read. The model also holds the two-slot allocation buffer, the pending bits
and the abstract owed mask of every entry. One step is one core cycle.

================== ==========================================================
Cycle              Action
================== ==========================================================
read cycle         The partition's ack, or a reissue read in a cycle without
                   an ack, addresses its bank. At the closing edge the bypass
                   source is chosen and registered. It is the ack
                   write-back written at that edge, or else a buffer slot
                   that holds the entry.
check cycle        The owed mask from the bypass, or else from the macro, is
                   cleared of the acking cores. An ack with the current
                   generation writes back at the closing edge, and the port
                   is done when the mask turns from non-zero to zero.
every cycle        A slot writes in a cycle whose bank has no write-back,
                   slot 0 first. The intake pushes at most one allocation,
                   and only into a free slot.
================== ==========================================================

A word written at an edge reads back as unknown at that edge, so such a read
must be served by a bypass. An ack write-back to a word that waits in the
buffer carries that word to the macro, and the slot is dropped. When an
entry completes with status 1 or 2, its waiting slot is dropped. Every ack
with the current generation writes back, even if it clears nothing.

After every cycle the model checks, for every live entry, that the buffer
slot holding it, or else its macro word, equals the abstract owed mask. It
also checks that every read after bypass equals that mask, that pending
clears only on a change from non-zero to zero and never twice, that the
buffer never overflows, and that from every state the buffer can empty.

The model has four entries, two per bank, and two cores. Allocations may
come every cycle. An entry is free again in the cycle after it completes,
and acks may arrive at any time after its allocation, which covers more
than the real round trip. The other ports, the combiner and acks with a
stale generation (which only read) are left out. Six entries did not finish
in fifteen minutes.

Results
-------

Both models pass with the design rules given in Findings. Times are for two
threads on a shared machine, vary by about 15%, and do not include the C
compilation, which takes about a minute for all three.

================== ========== =========== ============ ========
Run                States     Rules fired State (bits) Time (s)
================== ========== =========== ============ ========
``protocol_ports`` 1,666,669  7,826,330   183          98
``protocol_cores`` 938,446    4,423,851   156          55
``scoreboard``     99,956     3,945,140   69           48
================== ========== =========== ============ ========

Every cover point was reached, among them reissue, a late ack of an earlier
attempt, error completion, port-reset completion, a second line discarded,
back-to-back acks of one entry, an ack of a word in the allocation buffer, a
full buffer and an allocation write waiting for its bank.

Findings
--------

**The entry hold is counted from the wrong event.** The interface
specification (section Entry release) holds a reissued or failed entry for
two ticks after its completion. A request can complete right after one of
its snoop commands, and two ticks are then too short for that snoop's
answer. In ``protocol_ports`` a request snoops one core on each of two
ports. Port 0 resets its link after its core has received the snoop, port 1
answers, and the request completes with status 2 at once. Two ticks later
the entry is free while the port 0 core still holds the snoop, which it may
answer until the third tick. Three short requests for port 1 alone take the
entry in turn, and each completion advances the entry's generation on port
0, which wraps to the generation of the old copy. A fourth request snoops
port 0, and the core's answer to the old copy clears the new request's owed
bit. The same happens without a link reset when the last reissue on one port
is sent just before the reissue limit expires on another port, so the
request completes with status 1 while that reissue is fresh.

The fix is to count the hold from the entry's last snoop command on any
port. An entry that was reissued, or completed with status 1 or 2, returns to
the free list at the third tick after its last snoop command was queued, and
not before its response. The rule needs a bound on the dies, which the
specification should state. The ack of every core snoop reaches the
scoreboard before the third tick after its command was queued, or never. An
ack within ``2 × TIMEOUT`` core cycles always meets this. Both models pass
with this rule. A hold of two ticks from
the last command fails, so three is the least.

**Reissued entries that complete with status 0 need no hold.** Owed bits
clear only on acks of the newest attempt, and cores answer in order, so at a
completion with status 0 no copy of the request is in flight. The model
asserts this at every such completion, and passes with the hold limited to
status 1 and 2. The hold of reissued entries is harmless and can stay.

**A line can be lost after a completion with status 1 or 2.** A copy of a
finished request can still reach an owner within the answer bound, even an
owner that received the line after the failed response. The owner gives the
line up and the block discards it. The interface specification should say
that for up to ``3 × TIMEOUT`` cycles after a response with status 1 or 2 a
core can lose a line to a copy of that request.

**The allocation buffer must not take a bank from an ack write-back.** An
earlier form of the rule gave the buffer priority once it was full. In the
pipeline model the buffer holds entries 0 and 3 when an ack of entry 2
writes back to bank 0 in the cycle in which entry 0 needs bank 0. The buffer
takes the bank, and entry 2's word keeps a core that has answered. The
design specification now gives write-backs the bank in every cycle (section
Scoreboard write load) and makes the intake wait for a free slot (section
Request intake). The wait
is needed.
Without it a die that repeats an ack with the current generation every cycle
keeps bank 0 busy, entries 2 and 4 allocated two cycles apart wait, and the
next allocation, two cycles later, overflows the buffer.

**A write-back must carry a buffered word of its own entry.** The
specifications compare every read with the buffer but do not say what an ack
write-back does to a word that still waits there. If the write-back only
writes the macro, the slot keeps the allocation mask, the next read returns
it and the slot later overwrites the macro. The write-back must take the
word with it and drop the slot.

**A waiting slot must be dropped when its entry ends with status 1 or 2.**
Otherwise, if the slot is still waiting when the entry is taken again, two
slots hold one entry and the older one can overwrite the newer word. This
needs the slot to wait through the whole hold, which takes ack write-backs to
its bank in nearly every cycle for three ticks, but nothing prevents it.

Decisions
---------

The following rules were decided where the specifications were silent, and
the models follow them.

- The ack of every core snoop reaches the scoreboard before the third tick
  after its command was queued, across link resets too, or never.
- A core that had received a snoop before its link reset still answers it.
- Snoops that a link reset flushes are those that had not left the adapter.
- Status 2 is set on every request that owes acks on the port when its
  link reset is asserted.
- A line given up to a request that completed with status 1 or 2 is
  discarded.
- The home agent grants a line only while no request is busy.
- An ack and an entry's end (status 1 or 2) at the same edge leave the ack
  dropped.
- A read of a word that is written at the same edge returns an unknown
  value.
- Buffer slots write in slot order, each when its bank has no write-back.
- Every ack with the current generation writes back, even if it clears
  nothing.

Fault runs
----------

The make target of each run is its name with the prefix ``fault_``.

============================== ============================================== ==========================================
Run                            Rule broken                                    Check that fails
============================== ============================================== ==========================================
``hold_from_completion``       hold of two ticks from completion              an old attempt's ack clears an owed bit
``hold_from_error_completion`` the same, lost snoops, no link reset           an old attempt's ack clears an owed bit
``generation_kept_at_reissue`` reissue keeps the port's generation            a snoop copy outlives its normal completion
``owed_kept_at_error``         status 1 keeps owed masks and generations      a request completes twice
``line_twice``                 no data-received check                         a request sends two lines
``line_decided_at_write``      acceptance decided when the line is written    the line of the live request is discarded
``allocation_wins_bank``       full buffer takes the bank, no intake wait     macros and buffer hold the owed masks
``intake_ignores_buffer``      no intake wait, six entries, one allocation    allocation buffer overflow
                               every two cycles
``no_write_back_bypass``       no bypass from the write-back                  a read of a word being written
``no_buffer_bypass``           no bypass from the buffer                      a read of a word being written
``write_back_skips_buffer``    write-back leaves the buffered word            macros and buffer hold the owed masks
``slot_kept_at_end``           slot kept when its entry ends                  macros and buffer hold the owed masks
============================== ============================================== ==========================================

Bench tests
-----------

Each counterexample becomes a run of the top-level testbench, or a phase of
one, since the sign-off command takes at most twelve runs.

============================ ===================================================================== ================================
Run                          Case                                                                  Counterexamples
============================ ===================================================================== ================================
``reissue``                  a core answers the original and the reissue with data, and a late     ``owed_kept_at_error``,
                             ack follows a completion with status 1                                ``line_twice``,
                                                                                                   ``generation_kept_at_reissue``
``reissue``, phase           with all but one entry held by a slow die, the trace of the first     ``hold_from_completion``
reuse after a link reset     finding (a link reset after delivery, status 2, three short requests
                             on another die, then the old answer inside ``2 × TIMEOUT``), and the
                             new request must complete only after its own ack
``latency``                  owner data whose ack completes the request, and back-to-back acks of  ``line_decided_at_write``,
                             one entry                                                             ``no_write_back_bypass``
``reuse_after_error``        the same with lost snoops, where the last reissue on one die is sent  ``hold_from_error_completion``
                             64 cycles before the status 1 response, while its port waits for a
                             data grant
``backpressure``, phase      acks with the current generation to even entries in every cycle while ``allocation_wins_bank``,
ack storm                    requests arrive, some of them for words still in the allocation       ``intake_ignores_buffer``,
                             buffer, and ``req_ready`` falls while a buffer is full and every      ``write_back_skips_buffer``,
                             response comes only after its last owed ack                           ``no_buffer_bypass``
``reset_during_ack_storm``   an ack storm on one bank while an entry whose allocation write waits  ``slot_kept_at_end``
                             ends with status 1, then the entry is taken again and must complete
                             with status 0 after its own ack
============================ ===================================================================== ================================

The last run ends the entry by error, where the model's trace ends it by a
link reset. A link reset of the storm's port stops the storm and lets the
waiting write go, and a link reset of another port cannot end an entry that
still owes on the storm's port, so the bench cannot reach the trace's order.
The run was seen to fail on a copy of the RTL that keeps the slot at the
entry's end. ``reuse_after_error`` was seen to fail on a copy that holds an
entry for two ticks after its last snoop command, but it does not catch a
hold of two ticks after the error completion, because an error completion
falls on a tick.
