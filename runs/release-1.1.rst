Release 1.1, commit ce76f2b
===========================

``signoff run --release`` on each level, on the clean clone of commit ce76f2b where ``make signoff``
had just rebuilt both levels and run every own check (runs/index.rst). The clone stood where the lock
folder could be found, so the lock was compared: both of its files unchanged, and the limits included.
The release bars allow nothing open. Each run had a folder of its own (``--out``), one after the
other, on 8 threads.

The lane:

::

   signoff 1.6d: dpd_lane (block, asap7); logs in build/signoff/release_lane
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    7 of 7 items passed, 20 s
   PASS  placement    4 of 4 items passed, 27 s
   PASS  grid         7 of 7 items passed, 39 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  lvs          7 of 7 items passed, 74 s
   PASS  parasitics   3 of 3 items passed, 85 s
   PASS  electrical   13 of 13 items passed, 85 s
   PASS  slack        36 of 36 items passed, 85 s
   PASS  corners      11 of 11 items passed, 85 s
   PASS  equiv        6 of 6 items passed, 119 s
   PASS  crossings    2 of 2 items passed, 119 s
   PASS  rtl          6 of 6 items passed, 214 s
   PASS  exceptions   3 of 3 items passed, 250 s
   PASS  constrained  19 of 19 items passed, 250 s
   PASS  clocks       10 of 10 items passed, 250 s
   PASS  sdc          20 of 20 items passed, 251 s
   PASS  routing      5 of 5 items passed, 256 s
   PASS  coverage     3 of 3 items passed, 380 s
   PASS  macros       11 of 11 items passed, 406 s
   PASS  bench        13 of 13 items passed, 422 s
   PASS  drc          3 of 3 items passed, 443 s
   PASS  gatesim      20 of 20 items passed, 450 s
   PASS  mutants      2 of 2 items passed, 462 s
   PASS  power        3 of 3 items passed, 540 s
   PASS  ir           2 of 2 items passed, 580 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dpd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top:

::

   signoff 1.6d: dpd_top (block, asap7); logs in build/signoff/release_top
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  equiv        6 of 6 items passed, 30 s
   PASS  design       14 of 14 items passed, 31 s
   N/A   antenna      the kit has no antenna rules
   PASS  rtl          6 of 6 items passed, 83 s
   PASS  placement    4 of 4 items passed, 180 s
   PASS  crossings    11 of 11 items passed, 181 s
   PASS  coverage     3 of 3 items passed, 209 s
   PASS  bench        15 of 15 items passed, 213 s
   PASS  gatesim      20 of 20 items passed, 216 s
   PASS  grid         11 of 11 items passed, 217 s
   PASS  parasitics   3 of 3 items passed, 220 s
   PASS  electrical   13 of 13 items passed, 221 s
   PASS  slack        48 of 48 items passed, 221 s
   PASS  corners      11 of 11 items passed, 225 s
   PASS  power        5 of 5 items passed, 235 s
   PASS  lvs          7 of 7 items passed, 297 s
   PASS  clocks       13 of 13 items passed, 308 s
   PASS  constrained  19 of 19 items passed, 308 s
   PASS  exceptions   3 of 3 items passed, 308 s
   PASS  sdc          22 of 22 items passed, 308 s
   PASS  routing      5 of 5 items passed, 367 s
   PASS  macros       19 of 19 items passed, 384 s
   PASS  ir           4 of 4 items passed, 462 s
   PASS  mutants      2 of 2 items passed, 860 s
   PASS  drc          3 of 3 items passed, 1035 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dpd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Items of the top's IR, lock and levels checks (build/signoff/release_top/report.json):

::

   drop/AVDD | 0.0012857 % (at most 2), 0.009 mV at u_phy (216, 30)
   drop/AVSS | 0.0014286 % (at most 2), 0.01 mV at u_phy (216, 30)
   drop/VDD  | 1.6997 % (at most 2), 11.9 mV at clkbuf_sram_u_correlator_u_sample_buffer_u_ram (213.408, 261.09)
   drop/VSS  | 1.499 % (at most 2), 10.5 mV at clkbuf_0__05518_ (227.232, 231.66)
   files     | 0 of 2 locked files are missing or changed
   limits    | 0 locked limits files of this name are not included
   dpd_lane  | build/signoff/release_lane/report.json says PASS

Both levels are signed off under the release bars, and nothing is pending. The figures equal those of
the ``make signoff`` run on the same clone (setup +41.5 ps and +104.4 ps, hold +9.1 ps and +7.5 ps,
203.3 mW at the top) and of the working tree's runs of commit cd92ded (runs/ir-phy-pins.rst). The
top's worst drop, 0.3 points under its limit, lies in the SRAM strip, where sign-off counts each SRAM
at its Liberty power and the limits' 3 mW together (6.09 mW).

The release is named by its commit, ce76f2b. The commits after it change the README, doc/ and runs/,
except 01c8d3a, which states the PHY's supply pin names and driver counts once in the views' generator
(the views it writes are byte-identical) and lets realpath make the hand-off manifest's relative paths
(the manifest of this clone's hand-off came out the same, and the hand-off check passed on it).
