Lane trial synthesis and the number of map entries
==================================================

We synthesized ``dpd_lane`` at the slow corner with LVT and RVT cells, registers kept, at each allowed
number of map entries. The RTL was commit ``fc9b367`` with ``MAP_ENTRIES`` set in a copy of the package,
and the synthesis script of commit ``c65c94c``.

=============  =======  =========  ==========  ====================================
MAP_ENTRIES    cells    registers  area (um2)  synthesis estimate at 903.3 ps
=============  =======  =========  ==========  ====================================
8              15,343   3,810      5,195       met, 7 ps to spare
12             17,509   4,178      5,559       met, 3 ps to spare
16             19,568   4,498      5,896       met, 4 ps to spare
=============  =======  =========  ==========  ====================================

Sixteen entries come nearest the partition estimate of 23,000 cells, so commit ``06a204d`` sets
``MAP_ENTRIES`` to 16. Each code is then indexed by its symbol and the previous symbol.

An earlier trial at 12 entries without the register policy gave 17,452 cells and 3,566 registers:
synthesis had joined the four replicated active map copies, which are equal from reset, back into one,
so that each map bit fed all 48 lookups again. The synthesis script keeps registers since then.
