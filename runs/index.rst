Runs
====

Stage results of the committed flow, read from the stage reports of each level (slack at SS for setup
and at FF for hold, in ps). Overflow is from global routing. The base lane's rows are from the build of
commit 335177a, and that lane is release 1.5's layout byte for byte. Both tops were laid out again in the
build of commit c3fb6ba, after the slave's response was coded in two flops (runs/error-split.rst). Earlier releases' rows
are in their records (runs/release-1.*.rst). The dpd_lane_m256 rows are the derivative's first full
pass at 853.3 ps, from the flow of commit ec8be09 (runs/derivative-m256.rst), whose layout is unchanged.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - Cells
     - Commit
   * - dpd_lane
     - clock tree, repaired
     - +7.3
     - 0
     - +10.1
     - 
     - 24,139 and 750 spares
     - 335177a
   * - dpd_lane
     - global route, repaired
     - +28.3
     - 0
     - +6.6
     - 0 (165 tracks on the first routes)
     - 
     - 335177a
   * - dpd_lane
     - route (extracted)
     - +30.3
     - 0
     - +5.3
     - 
     - 
     - 335177a
   * - dpd_lane
     - ECO
     - +30.3
     - 0
     - +10.1
     - 
     - 24,103 (50.8% utilization)
     - 335177a
   * - dpd_top
     - placement (before hold repair)
     - +47.2
     - 0
     - 
     - 
     - 6,944
     - c3fb6ba
   * - dpd_top
     - clock tree, repaired
     - +28.4
     - 0
     - +10.1
     - 
     - 8,664
     - c3fb6ba
   * - dpd_top
     - global route, repaired
     - +34.2
     - 0
     - +10.3
     - 0, routed clean
     - 
     - c3fb6ba
   * - dpd_top
     - route (extracted)
     - +34.6
     - 0
     - +7.9
     - 
     - 
     - c3fb6ba
   * - dpd_top
     - ECO
     - +34.6
     - 0
     - +10.0
     - 
     - 10,795 (5.6% SLVT) and 896 spares
     - c3fb6ba
   * - dpd_lane_m256
     - clock tree, repaired
     - +0.6
     - 0
     - +10.0
     - 
     - 22,966 and 795 spares
     - ec8be09
   * - dpd_lane_m256
     - global route, repaired
     - +27.0
     - 0
     - +6.9
     - 56 tracks on 46 edges at first, routed clean
     - 
     - ec8be09
   * - dpd_lane_m256
     - ECO
     - +30.3
     - 0
     - +10.1
     - 
     - 22,929 and 795 spares
     - ec8be09
   * - dpd_top_m256
     - clock tree, repaired
     - +26.3
     - 0
     - +8.9
     - 
     - 8,682 (2.9% SLVT) and 956 spares
     - c3fb6ba
   * - dpd_top_m256
     - global route, repaired
     - +30.0
     - 0
     - +10.1
     - 0, routed clean
     - 
     - c3fb6ba
   * - dpd_top_m256
     - ECO
     - +32.1
     - 0
     - +10.0
     - 
     - 10,888 (6.5% SLVT) and 956 spares
     - c3fb6ba

Runs that decided something:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Record
   * - Whole sign-off of the lane, GDS of 765fe0d
     - 27 checks passed, record open; later SIGNOFF PASS
     - runs/lane-signoff-765fe0d.rst
   * - Flat timing, 765fe0d
     - failed hold (-23.7 ps) and 9,634 untimed endpoints
     - runs/flat-timing-765fe0d.rst
   * - Whole sign-off of the top, 7a960c3
     - failed ten checks
     - runs/top-signoff-7a960c3.rst
   * - Whole sign-off of the top, 8cca0d0
     - 28 checks passed, IR open (tool row)
     - runs/top-signoff-8cca0d0.rst
   * - Flat timing, 8cca0d0
     - passed
     - runs/flat-timing-8cca0d0.rst
   * - IR summed over both levels, 8cca0d0
     - passed (0.63% VDD, 0.69% VSS)
     - runs/top-signoff-8cca0d0.rst
   * - make signoff on a clean clone, 9ee96b1
     - lane PASS, top OPEN, own checks passed
     - below
   * - Lane at the 52% outline, cde5f25
     - failed twice (9 M5 markers at the north pins, an SRAM outside the core), then routed clean
     - runs/lane-outline-52.rst
   * - Top timing with dsp_clk at the PHY's ref_clk pin (partial sign-off)
     - refused: no clock on phy_refclk, port without buffer
     - runs/top-hold-classes.rst
   * - Hold by path class, 7089d80 and 25166f4
     - 8,295 hold buffers down to 1,381
     - runs/top-hold-classes.rst
   * - Flat timing of the input ports, 25166f4 to f341aae
     - failed hold three times (to -7.0 ps), then +10.1 ps
     - runs/flat-timing-ports.rst
   * - Whole sign-off of the lane, ef934e4
     - SIGNOFF PASS, 28 checks, at 98 x 133.65 um
     - runs/top-signoff-ef934e4.rst
   * - Whole sign-off of the top, ef934e4
     - SIGNOFF OPEN, 28 checks passed, IR open (tool row)
     - runs/top-signoff-ef934e4.rst
   * - IR of the top, ef934e4
     - sign-off 5.2% / 6.6% at one PHY node; make ir-levels 0.65% / 0.69% summed
     - runs/ir-phy-point-load.rst
   * - Long bench runs of the window count, ef934e4
     - pass; fail on the bit-13 mutant and a saturating count
     - runs/bench-long.rst
   * - Hand-off views, 7c70d41
     - built and checked; seven bad copies fail
     - runs/handoff.rst
   * - make signoff on a clean clone, f1d432c
     - lane PASS, top OPEN (IR tool row), own checks and long bench runs passed
     - below
   * - Release runs (--release), f1d432c
     - lane SIGNOFF PASS; top SIGNOFF FAIL on IR only (tool row)
     - runs/release-1.0.rst
   * - Whole sign-off of the top with 16 PHY supply pins a rail, cd92ded
     - SIGNOFF PASS, 30 checks; IR 1.70% / 1.50% in the SRAM strip
     - runs/ir-phy-pins.rst
   * - IR of the top, cd92ded
     - make ir-levels 1.697% / 1.504% top worst, 0.697% / 0.695% summed, 203.3 mW loaded
     - runs/ir-phy-pins.rst
   * - make signoff on a clean clone, ce76f2b
     - lane PASS, top PASS, own checks and long bench runs passed
     - below
   * - Release runs (--release), ce76f2b, lock compared
     - lane SIGNOFF PASS; top SIGNOFF PASS
     - runs/release-1.1.rst
   * - Whole sign-off of both levels with --record, spares and decap, 8d13d18
     - lane SIGNOFF PASS (28), top SIGNOFF PASS (29); runs/signoff.csv recorded
     - runs/release-1.2.rst
   * - make signoff on a clean clone, 8d13d18
     - lane SIGNOFF PASS (29), top SIGNOFF PASS (30); scan shift checks failed on their script (mended in 1eda103)
     - runs/release-1.2.rst
   * - make signoff on a clean clone, 22c756a (layouts equal to 8d13d18's)
     - lane SIGNOFF PASS (29), top SIGNOFF PASS (30); own checks, bad cases and long bench runs passed
     - runs/release-1.2.rst
   * - Release runs (--release), 22c756a, lock compared
     - lane SIGNOFF PASS (29); top SIGNOFF PASS (30)
     - runs/release-1.2.rst
   * - Whole sign-off of both levels with --record, 22c756a
     - lane SIGNOFF PASS (28), top SIGNOFF PASS (29); runs/signoff.csv written unchanged
     - runs/release-1.2.rst
   * - Sign-off power and IR only, release 1.1's top (f7a19a2), no lane power
     - VDD 1.67% at the sample-buffer SRAM's clock buffer, its SRAM pin 10.2 mV
     - runs/release-1.2.rst
   * - Route and ECO stages of both levels rebuilt at 075f14b
     - databases byte for byte those of release 1.2 (22c756a)
     - runs/release-1.2.rst
   * - ECO of release 1.3, read gates in the lanes' spare groups (first route)
     - worst path through a patch net +18.7 ps at SS; gates moved to the nearest AO22
     - runs/release-1.3.rst
   * - ECO of release 1.3, equiv and rtl on the patched DEF before routing
     - passed; equiv failed on the base top, as it should
     - runs/release-1.3.rst
   * - Frozen check with every layer listed, ECO
     - M1 to M5 and V1 to V4 changed, V5 to M9 unchanged
     - runs/release-1.3.rst
   * - Whole sign-off of dpd_top_eco with --record, before a9afd08
     - SIGNOFF PASS (30); its rows added to runs/signoff.csv
     - runs/release-1.3.rst
   * - DRC of the ECO's GDS, seeds 11, 12, 16, 17 and 22
     - all pass; with the whole run's draw every one of the 56 rerouted windows checked
     - runs/release-1.3.rst
   * - make signoff on a clean clone, a9afd08
     - lane (29), top (30) and dpd_top_eco (31) SIGNOFF PASS; every own check on base and ECO passed
     - runs/release-1.3.rst
   * - Release runs (--release), a9afd08, lock compared
     - lane (29), top (30) and dpd_top_eco (31) SIGNOFF PASS, nothing open
     - runs/release-1.3.rst
   * - ECO route stage rerun after its via lookups became one procedure
     - scratch and spliced DEF byte for byte those of release 1.3 (a9afd08)
     - runs/release-1.3.rst
   * - Function checks of revision 2 in the sources, fa31e9f, before any layout
     - lane and top lock, design, bench, coverage, mutants passed; long bench runs passed
     - runs/release-1.4.rst
   * - Release 1.3 (a9afd08) rebuilt beside a lock of the two limits files
     - DEF and GDS equal to the recorded hashes; lock, design and bench passed
     - runs/release-1.4.rst
   * - Lane power measures, one layout each, sign-off power of the routed lane
     - cells 15.00 (1.3), 13.13, 12.74, 12.93 (rejected), 11.87 mW
     - runs/release-1.4.rst
   * - Tree-stage settings on release 1.3's placement (six) and a gate merge by hand
     - no setting below release 1.3's clock power; the merge -0.40 mW
     - runs/release-1.4.rst
   * - Downsizing by slack on release 1.3's routed lane
     - -0.18 mW for 3,712 rerouted nets; not taken
     - runs/release-1.4.rst
   * - Flat timing of the first top against the new lane
     - hold 8.9 ps at in_sof, 9.4 at scan_in[16] (fast, shift); 10.1 after the ECO stage's fix
     - runs/release-1.4.rst
   * - Whole sign-off of both levels with --record, 39c899f
     - lane SIGNOFF PASS (28), top SIGNOFF PASS (29); runs/signoff.csv recorded
     - runs/release-1.4.rst
   * - Release 1.4's layouts timed at 853.3 ps, not rebuilt (first look)
     - lane +22.7, top +40.7, flat +28.8 ps setup; no failing endpoint; DEF sha256 unchanged
     - runs/release-1.5.rst
   * - Whole sign-off of both levels at 853.3 ps with --record, 7c8c109
     - lane SIGNOFF PASS (28, cells 12.056 mW), top SIGNOFF PASS (29); runs/signoff.csv recorded
     - runs/release-1.5.rst
   * - Same layouts at 903.3 ps (make signoff-base-grade), working build of 7c8c109, not recorded
     - lane and top PARTIAL with none failed; setup +58.8 / +102.6 ps; the top counted the lanes at
       nothing (94.3 mW)
     - runs/release-1.5.rst
   * - Top --only power,levels at 903.3 ps on the lane's base-grade report (working build)
     - FAIL levels: no whole lane run has judged this GDS; lanes still counted at nothing (94.32 mW),
       so the lanes' power goes through the grade file
     - runs/release-1.5.rst
   * - Clean make signoff of dba4cea, then --release of both levels
     - exit 0; lane SIGNOFF PASS (29), top SIGNOFF PASS (30), lock compared, records within 2%;
       layouts byte for byte those of 7c8c109's build
     - runs/release-1.5.rst
   * - make signoff-base-grade in the release build of dba4cea, not recorded
     - lane and top PARTIAL with none failed; setup +58.8 / +102.6 ps; block 189.28 mW with each
       lane at its own run's 23.741 mW
     - runs/release-1.5.rst
   * - Derivative: base layouts rebuilt after the parameter, ec8be09
     - synth.v, final.def and final.gds of both levels byte for byte release 1.5's; base equivalent to dba4cea's RTL
     - runs/derivative-m256.rst
   * - Derivative: first whole sign-off of dpd_lane_m256, before the SRAM derate fix
     - FAIL sdc (16 of 20): the lane's SDC derated fakeram7_64x256 by name; every other check passed
     - runs/derivative-m256.rst
   * - Derivative: whole sign-off of dpd_lane_m256 with --record, ec8be09
     - SIGNOFF PASS, setup +31.9 ps, hold +9.0 ps, lane cells 13.434 mW
     - runs/derivative-m256.rst
   * - Derivative: whole sign-off of dpd_top_m256 with --record, ec8be09
     - SIGNOFF PASS, setup +39.6 ps, hold +8.7 ps, 199.26 mW
     - runs/derivative-m256.rst
   * - Derivative: flat timing and summed IR, ec8be09
     - setup +65.2 ps, hold +10.1 ps, insertion 458.8 ps; IR 0.709% / 0.868% at the lanes
     - runs/derivative-m256.rst
   * - Derivative: make signoff-m256 on a clean clone, ff003e5
     - exit 0 in 58.3 minutes; SIGNOFF PASS at both levels, records 18 of 18; layouts byte for byte the working build's
     - runs/derivative-m256.rst
   * - Derivative: lane at the freeze outline (154.17 um), trial
     - routed 51.9%, floorplan check passes
     - runs/derivative-m256.rst
   * - Handshake across resets: new tests on the RTL before the mend (df261da)
     - dsp_pulse 51 failures; race bench 155 of 252 trials and 88 + 44 power-up states failed
     - runs/reset-handshake.rst
   * - Handshake: the same tests after the mend (fe6349c), both designs
     - all pass; the workload's lane activity and both lanes byte for byte as before
     - runs/reset-handshake.rst
   * - Handshake: whole sign-off of dpd_lane and dpd_top, top with --record, build of 335177a
     - SIGNOFF PASS at both (29 checks each); top setup +54.7 ps, hold +5.2 ps, 193.7 mW
     - runs/reset-handshake.rst
   * - Handshake: whole sign-off of dpd_lane_m256 and dpd_top_m256, top with --record, 335177a
     - SIGNOFF PASS at both (29 checks each); top setup +43.0 ps, hold +8.6 ps, 199.29 mW
     - runs/reset-handshake.rst
   * - Handshake: own checks of both designs, 335177a
     - every check and bad input passed after the hand-off's mend (1133771); flat hold +10.1 / +10.2 ps
     - runs/reset-handshake.rst
   * - Handshake: make signoff on a clean clone of c599414
     - exit 0 in 83.8 minutes; SIGNOFF PASS at both base levels, records 18 of 18; layouts byte for byte the working build's
     - runs/reset-handshake.rst
   * - ERROR in reset: new tests on the RTL before the mend (c404226), both designs
     - bench run hclk_reset 32 failures each; race bench power-up sweep 64 of 256 and 32 of 128 failed
     - runs/error-in-reset.rst
   * - ERROR in reset: first whole sign-off of dpd_lane on the new bench
     - FAIL gatesim (0 of 24): the monitor judged power-up states before the first reset; mended in 20a28f8
     - runs/error-in-reset.rst
   * - ERROR in reset: whole sign-off of dpd_lane and dpd_top, top with --record, build of 20a28f8
     - SIGNOFF PASS at both (29 checks each); top setup +39.9 ps, hold +9.1 ps, 193.75 mW
     - runs/error-in-reset.rst
   * - ERROR in reset: make signoff with an empty build folder, 04f862e
     - exit 0 in 64.5 minutes; SIGNOFF PASS at both base levels, records 18 of 18 and equal; own checks and long bench runs passed
     - runs/error-in-reset.rst
   * - ERROR in reset: whole sign-off of dpd_top_m256 with --record, build of 20a28f8
     - cut off by a restart of the machine before its verdict
     - runs/error-in-reset.rst
   * - ERROR in reset: whole sign-off of dpd_lane_m256 and dpd_top_m256, top with --record, 04f862e from an empty build folder
     - SIGNOFF PASS at both (29 checks each); top setup +67.9 ps, hold +8.3 ps, 199.25 mW; own checks passed
     - runs/error-in-reset.rst
   * - Coded response: the race bench's new sections on the slave of f3a97ae, both designs
     - 8 failures in each design (hreadyout 1 hresp 1 at E+1 without an ERROR's first cycle)
     - runs/error-split.rst
   * - Coded response: first whole sign-off of dpd_top, build of c3fb6ba
     - FAIL crossings (ready_code named in the engine's response crossing) and levels (lane report older than the RTL); mended in c0a12d4
     - runs/error-split.rst
   * - Coded response: whole sign-off of dpd_lane, dpd_top, dpd_lane_m256 and dpd_top_m256, tops with --record, build of c0a12d4
     - SIGNOFF PASS at all four (29 checks each), lanes' records 18 of 18; dpd_top +45.1 / +8.8 ps, 193.68 mW; dpd_top_m256 +44.7 / +8.5 ps, 199.20 mW
     - runs/error-split.rst
   * - Coded response: own checks of both designs, c0a12d4
     - every check and bad input passed; flat hold +10.2 ps in both designs; summed IR 0.663% / 0.699% and 0.709% / 0.869%
     - runs/error-split.rst
   * - Coded response: make signoff with an empty build folder, ffefe4f
     - exit 0 in 58.1 minutes; SIGNOFF PASS at both base levels, records 18 of 18 and equal; layouts byte for byte the working build's; own checks and long bench runs passed
     - runs/error-split.rst

Whole sign-off runs: the lane at 765fe0d (runs/lane-signoff-765fe0d.rst), again with SIGNOFF PASS on
the same GDS after the top's RTL changed, and the top at 8cca0d0 (runs/top-signoff-8cca0d0.rst), where
28 checks pass and IR stays open as a tool row.

``make signoff`` on a clean clone of commit 9ee96b1, with an empty build folder, took 45.6 minutes on
8 threads. It rebuilt both levels, gave SIGNOFF PASS for the lane and SIGNOFF OPEN for the top (28
checks passed, IR open on its tool row, the same figures as the recorded run), and every own check and
bad case that it runs passed.

``make signoff`` on a clean clone of commit f1d432c, with an empty build folder, took 58.3 minutes. It
rebuilt both levels, gave SIGNOFF PASS for the lane (28 checks) and SIGNOFF OPEN for the top (28
checks passed, IR open on its tool row), with both records within 2% of runs/signoff.csv and the same
figures as the recorded runs of commit ef934e4. Every own check and bad case passed: the lane
floorplan check (17 bad copies), the scan shift simulations of the lane and the top with their bad
copies, the four-state reset simulation, flat timing (hold +10.1 ps at FF in both modes, 7 bad cases),
the summed IR drop (0.65% and 0.69%), the hand-off and its check, and the long bench runs
(window_limit 232 s, window_wrap 1,434 s, beside the sign-off runs).

``make signoff`` on a clean clone of commit ce76f2b, with an empty build folder, took 41.8 minutes. It
rebuilt both levels and gave SIGNOFF PASS for the lane (29 checks, lock compared) and SIGNOFF PASS for
the top (30 checks, lock compared, IR 1.70% and 1.50%), with the figures of the working tree's runs
of commit cd92ded (runs/ir-phy-pins.rst). Every own check and bad case passed: the lane floorplan
check (17 bad copies), the scan shift simulations of the lane and the top with their bad copies, the
four-state reset simulation, flat timing (setup +106.7 ps, hold +10.1 ps at FF in both modes, 7 bad
cases), the summed IR drop (0.697% and 0.695%, 4 bad cases), the hand-off and its check, and the long
bench runs (window_limit 139 s, window_wrap 1,061 s, beside the sign-off runs).

RTL freeze
----------

The RTL is frozen at commit 4fc2a52, whose reset-crossing fixes were the last changes that a report
called for. The lane's RTL has not changed since commit fc9b367. After freeze an RTL change needs a
reason from a report, a review or a failing test.
