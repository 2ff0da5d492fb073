Lane whole sign-off, commit 765fe0d
===================================

The routed lane of commit 765fe0d, with the PHY pin drivers held to 70 ps, was run through every check
of sign-off in both modes at every corner. Every check passed but the record, which needs a run with
``--record`` and its committed row in runs/signoff.csv.

::

   PASS  slack        36 of 36 items passed, 711 s
   PASS  electrical   13 of 13 items passed, 711 s
   PASS  clocks       10 of 10 items passed, 918 s
   PASS  drc          3 of 3 items passed, 903 s
   PASS  lvs          7 of 7 items passed, 75 s
   PASS  ir           2 of 2 items passed, 750 s
   PASS  gatesim      20 of 20 items passed, 929 s
   PASS  mutants      2 of 2 items passed, 949 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL dpd_lane (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack (worst corner and mode)
     - +33.9 ps
   * - Hold slack (worst corner and mode)
     - +6.3 ps
   * - Clock latency
     - 221.2 ps
   * - Port register skew
     - 6.2 ps
   * - Power
     - 27.3 mW

Two mutants of the lane's register block survive (a stuck PHY trim index compare and an inverted
capture select); they are within sign-off's limit and have no dedicated test yet.
