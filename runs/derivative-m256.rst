Derivative with 256 map sets: first full pass to RTL freeze
==========================================================

The derivative (``dpd_top_m256`` with ``dpd_lane_m256``) holds 256 map sets in each lane and is
otherwise release 1.5's block. Its plan is "Derivative with 256 map sets a lane" in the Zastrugi-DPD
plan, its function the section of the same name in the interface specification, and its review rows
R29 to R33 and D1 to D5 in the design review. All three were committed (2897e72) before its RTL
(0e54a19). This record holds the runs that decided its first pass, at release 1.5's grade
(``dsp_clk`` 853.3 ps), in the build of commit ec8be09 and the bench of the commit that lands this
record. The derivative is not signed off.

Base unchanged
--------------

The parameter and the derivative's cells leave the base as it was. In the build of ec8be09:

.. list-table:: sha256 of the base's outputs against release 1.5 (dba4cea)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Output
     - Release 1.5
     - ec8be09
     - Same
   * - lane ``synth.v``
     - 21bc1702...
     - 21bc1702...
     - yes
   * - lane ``final.def`` / ``final.gds``
     - b36fd3dd... / b862f511...
     - b36fd3dd... / b862f511...
     - yes
   * - top ``synth.v``
     - 9e4792be...
     - 9e4792be...
     - yes
   * - top ``final.def`` / ``final.gds``
     - 8ecb28ef... / ea60ee09...
     - 8ecb28ef... / ea60ee09...
     - yes

Every stage of both levels ran again, since the constraints and the layout scripts changed (the
lane's stages in about a minute, the top's in one). ``make base-equiv-1.5`` proved the base's new
synthesized lane and top equal to release 1.5's RTL, taken from dba4cea by ``git archive``:
EQUIVALENT (exit 0) for both, the top with its lanes, PHY and SRAMs as black boxes and three clocks,
so with the control rule off (glitches and crossings are not checked there). A netlist with one AND2
changed to OR2 gave NOT-EQUIVALENT (exit 1). Since the layouts are byte for byte release 1.5's, the
base's whole sign-off runs of the release stand; they were not run again.

First synthesis
---------------

.. list-table:: Cells after synthesis (commit 0e54a19's RTL)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Estimate
     - Derivative
     - Base, release 1.5
   * - lane
     - 23,000
     - 18,876 (6,932 um2)
     - 20,745
   * - top, own cells
     - 13,000
     - 4,647
     - 4,635

The derivative's lane is synthesized without the base's workload dump, which prices switching for
the base lane alone (a base lane in the base top), so its count is not the base's method: priced with
the base's dump, the same RTL gave 20,170 cells. Wider set fields and a shorter window number in the
capture entry leave the lane with one register more (4,006 flops on its scan chains against 4,005 in
the base). Both levels stand well inside their limits (46,000 and 26,000 cells).

Outline
-------

The first pass laid the lane out at the plan's first estimate, 98 x 154.98 um (574 rows), from release
1.5's cells and taps. Routed, it filled 51.7% of its core by cells, taps and SRAMs (7,773 um2 over
15,049 um2, floorplan check of ec8be09's build). By the base's rule:

- core at 52%: 7,773 / 0.52 = 14,948 um2, over the core's 97.86 um width 152.75 um, 566 rows;
- lane: 566 + 5 rows = 571 rows, 98 x 154.17 um (15,109 um2);
- map SRAM: core top 153.63 um less 84 um, down to 8.64 um, y = 69.12 um (unchanged);
- die: lanes from 77.76 to 231.93 um, SRAM row at 240.192 um (on the M4 pitch), die
  240.192 + 42 + 6 = 288.192 um, 440 x 288.192 um (126,804 um2).

A trial of the lane at 154.17 um (``LANE_M256_HEIGHT=154.17`` in a folder of its own) routed at 51.9%
(7,775 um2 over 14,970 um2) with every line of the floorplan check passing, setup +36.7 ps at SS and
hold +10.1 ps at FF after the ECO stage. The first full pass below is at 154.98 um.
