Top whole sign-off, commit ef934e4
==================================

The routed top of commit ef934e4, with the four routed lanes of the same commit (98 x 133.65 um, the
outline at 52%) and the PHY, through every check of sign-off in both modes at every corner, with
``--record``. The lane's whole run on the same GDS and RTL came just before, with SIGNOFF PASS (28
checks), and the top's levels check read it.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  design       14 of 14 items passed, 38 s
   PASS  equiv        6 of 6 items passed, 66 s
   PASS  rtl          6 of 6 items passed, 109 s
   PASS  crossings    11 of 11 items passed, 111 s
   PASS  bench        15 of 15 items passed, 189 s
   PASS  placement    4 of 4 items passed, 220 s
   PASS  parasitics   3 of 3 items passed, 222 s
   PASS  electrical   13 of 13 items passed, 223 s
   PASS  slack        48 of 48 items passed, 223 s
   PASS  corners      11 of 11 items passed, 223 s
   PASS  grid         11 of 11 items passed, 229 s
   PASS  coverage     3 of 3 items passed, 248 s
   PASS  lvs          7 of 7 items passed, 346 s
   PASS  clocks       13 of 13 items passed, 346 s
   PASS  constrained  19 of 19 items passed, 346 s
   PASS  exceptions   3 of 3 items passed, 347 s
   PASS  sdc          22 of 22 items passed, 347 s
   PASS  gatesim      20 of 20 items passed, 382 s
   PASS  power        5 of 5 items passed, 387 s
   PASS  routing      5 of 5 items passed, 428 s
   PASS  macros       19 of 19 items passed, 436 s
   OPEN  ir           2 of 4 items passed, 633 s
   PASS  mutants      2 of 2 items passed, 1051 s
   PASS  drc          3 of 3 items passed, 1148 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN dpd_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Only the IR row is open, on its pending tool row (runs/ir-phy-point-load.rst). The die is 440 x
267.648 um (117,765 um2, the goal 117,766 um2 at most), and the lane's 98 x 133.65 um (13,098 um2).

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 8cca0d0
     - Commit ef934e4
   * - Setup slack, func SS / TT / FF
     - +35.4 / +232.2 / +305.4 ps
     - +103.8 / +255.5 / +323.6 ps
   * - Setup slack, shift SS / TT / FF
     - +347.9 / +453.0 / +511.7 ps
     - +369.3 / +463.2 / +515.4 ps
   * - Hold slack, func SS / TT / FF
     - +43.0 / +21.9 / +12.4 ps
     - +33.2 / +17.5 / +7.6 ps
   * - Hold slack, shift SS / TT / FF
     - +51.1 / +27.2 / +9.3 ps
     - +31.2 / +17.5 / +7.6 ps
   * - Top cells, routed (hold buffers at the tree stage)
     - 18,004 (8,295)
     - 10,858 (1,381)
   * - Cells synthesized (sign-off's count)
     - 4,632
     - 4,593
   * - Clock transition at registers (TT)
     - 36.2 ps
     - 36.4 ps
   * - Power (workload, TT), of which in macros
     - 204.4 mW, 199.6 mW
     - 203.3 mW, 199.7 mW
   * - IR drop VDD / VSS (sign-off, PHY at one node)
     - 5.2% / 6.6%
     - 5.2% / 6.6%
   * - IR drop summed over both levels, VDD / VSS (make ir-levels)
     - 0.63% / 0.69%
     - 0.65% / 0.69%

The hold slack at FF is thinner than before, because the repair now works to the 10 ps margin on
the layout's estimate with the pessimism of the shared tree removed, as sign-off removes it, where it
used to work without that credit. Flat timing keeps 10.1 ps at FF in both modes.
