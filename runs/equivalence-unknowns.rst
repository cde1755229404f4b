Partition equivalence and the RTL's unknown values
==================================================

The first equivalence job on the partition required every unknown value of
the RTL reference to be matched by the netlist, as the synthesis tool's
recipe suggests. It reached its time limit without a verdict, on the
synthesized netlist and on the placed one alike.

The reference lists two values that the RTL leaves open. The transmit and
receive FIFOs keep six entries and read them with a 3-bit index, so an index
of 6 or 7 would read past the end (``rtl/helenium_port_transmit.sv`` and
``rtl/helenium_port_receive.sv``). The netlist gives those reads some fixed
value, which no proof can match against every value of an unknown. The job
now lets such a value take any value in the netlist whenever the reference
lists an unknown, an undriven net or a full or parallel case, and holds a
clean RTL to the stricter claim. The pointers count through the six entries
alone, so nothing observable is given up.

=============================================== =============== ===========
Job                                             Verdict         Time
=============================================== =============== ===========
synthesized netlist, unknowns matched           none            over 900 s
synthesized netlist, unknowns free              equivalent      6 s
placed netlist, unknowns free                   equivalent      about 40 s
placed netlist with one AND2 made an OR2        not equivalent  about 60 s
=============================================== =============== ===========

The last row is the check seen to fail on a bad input. The placed netlist is
compared with ``scan_en`` held at 0, from a reset of ``rst_n`` and
``lnk_rst_n`` held for eight cycles, with both clocks listed and the rule on
glitches and crossings left off, so crossings are not covered by this job.
The log lines are kept in the tools folder (tools/logs/equivalence-unknowns.txt).
