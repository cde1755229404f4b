Release history
===============

This record keeps what the project's front page said of releases 1.0, 1.1
and 1.2 while each was current. Release 1.1's and 1.2's figures stand
beside release 1.3's in the table of the front page, and release 1.0's are
in ``runs/release-1.0.rst``.

Release 1.2 is commit ``be65c8c``, the frozen design of ``b49e09b`` with ECO
1, laid out again on release 1.1's floorplan set on the grid that placement
keeps, with spare cells in the top and ECO 1 made in metal only on four of
them. One ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` of a clean
checkout of that commit rebuilt every level to GDS, ran the whole sign-off
of the partition, of the top before its ECO and of the ECO level with the
release bars, and every one of the project's own checks on the layouts that
ship, and exited 0 in 1 hour 16 minutes (runs 108 to 110,
``runs/release-1.2.rst``). Its final DEFs have the checksums ``1bf00051...``
(partition), ``e1161127...`` (top) and ``db990677...`` (ECO level). Its
documents were last changed at ``e800047``. Release 1.3 found seven faults
and a clock check weaker than the requirements in it
(``doc/design_review.rst``, M10 to M17).

Release 1.1 is commit ``acfab71``, the frozen design of commit ``b49e09b``
with ECO 1 (``runs/eco-1.rst``). One ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` of a clean checkout of that commit rebuilt every
level to GDS, the ECO included, ran the whole sign-off of the partition and of
the ECO level with the release bars and then every one of the project's own
checks, and exited 0 in 1 hour 56 minutes. The frozen top was rebuilt as the
ECO's start, and its final DEF has the checksum of the one signed off in runs
50 and 51, whose sign-off of the frozen top stands. The partition's run ends
``SIGNOFF PASS`` (28 passed) and the ECO level's ``SIGNOFF PASS`` (31 passed,
levels and frozen keeps included). Scan shift through every chain, clock
targets, floorplan of both levels, SLVT share, the hierarchy's IR drop, flat
timing, the trunk plan, the regional-gate enables and the four-state reset
check passed on the layouts that ship. These are runs 57 and 58 of
``runs/runs.csv``, described in ``runs/release-1.1.rst``. A checkout of
``acfab71`` rebuilds release 1.1, and so did commit ``ff8fbdd``, the last
before release 1.2's floorplan: the partition's, the frozen top's and the
ECO level's final DEFs came out with the same checksums (``1bf00051...``,
``b6a6f4a2...``, ``c4a01c7b...``).

Since release 1.1 the floorplan check measures each partition against the
macros that face it, and it finds a channel of 12.16 um between ``u_port3``
and the data buffer's row below the stack in release 1.1's layout (and in
release 1.0's, which has the same macro places), 0.16 um over the limit.
The placed-design check (``make check-top``) also fails on release 1.1's
placed top for three reasons given there. Both stand in
``signoff/pending``. ``make signoff`` ran the floorplan check, so up to
``ff8fbdd`` it ended with that check failing. Release 1.2 fixes both.

A layout of the top along its data flow, with the data buffer's macros in a
band between ``u_port1`` and ``u_port2`` and the lower partitions mirrored,
was tried as release 1.2 in eight trials, and release 1.1's floorplan with
the link ports' buffers held at their pins in one more
(``runs/top-floorplan-1.2.rst``). None beat release 1.1 on global-route
overflow, wire and setup together, so release 1.1 stays the release and its
floorplan stays in the flow. The
partition's abstract now allows the mirrored placement (``SYMMETRY X``); its
layout, netlist and Liberty are unchanged.

The frozen design is ``b49e09b``. Its RTL, testbench, constraints and flow
stay as they are, and ``make`` rebuilds its databases exactly. ECO 1 fixes
fault M9 (``doc/design_review.rst``), found on that design by a new directed
phase of the testbench: a snoop command that waited in the top's command
register when its port's link was reset crossed the link once the reset
ended, for a request that then ended with status 2 or was answered by the
die. The fix clears the command register of a port while its link is in
reset. ``eco/helenium_eco1.patch`` makes it, with the new testbench phases,
in a copy of the RTL and bench, and ``eco/helenium_eco1.tcl`` makes it in
the frozen top's routed database, as four AND gates in fill sites beside
the registers that they feed, with only their nets routed again. The ECO level
(``signoff/helenium_eco1.toml``) keeps the frozen top's ports, pins, pin
order, outline, clock tree and placement (4 cells added, none moved or
removed), and its netlist is proved equal to the patched RTL synthesized
afresh.

Release 1.0 is commit ``d7cb105`` (runs 46 and 47, ``runs/release-1.0.rst``).
It carries faults M8 and M9. Its hand-off views and documents are replaced
by those of release 1.1.

The hand-off views of release 1.1 were built again by ``make handoff`` of
``dabba8f`` from a ``make signoff`` of a clean checkout of ``a1bd281``
(runs 77 and 78, 52 minutes), which rebuilt the release run's layouts with
the same checksums and ended ``SIGNOFF PASS`` at the partition (28 passed)
and the ECO level (31 passed); every own check passed but the top's
floorplan check. The views now include the top's timing model at TT, and
flat timing passes at TT as well (setup +214.9 ps, hold +15.4 ps, run 79).
``doc/integration.rst`` describes them, with the AXI4-Lite timing against the
``axi_clk`` pin that the Liberty models cannot carry.
``doc/clocking.rst`` gives the trunk plan and the enable slacks of the
regional gates from the same run.
