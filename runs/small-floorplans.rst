Floorplans at 64 entries
========================

The sizing trial at 64 entries failed twice before it placed, both times
because a rule that held at 128 entries did not hold for a smaller block.

Partition pins
--------------

The partition came out at 71.3 um, against 73.4 um at 128 entries. Its west
edge then had too few pin slots below the clock, where the acks and the data
beats stood together:

.. code-block:: text

   [WARNING PPL-0110] Constraint has 260 pins, but only 255 available slots.
   [WARNING PPL-0110] Constraint has 84 pins, but only 82 available slots.
   [ERROR PPL-0111] 2 constraint(s) does not have available slots for the pins.

The acks now stand just above the clock group, with the reissue, settings and
command pins above them, and the data beats alone below. The halves hold 242
and 260 pins, where they held 158 and 344. This also puts the acks level with
the scoreboard macros, which are centred on the partition's height.

Top strip
---------

The top then stopped in detailed placement:

.. code-block:: text

   [INFO DPL-0009] Utilization: 86.8%
   [ERROR DPL-0036] Detailed placement failed, 2327 sites short

The strip was sized from the top's cell area plus the macros with their
halos, with a floor of twice the two macro columns, which gave 49.7 um. That
left a band of 25 um between the columns, and the tap step dropped every row
piece under 30 um, so the band had no rows at all. The strip is now the two
columns with their halos plus a band sized for the top's own cells at 58%,
and the tap step drops only pieces under 14 um, too short for a tap of their
own, such as those beside the scoreboard macros.

=================== ================= =================
ENTRIES 64          Before            After
=================== ================= =================
strip width, um     49.7              55.3
detailed placement  failed, 2,327     placed, setup
                    sites short       met
top die, um         136.1 x 321.8     141.7 x 321.8
=================== ================= =================

At 96 entries the new rule gives a strip of 63.5 um.
