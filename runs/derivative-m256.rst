Derivative with 256 map sets: first full pass to RTL freeze
===========================================================

The derivative (``dpd_top_m256`` with ``dpd_lane_m256``) holds 256 map sets in each lane and is
otherwise release 1.5's block. Its plan is "Derivative with 256 map sets a lane" in the Zastrugi-DPD
plan, its function the section of the same name in the interface specification, and its review rows
R29 to R33 and D1 to D5 in the design review. All three were committed (2897e72) before its RTL
(0e54a19). This record holds the runs that decided its first pass, at release 1.5's grade
(``dsp_clk`` 853.3 ps), in the build of commit ec8be09; the bench stood as it was during that work,
and ``make signoff-m256`` on a clean clone of ff003e5 repeated every run with the bench of 6db7989
(below). The derivative is not signed off.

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

First full pass
---------------

Both levels went from synthesis through scan insertion, clock tree, routing, the ECO stage and GDS
at the first estimate (lane 98 x 154.98 um, die 440 x 288.96 um), and were signed off whole, both modes,
with ``--record`` (runs/signoff.csv), one run at a time, on the layouts of the flow of ec8be09:

.. code-block:: text

   SIGNOFF PASS dpd_lane_m256: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=18871 die_area_um2=15188 core_area_um2=15049 cell_area_um2=3649.3
     power_mw=25.97 period_ns=0.8533 setup_slack_ns=0.031927 hold_slack_ns=0.009008 lane_cell_power_mw=13.434
   SIGNOFF PASS dpd_top_m256: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... synth_cells=4632 die_area_um2=1.2714e+05 cell_area_um2=1622.5 power_mw=199.26
     period_ns=0.8533 setup_slack_ns=0.039585 hold_slack_ns=0.008709
   PASS  levels       1 of 1 items passed
     note: each dpd_lane_m256 counts with the 25.97 mW of its own run

.. list-table:: First full pass at 853.3 ps (sign-off, SS setup and FF hold)
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - dpd_lane_m256
     - dpd_top_m256
   * - Setup / hold
     - +31.9 / +9.0 ps
     - +39.6 / +8.7 ps
   * - Clock latency, skew, slew at registers
     - 252.1 ps, 13.8 ps, 37.1 ps
     - 533.2 ps (shift), 127.9 ps, 42.3 ps
   * - Power (TT, workload)
     - 25.97 mW, cells 13.434 mW (goal 13.5)
     - 199.26 mW
   * - IR drop of the level, worst rail
     - 0.389%
     - 1.737%
   * - Coverage, mutants (all / control)
     - PASS, 86.7% / 95.0% (an earlier bench, below)
     - PASS, 90.0% / 85.0%
   * - DRC markers in stock-block rules (not judged)
     - 14,856 in 12 rules
     - 187,498 in 18 rules

The project's own checks on the same layouts (make targets of ff003e5, run one by one on the working
build) all passed:

- ``lane-m256-check``: placed 50.9% (band 50.2 to 52.1%), routed 51.7% (band 51.2 to 52.8%), map
  SRAM at (0, 69.12) MY, capture SRAM at (81.216, 69.12) R0, west scan pins from 10.092 to
  67.068 um, 4 chains of 1,001 and 1,002 flops; ``lane-m256-check-bad``: its 8 bad copies fail, among
  them a scan pin under the SRAM (``scan_out[3]`` at 70.092 um) and one 1 um below it, inside the 2 um
  margin.
- ``lane-m256-scan-sim`` (4 chains) and ``top-m256-scan-sim`` (20 chains), with the lane's 3 bad copies.
- ``flat-timing-m256``: setup +65.2 ps at SS in functional mode and +74.8 ps in shift, hold +10.1 ps
  at FF, insertion 458.8 ps from the PHY's clock pin, lane port registers within 8.3 ps, SLVT 670 of
  107,247 cells (0.62%); its 7 bad cases fail.
- ``ir-levels-m256``: top worst 1.529% (VDD) and 1.736% (VSS), lane 0.389% and 0.381%, summed at the
  lane pins 0.709% and 0.868% against 3%, over the 630 VDD and 540 VSS source points of the bump
  lattice at 43.2 um, which gains a seventh row of VDD sites at y = 270 um; its 4 bad cases fail.

Clean build
~~~~~~~~~~~

``make signoff-m256`` on a clean clone of commit ff003e5 (bench of 6db7989), with an empty build
folder, took 58.3 minutes beside CI and exited 0. It rebuilt both derivative levels, whose final DEF
and GDS came out byte for byte those of the working build above (lane DEF 265ece18, GDS d5c0ea16;
top DEF 11c505e5, GDS 5d5c7f4d), gave SIGNOFF PASS
for dpd_lane_m256 (28 checks, record 18 of 18 within 2% of the recorded runs) and dpd_top_m256 (29
checks, record 18 of 18), and passed every own check and bad case of the derivative listed above. Its
mutants: the lane 100% / 95.0% with #99 left, the top 90.0% / 85.0% with #12, #17, #19, #92, #98 and
#112 left, before the calibration checks of 2a1ef3d.

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

- Constraints, derivative top: the top's SDC named ``u_phy/dsp_clk`` and ``u_ingress1.sym_valid*/CLK``,
  which under the derivative's ``u_top`` match nothing, so ``dsp_clk`` was never created and the early
  run on the synthesized netlist failed. The patterns now start with ``*``, which matches both designs;
  the base's netlist and layouts did not change.
- Constraints, derivative lane: the lane's SDC derated ``fakeram7_64x256`` and ``fakeram_256x128`` by
  name. A first whole run of the derivative lane failed sdc (16 of 20 items): ``cell 'fakeram7_64x256'
  not found`` and ``u_lane.u_map_store.u_sram.u_ram: derated 5%, with a typical view only``. Both SDCs
  now derate every SRAM view (``*/fakeram*``); the layouts were rebuilt and the run above passed sdc
  (20 of 20). The base's layouts stayed byte for byte the same.

Function
~~~~~~~~

.. list-table:: Bench, coverage and mutants, sign-off's function runs (``--only lock,design,bench,coverage,mutants``)
   :header-rows: 1
   :widths: 22 14 14 50

   * - Configuration
     - Mutants (all / control)
     - Bench
     - Survivors
   * - dpd_top (base)
     - 96.7% / 95.0%
     - 17 of 17
     - #8 (window count bit 13) and #92 (hold-grace count), as in release 1.5
   * - dpd_lane (base)
     - 100% / 95.0%
     - 15 of 15
     - #95 (MAP_NEXT acknowledged a cycle early); release 1.5's #11 is killed by the new swap-edge
       case of the run ``map_sets``
   * - dpd_top_m256
     - 93.3% / 95.0%
     - 17 of 17
     - #12 and #17 (test_mode in the dsp_ready synchronizer and the hclk mux), #98 (the engine's
       settled bus reset); #19, #92 and #112 survived the bench of 6db7989 (90.0% / 85.0%) and are
       killed by the calibration run of 2a1ef3d
   * - dpd_lane_m256
     - 100% / 95.0%
     - 15 of 15
     - #99 (capture ``active`` in the register read)

Coverage passed in every run (lines 99.6% and branches 99.3% at the top, 100% and 99.0% in the lane,
at both sizes). The derivative lane's whole sign-off run above ran on an earlier state of the bench,
before the run ``map_sets`` stepped every segment through every delay and swept ``MAP_NEXT`` across
the swap edge. It left five survivors (#3, #15 and #26 in the segment delay's select, #29 in the map
kept at the swap edge, #99), 86.7% / 95.0%; the final bench kills all but #99. Reasons for those left:

- #99 (lane): the capture's guard against register reads during a window cannot be reached from the
  top, since the engine refuses capture reads during a window and holds a window back while a read is
  served.
- #12 and #17 (top) act only in test mode, which the bench does not run and the specification leaves
  undefined at the bus.
- #98 (top), the engine's settled bus reset held at 1, reports the engine idle one ``dsp_clk`` edge
  earlier after an ``hresetn`` abort, which by our reading changes only the wait states of the first
  transfer, a number the specification leaves open. A sweep of 576 cases (three dsp periods, pulse
  widths from 0.3 to 7.3 ns, 48 phases, three kinds of transfer) saw no difference at the ports, so no
  check was added; this is not a proof that the mutant is equivalent.
- #19, #92 and #112 (top) were killed by three checks added to the calibration run (commit 2a1ef3d): a
  ``CAL_POS`` write while the last window's correlation runs, reads of the lanes' marker accumulators
  during that correlation, and a run on to window 64 whose number is checked in the sample buffer and
  the capture. Each was first seen to fail on a copy of the RTL with its mutant. The derivative's runs
  now take 40.2 s of simulation against sign-off's budget of 40 s (the base's 31.5 s), at which the
  bench check notes that gatesim and mutants run slowly.
- Base #95, #8 and #92 keep release 1.5's reasons (README). The base's draw holds none of the lines of
  the three new checks, so its figures did not move (96.7% / 95.0%).

Clock tree of the lane
~~~~~~~~~~~~~~~~~~~~~~

The derivative's lane states its clusters (``flow/lane_cts.tcl``): a leaf may spend half the 20 ps skew
limit on its M5 wire, which gives a span of 77.7 um, and the registers' density over the rows caps the
size at the 64 pins that a leaf drives. The tree came out with 118 buffers and 77 leaves, skew 15.6 ps
and up to 61.4 ps of slew at a register at SS in the clock-tree stage (sign-off's clock slew figure: 37.1 ps). The
base keeps the builder's own clusters, since any stated setting builds it another tree.

Release 1.5's lane tree had half of release 1.4's leaves (101 against 194) on the same script. The
clock-tree stage was run again on each release's placed database with each period:

.. list-table:: Clock-tree stage on release 1.4's and 1.5's placements
   :header-rows: 1
   :widths: 34 22 22 22

   * - Placement, period
     - Buffers
     - Leaves
     - Skew, slew
   * - 1.4, 903.3 ps (as built)
     - 268
     - 194
     - 6.8 ps, 37.2 ps
   * - 1.4, 853.3 ps
     - 268
     - 194
     - 7.6 ps, 37.2 ps
   * - 1.5, 903.3 ps
     - 142
     - 101
     - 13.5 ps, 44.7 ps
   * - 1.5, 853.3 ps (as built)
     - 142
     - 101
     - 13.5 ps, 44.5 ps
   * - 1.5, 853.3 ps, clusters of 20 stated
     - 242
     - 210
     - 8.4 ps, 45.9 ps

The period does not move the tree; the placed database does. Both netlists have the same 23 clock gates
over 1,952 bits and 4,005 sinks, and the builder's log states the same aims (37.5 ps, 64 pins) for both.
With its clusters left free the builder filled leaves to about 42 sinks on 1.5's placement and about 20
on 1.4's; stated at 20, 1.5's placement gives 210 leaves. What in the placement makes the builder choose
larger clusters is not in its log, so that cause stays open.

Not run
-------

- The lane at the freeze outline was laid out once to check utilization; the derivative was not signed
  off at that outline.
- The derivative's hand-off views (``make handoff`` covers the base only), the base grade (903.3 ps) and
  the long bench runs of the derivative.
- The base's whole sign-off runs were not repeated, since its layouts are byte for byte release 1.5's;
  its function runs were (table above).
