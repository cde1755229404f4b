ECO 1: commands waiting at a link reset
=======================================

This record covers fault M9, found on the frozen top of commit ``b49e09b``,
and its fix as a functional ECO on that top's routed database.

The fault
---------

The bench gained a directed phase, ``commands_behind_link_reset`` in run
``reset_link``, for the rule that a snoop command waiting for port N when its
link reset starts is dropped (``doc/interface.rst``, Clocks and resets). It
holds port 0's transmit side until the partition's command queue is full, so
that the next command waits in the top's command register, and then resets
port 0's link for 16 to 72 link cycles, with a new request's or a reissue's
command on entries 0, 1 and 63.

On the frozen RTL (sign-off ``bench`` of ``b49e09b`` with the new bench)
run ``reset_link`` failed with 54 errors, run 54 of the run table. Every case
on entry 63 with a reset of 16 to 56 link cycles failed, and the cases on low
entries and with resets of 62 cycles or more passed. The top drops a waiting
command only when the clearing scan after the reset reaches its entry, one
entry a cycle from entry 0, about 70 cycles for entry 63. The partition takes
commands again as soon as its link is out of reset, so a command on a high
entry crosses the link first. A new request's snoop was then answered by the
die and the request ended with status 0, and a reissue's snoop crossed while
its request still ended with status 2:

.. code-block:: text

   BENCH ERROR at 13038.5 ns: reissue command of entry 63 behind a link reset of 16 cycles: port 0 sent a flit of request 1622 (ID 71, mask 00000004) at 12993.8 ns, after the reset
   BENCH ERROR at 13871.5 ns:     new command of entry 63 behind a link reset of 16 cycles: request 1770 (ID 43, mask 00000008) ended with 000000000004002b, expected status 2
   BENCH FAIL: 54 errors in run reset_link

The same bench added two phases to run ``config``, for the cycle at which
STATUS entries-in-use changes and for CTRL gating writes, and a port-level
assertion on reissue time-outs in the die model. These pass on the frozen
RTL.

The fix
-------

The command valid register of each port (``u_snoop_issue.snp_valid``) is
now cleared while the port's link is in reset in the core domain
(``ack_lnk_rst`` of its partition), so the waiting command is dropped at
once, and the clearing scan still completes its request with status 2. An
assertion holds that no command is loaded in that time. The frozen RTL and
bench stay as they are; ``eco/helenium_eco1.patch`` makes the change and the
new bench phases in a copy (``make eco-src``).

The ECO
-------

``eco/helenium_eco1.tcl`` reads the frozen top's routed database
(``5_route.odb``) and writes its own. For each port it finds the command valid
register by name, the net on its D pin and its driver, and, through the
repair buffers on the partition's ``ack_lnk_rst`` net, the existing
inverter of the link reset nearest to the register. It adds one
``AND2x2_ASAP7_75t_L`` of the next state and the inverted link reset in
front of D, in the site of the fill cell nearest to the register, its
driver and the inverter. Fill is placed again in the rest of each freed
site, the four old next-state nets, the four inverter outputs and the four
new nets lose their wires, and incremental global and detailed routing
route them again. The routing repair stage and the stock flow's final
stages (metal fill, extraction, netlist, GDS merge) follow in the ECO's own
folder, ``build/helenium_eco1``.

==== ======================== =========== ======================= ===========================
Port Register D net, driver   Inverter    New cell                Fill cell it replaced
==== ======================== =========== ======================= ===========================
0    ``_38068_``, ``_68918_`` ``_48393_`` ``eco1_command_drop_0`` DECAPx10 at 38.232, 213.570
1    ``_38409_``, ``_69259_`` ``_48382_`` ``eco1_command_drop_1`` DECAPx6 at 46.764, 233.280
2    ``_38642_``, ``_69492_`` ``_48386_`` ``eco1_command_drop_2`` DECAPx6 at 46.170, 211.410
3    ``_38987_``, ``_69837_`` ``_48390_`` ``eco1_command_drop_3`` DECAPx10 at 49.842, 209.790
==== ======================== =========== ======================= ===========================

The router's first pass left 6 markers and its next pass none, so the
routing repair found nothing to repair. The new endpoints keep their margins:

=================================== ========== =========
``u_snoop_issue.snp_valid`` D, func frozen top ECO
=================================== ========== =========
worst setup at SS, of the four      +230.6 ps  +205.2 ps
worst hold at SS, of the four       +109.8 ps  +121.0 ps
worst hold at FF, of the four       +53.2 ps   +59.6 ps
=================================== ========== =========

Sign-off of the ECO level
-------------------------

``signoff/helenium_eco1.toml`` has the top's limits under the ECO level's
name, reads the patched RTL and bench, and compares the final layout with
the frozen top's final DEF. Its first whole run (run 56, on the working
build of ``61af0b4``) ended ``SIGNOFF PASS`` with 30 checks passed and wrote
the record:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 250 s
   PASS  frozen       6 of 6 items passed, 415 s
   PASS  bench        19 of 19 items passed, 601 s
   PASS  mutants      2 of 2 items passed, 3821 s
   PASS  drc          3 of 3 items passed, 3900 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS helenium_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

================================ ===================== =====================
Figure                           Frozen top (run 51)   ECO 1 (run 56)
================================ ===================== =====================
setup / hold, worst              +59.6 / +6.0 ps       +59.6 / +6.0 ps
placed cells                     60,781                60,785
cells added / moved / removed                          4 / 0 / 0
nets routed again                                      22
wire length                      761.7 mm              761.8 mm
power at TT, workload            156.6 mW              156.6 mW
static IR drop, worst rail       1.71%                 1.71%
mutants, all / control           28 of 30 / 20 of 20   28 of 30 / 20 of 20
lines / branches covered         99.8% / 99.5%         99.8% / 99.5%
================================ ===================== =====================

The frozen check counts 22 nets routed again, ten more than the ECO script
named, because the detailed router also moved wires of neighbouring nets.
Fill cells are not counted among the added or removed cells. The gate-level
runs of the bench, the link-reset phase included, pass on the patched RTL
synthesized afresh and on the ECO's final netlist.

The mutants are those of the frozen top. Top mutant 8 (``start_entry ==
candidate_entry`` stuck at 0 in ``u_port3.u_timeout``) still survives. If
the race that it opens were reached, a reissue snoop would leave a port
shortly after its request's first snoop. The bench now asserts at every
port that no reissue snoop leaves sooner than its request's time-out allows
(``reissue_after_timeout`` in the die model). It did not fire in any of the
twelve runs on the ECO's RTL, and it fired 40 times in run ``reissue`` on a
scratch copy of the bench with its threshold tripled. Top mutant 12 is
equivalent, as before.

The own checks on the ECO's layout passed on the same build: scan shift
through every chain, the clock report, SLVT share (5.9% at the top), IR
total (1.84%), flat timing (worst setup +59.6 ps, hold +5.2 ps), the trunk
plan and the regional-gate enables.

Not checked
-----------

- The STATUS rule is checked for entries that end without a line or hold,
  with a response credit available. Responses that wait for a credit and
  entries with a line or a hold are not reached by that phase.
- The ECO adds no timing repair. Its four endpoints have at least 205 ps of
  setup and 59 ps of hold margin, so none was needed, but the script would
  not repair a miss on its own. Sign-off timing is the check.
