Release 1.0, commit f1d432c
===========================

``signoff run --release`` on each level, on the clean clone of commit f1d432c where ``make signoff``
had just rebuilt both levels (runs/index.rst). The release bars allow nothing open.

The lane:

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         (no lock folder beside the clone, so nothing was compared)
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  design       14 of 14 items passed, 55 s
   PASS  placement    4 of 4 items passed, 60 s
   PASS  equiv        6 of 6 items passed, 60 s
   PASS  grid         7 of 7 items passed, 86 s
   PASS  crossings    2 of 2 items passed, 95 s
   PASS  lvs          7 of 7 items passed, 98 s
   PASS  parasitics   3 of 3 items passed, 111 s
   PASS  electrical   13 of 13 items passed, 111 s
   PASS  slack        36 of 36 items passed, 111 s
   PASS  corners      11 of 11 items passed, 114 s
   PASS  rtl          6 of 6 items passed, 258 s
   PASS  routing      5 of 5 items passed, 350 s
   PASS  macros       11 of 11 items passed, 366 s
   PASS  coverage     3 of 3 items passed, 408 s
   PASS  exceptions   3 of 3 items passed, 416 s
   PASS  clocks       10 of 10 items passed, 416 s
   PASS  constrained  19 of 19 items passed, 416 s
   PASS  sdc          20 of 20 items passed, 418 s
   PASS  bench        13 of 13 items passed, 438 s
   PASS  power        3 of 3 items passed, 487 s
   PASS  drc          3 of 3 items passed, 560 s
   PASS  gatesim      20 of 20 items passed, 568 s
   PASS  ir           2 of 2 items passed, 574 s
   PASS  mutants      2 of 2 items passed, 578 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dpd_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The top:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         (no lock folder beside the clone, so nothing was compared)
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  design       14 of 14 items passed, 38 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 53 s
   PASS  rtl          6 of 6 items passed, 199 s
   PASS  placement    4 of 4 items passed, 208 s
   PASS  crossings    11 of 11 items passed, 208 s
   PASS  bench        15 of 15 items passed, 242 s
   PASS  parasitics   3 of 3 items passed, 251 s
   PASS  electrical   13 of 13 items passed, 252 s
   PASS  slack        48 of 48 items passed, 252 s
   PASS  corners      11 of 11 items passed, 256 s
   PASS  coverage     3 of 3 items passed, 262 s
   PASS  grid         11 of 11 items passed, 285 s
   PASS  power        5 of 5 items passed, 288 s
   PASS  gatesim      20 of 20 items passed, 317 s
   PASS  lvs          7 of 7 items passed, 329 s
   PASS  clocks       13 of 13 items passed, 350 s
   PASS  constrained  19 of 19 items passed, 350 s
   PASS  exceptions   3 of 3 items passed, 351 s
   PASS  sdc          22 of 22 items passed, 351 s
   PASS  routing      5 of 5 items passed, 422 s
   PASS  macros       19 of 19 items passed, 441 s
   FAIL  ir           2 of 4 items passed, 589 s
   PASS  mutants      2 of 2 items passed, 937 s
   PASS  drc          3 of 3 items passed, 1116 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL dpd_top (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults
           fail drop/VDD: 5.2146 % (at most 2), 36.5 mV at u_phy (219.936, 29.7) [open: tool: the IR analysis puts the PHY's 60 mW on one node at its centre, joine ...
           fail drop/VSS: 6.5651 % (at most 2), 46 mV at u_phy (219.936, 29.7) [open: tool: the IR analysis puts the PHY's 60 mW on one node at its centre, joined  ...

The lane is signed off. The top passes 28 checks and fails only IR, whose pending row (a 'tool:'
reason) counts as open in an ordinary run and as failed under the release bars: the sign-off's
analysis puts the PHY's 60 mW on one node at its centre (runs/ir-phy-point-load.rst). The project's
own check of the drop with the PHY's power spread over its bars, as the specification states, passes
with 0.65% and 0.69% summed over both levels. That row is the reason the top is not signed off.

The clone has no lock folder beside it, so the lock check had nothing to compare there (N/A; its
message, which names that folder, is paraphrased above). In the working tree, the same check passed
in the whole runs of commit ef934e4.

The release was first marked by a tag, v1.0, which is not part of what is delivered: it is named by
the commit of its design, f1d432c (doc/release_notes.rst). The commits after it up to 0834a74 change
the README and runs/ only; 0834a74 puts two repeated pieces of the route and ECO scripts into procs,
and rebuilds both levels the same by checksum.
