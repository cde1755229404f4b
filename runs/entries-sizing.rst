Cell counts and the number of entries
=====================================

The plan asks for about 24,000 cells in each partition and 18,000 of the
top's own, 114,000 placed in all, and lets ``ENTRIES`` move from 64 to 128
to come nearest. Both levels were synthesized at each of 64, 96 and 128
entries and placed with the flow as it stands.

======= =========== =========== =========== =========== ==========================
ENTRIES Partition,  Partition,  Top's own,  Top's own,  Placed in all
        synthesized placed      synthesized placed      (four partitions and top)
======= =========== =========== =========== =========== ==========================
64      16,615      19,292      36,837      51,134      128,302
96      17,456      20,285      48,580      66,255      147,395
128     18,046      20,823      59,542      80,859      164,151
======= =========== =========== =========== =========== ==========================

Placed counts hold taps (about 1,000 in a partition and 4,100 to 4,600 in
the top) and the buffers of repair, and leave out the macros and the
partition instances. The 128-entry row comes from an RTL a few revisions
older than the other two.

The split differs from the plan at every size. A partition is about 17,500
cells, not 24,000, and barely moves with ``ENTRIES``, since its six-entry
FIFOs and command queue dominate. The top's own logic is two to three times
the planned 18,000, because the per-entry registers, the scoreboard checks
that select over all entries and the combiner all sit there. Every
register also brings two inverters, since the kit's plain flop stores the
complement of its input and each register keeps its polarity for sign-off.

By the placed total, 64 entries come nearest to 114,000 cells, 14,000 over
it; by the synthesized total, 96 entries would. The specification counts
placed cells, so the RTL sets 64. At 64 the block still sustains the
workload's rates, once the scoreboard's allocation buffer holds four writes
(see the specification's section on the scoreboard write load), because the
workload's round trip is well under 64 cycles. Records made before that
change say which value they used.

==================== ============== ================ ================
ENTRIES              Partition die  Top die          Top aspect
==================== ============== ================ ================
64                   71.3 x 71.3    141.7 x 321.8    2.3
96                   72.6 x 73.4    151.2 x 330.5    2.2
128                  73.4 x 73.4    153.4 x 330.5    2.2
==================== ============== ================ ================

With partitions of about 73 um and a strip of about 63 um, the outline is
about 2.2 times as tall as wide, not three times, at every size.
