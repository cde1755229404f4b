Release 1.0
===========

This record covers the release run of commit ``d7cb105`` (release 1.0),
the fault found after it (M8) and its fix, and the sign-off of the fixed
design.

Flat timing
-----------

In the clean run of ``c1eec90`` flat timing missed hold at SS from
``req_data`` into ``u_intake.slot`` by 4.2 ps, where the top's sign-off gave
the same path +19.8 ps. The data paths of both reports are identical, cell
for cell. The gap lies in the reference of the input delay: the
constraints count port delays from the register nearest the mean clock
arrival, and at the top's level the partitions are macros, so that mean is
over the top's own registers (``u_snoop_issue.snp_type[0]``, early arrival
310.8 ps). Flat, the partitions' 10,716 registers on ``clk`` joined the
mean, and the register picked sat inside ``u_port1`` with an early arrival
of 286.8 ps, 24 ps sooner, because its longer clock path spreads further
under the same derates.

The port budgets are the block's contract with its neighbours, and the
integration notes publish the top's own mean as the arrival to balance to.
``make flat-timing`` now keeps only the top's registers for a clock that
reaches them (``clk``, ``cfg_clk``), and the partitions' link registers for
a link clock, which reaches no register of the top. A case whose
constraints source the helper by another path stops the check with an
error, as it must.

===== ======== ============================ ============================
Mode  Corner   ``c1eec90`` run, setup/hold  release run, setup/hold
===== ======== ============================ ============================
func  SS       +90.2 / -4.2 ps              +90.2 / +19.0 ps
func  FF       +299.1 / +2.4 ps             +299.1 / +9.6 ps
shift SS       +386.1 / -6.2 ps             +358.3 / +21.1 ps
shift FF       +640.4 / +0.6 ps             +630.2 / +5.0 ps
===== ======== ============================ ============================

Release run
-----------

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran on a clean checkout
of ``d7cb105`` in 1 hour 43 minutes and exited 0. Its layouts are identical
to those of the ``c1eec90`` run (the DEF files of both levels have the same
checksum), and every figure of both reports equals the recorded one.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS helenium_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS helenium: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   chain 8: 7539 flops, 0 of 64 bits wrong          (every chain of both levels 0 of 64)
   chain 0: 2659 flops, 28 of 64 bits wrong         (the cut chain, which must fail)
   FLOORPLAN CHECK PASSED                           (both levels)
   ok    slvt    60195 cells: LVT 57677, RVT 0, SLVT 2518 (4.2%, at most 25%)
   partition 0.14%, top 1.71%, total 1.84% of VDD, limit 3.0%
   trunk plan: PASS
   flat timing: PASS
   gate enables: PASS
   xcheck: rtl passes

These are runs 46 and 47 of the run table. ``make handoff`` then built the
hand-off views from the run's outputs (``doc/integration.rst``). Release 1.0
is named by its commit, ``d7cb105``.

Fault M8
--------

A directed phase written for partition mutant 26, whose time-out candidate
logic it exercises, found a fault in the released RTL
(``doc/design_review.rst``, M8). A partition never withdraws a reissue
request. One raised for entry 17 on port 0 waited while the reissue unit
served port 3, die 0 answered the entry meanwhile, and the entry was
released and handed to the next request on die 0. The unit then took the
old request, read the new request's owed cores and reissued it 8 cycles
after its own snoop:

.. code-block:: text

   BENCH ERROR at 11163.5 ns: request 1534 (ID 109, mask 00000010) on the reused entry 17 of request 1477 (ID 18, mask 00000002) had 2 attempts on die 0 in 300 cycles
   BENCH ERROR at 12090.9 ns: DROPS0 reads 1 at the end, expected 0 to 0

The reissue spends the new request's retries, so a request that then loses
an ack ends with status 1 one attempt early. No data is lost, since the
die answers both copies and the data of either is kept once.

Commit ``103de61`` fixes it at the top: the entries' release pick skips
every entry that a raised reissue request names, so the old request is
taken while its entry owes nothing and dropped. The fix adds 381 cells to
the top's synthesized netlist (38,461). The ``reset_link`` run gains the
phase in two variants, the candidate's entry answered (which catches
partition mutant 26) and the asked entry answered (which fails on
``d7cb105`` as above); both pass on the fix at both levels.

Top mutant 8 (a restart of the candidate's entry in the cycle after its
pick) is now argued unreachable from the top by cycle count: the top's
``rty_clr`` of an entry comes from a registered ``done_valid``, and its
release, free-list write, head refill, intake pop and new command follow
in separate cycles, so the same entry's next ``start`` comes at least six
edges after its ``rty_clr``, and a restart through a reissue needs the
unit's four states. This is an argument from the RTL, not a proof.

Layout of the fix
-----------------

The partition's layout is unchanged (same DEF checksum). The top was laid
out again from its new netlist. A clean ``make signoff SIGNOFF_ARGS=--release``
of ``103de61`` passed the partition (run 48, mutants 30 of 30) and failed
the top (run 49) on two items:

.. code-block:: text

   FAIL  routing      5 of 7 items passed, 1890 s
           fail rules/Lef58SpacingEndOfLine/M4: 1 in .../routing/violations.txt: inst:u_databuf.u_ram3.u_macro and net97904 at 123.428 20.172 um
           fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: VSS and net97904 at 123.402 20.196 um, inst:u_databuf.u_ram3.u_macro and net97904 at 123.428 20.172 um
   FAIL  record       19 of 21 items passed, 0 s
           fail setup_slack_ns: 0.059573, recorded as 0.085304 (within 0.02)
           fail wire_length_um: 7.6173e+05, recorded as 7.0861e+05 (within 1.42e+04)

The router had left three markers where a hold buffer's net reaches
``wdata_in[45]`` on the west edge of ``u_databuf.u_ram3``, between the
macro's obstruction and a supply strap, and reported them as hemmed in.
A routing repair stage now follows detailed routing: it destroys the wires
of the signal nets named at the router's markers and routes them again on
the finished database, and writes nothing when the router ended clean. On
this top one round rerouted ``net97904`` and left no marker. The new
placement also moved the figures beyond the record's 2%, so a release run
of the fix needs a recorded run first.

Sign-off of the fix
-------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean checkout
of ``b49e09b`` in 1 hour 54 minutes and exited 0 (runs 50 and 51). It
wrote the new record in ``runs/signoff.csv``.

.. code-block:: text

   router markers: 3                                (routing repair of the top)
   round 1: rerouting net97904
   round 1: 0 markers left
   routing repair: PASS
   SIGNOFF PASS helenium_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 3148 s
           note: survivor 8 (all): rtl/helenium_port_timeout.sv:97: 'start_entry == candidate_entry' stuck at 0, in the logic of u_port3.u_timeout.candidate_cancel
           note: survivor 12 (all): rtl/helenium_response.sv:128: bit 0 of 'total + int'(bits[index])' stuck at 1 in 'total >= count', in the logic of u_response.reissues (Yosys's $ge, pin A, bit 0 of 4)
   SIGNOFF PASS helenium: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ok    slvt    60781 cells: LVT 57218, RVT 0, SLVT 3563 (5.9%, at most 25%)
   partition 0.14%, top 1.71%, total 1.84% of VDD, limit 3.0%
   trunk plan: PASS
   flat timing: PASS
   gate enables: PASS
   xcheck: rtl passes

================================ ===================== =====================
Figure                           Release 1.0           ``b49e09b``
                                 (runs 46, 47)         (runs 50, 51)
================================ ===================== =====================
setup, SS, top                   +85.3 ps              +59.6 ps
hold, worst, top                 +9.1 ps               +6.0 ps
flat setup / hold, worst         +90.2 / +5.0 ps       +59.6 / +5.2 ps
top clock latency / block skew   383.2 / 52.4 ps       377.7 / 34.9 ps
partition tap spread             2.9 ps                1.7 ps
top cells, synthesized / placed  38,080 / 60,195       38,461 / 60,781
wire length, top                 708.6 mm              761.7 mm
global route overflow, top       72 tracks             158 tracks
power at TT, workload, top       156.2 mW              156.6 mW
static IR drop, top, worst rail  1.71%                 1.71%
mutants caught, partition / top  29 / 28 of 30         30 / 28 of 30
================================ ===================== =====================

The partition's layout is that of release 1.0. The top's floorplan is
unchanged, but its placement is new, and its setup margin and wire length
moved more than the fix's 381 cells explain; the cause was not analysed.
The run's DRC sample and seeds 1 and 2, run on the same layout in folders
of their own, checked 185 of the top's 532 windows
(``scripts/drc_windows.py``), and all passed.

Not checked
-----------

- ``b49e09b`` has had no release run. It needs a run after the recording
  one, and none was made.
- ``make handoff`` was not run on the layouts of ``b49e09b``.
- The top's DRC windows not drawn by any run are unchecked: 347 of 532 on
  each top layout.
- Flat timing at TT was not run.
