Release notes
=============

A release is named by the commit of its design. Tags are not part of what is delivered, so each
release below gives that commit, the run that judged it and what it leaves open.

Release 1.0, commit f1d432c
---------------------------

The first release of both levels, rebuilt from a clean clone by ``make signoff`` and judged by
``signoff run --release`` on each level (runs/release-1.0.rst).

- The lane at the outline that 52% utilization gives at RTL freeze (98 x 133.65 um), the die at
  440 x 267.648 um.
- Hold repair of the top from 8,295 buffers to 1,381 delay cells, a clock tree held to stated
  latency targets, an ECO stage on each level's routed database.
- The hand-off views (``make handoff``) and the bench's long runs (``make bench-long``).

Signed off: the lane (SIGNOFF PASS under the release bars).

Open: the top failed IR drop alone under the release bars. Sign-off's analysis put the PHY's 60 mW
on one node at its centre (5.2% on VDD, 6.6% on VSS against 2%), because the PHY's views gave its
core supply as one VDD and one VSS pin. The project's own summed check passed (0.65% and 0.69%). The
release run had no lock folder beside its clone, so the lock was not compared there.

Release 1.1, commit ce76f2b
---------------------------

A view and layout release: the RTL is unchanged (frozen at commit 4fc2a52), and so is the lane, whose
rebuilt layout gives the sign-off figures of release 1.0. Rebuilt from a clean clone by
``make signoff`` and judged by ``signoff run --release`` on each level, with the lock compared
(runs/release-1.1.rst).

- The PHY's views give its core supply as one VDD and one VSS pin for each of its 16 segment drivers,
  each pin the M8 bar pieces over that driver's drive pins, the bars broken between drivers, each pin
  drawing a sixteenth of the 60 mW (doc/phy_views.rst, Supply). The division was written down before
  any analysis ran on it, and is listed among the assumptions that the PHY's designers must confirm.
- The top's grid joins all 32 pins, with the same strap plan. Sign-off's IR drop of the top is now
  1.70% on VDD and 1.50% on VSS (2% allowed), both in the SRAM strip; at the PHY's pins 1.24% and
  1.38% (runs/ir-phy-pins.rst). With one pin a rail it had been 5.2% and 6.6% at the PHY's centre.
- The project's summed IR check loads the PHY at the same pins and the SRAMs as sign-off does (each
  at its Liberty power and the limits' 3 mW), 203.3 mW in all: 0.697% and 0.695% summed over both
  levels (3% allowed).
- The hand-off manifest names its paths relative to the hand-off folder, and the hand-off check fails
  an absolute path.

Signed off: both levels, dpd_lane and dpd_top, SIGNOFF PASS under the release bars.

Open, none of which keeps a level from sign-off:

- The pins of the PHY's core supply (names, places, a sixteenth of the power each) are ours until the
  PHY's designers confirm them (doc/phy_views.rst, Assumptions for the analog team).
- Sign-off counts each SRAM at 6.09 mW, its Liberty power and the limits' 3 mW together, where the
  specification takes 3 mW; the top's worst drop, 0.3 points under its limit, lies beside the SRAMs
  on that stricter load.
- Sign-off's analysis puts each lane's 27.3 mW on one node near the lane's west edge, and reads about
  1% there, where the project's check spreads it over the lane's straps (0.43%).
- The mutants that survive sign-off's short runs, listed in the README.

Release 1.2, commit 22c756a
---------------------------

A base-layer release for a later fix made in metal only: the RTL (frozen at 4fc2a52), the outlines,
the PHY's views and the limits are unchanged. Rebuilt from a clean clone by ``make signoff`` and
judged by ``signoff run --release`` on each level, with the lock compared (runs/release-1.2.rst).
Its layouts are byte for byte those of commit 8d13d18, after which only tests and documents changed.

- Spare cells in both levels: 63 groups and 945 cells in each lane, 64 groups and 896 cells at the
  top, each group with flops of the kinds the level uses, NAND2, NOR2, AOI22, OAI22, inverters, a
  buffer, an XOR2, an AO22 as a 2:1 mux and tie cells, spread over the rows and denser over the
  modules where a fix is likeliest (plan, Spare cells). They go into free sites after legalization,
  and the spare flops join the nearest ungated leaf of their clock after the tree is built.
- doc/spares lists every spare with its place and clock. ``make spare-nearest`` finds the free
  spares of a kind nearest a point, and ``make spare-spread`` checks each kind against its stated
  distance on both routed levels.
- Decap cells in every other free site before detailed routing, placed first where the power
  density is highest: 80.8 pF in each lane and 438.3 pF at the top (plan, Decoupling capacitance).
  Their capacitance and leakage come from ngspice runs of the kit's netlists (flow/decap_cells.csv).
- The top's ECO stage repairs the hold of the AHB inputs in shift with 40 ps in hand, which flat
  timing needs. ``make handoff-check-bad`` makes its bad inputs from the current hand-off and runs in
  ``make signoff``.

Signed off: both levels, dpd_lane and dpd_top, SIGNOFF PASS under the release bars at commit
22c756a, after a clean ``make signoff`` of that commit in which every own check, its bad inputs and
the long bench runs passed.

Open: a lane holds an eighth of the capacitance that a step from idle to its workload would need
within 4% of droop, so the rest must come from the chip's supply network. The top's setup slack fell
from +104.4 to +71.1 ps and the lane's from +41.5 to +27.9 ps (runs/release-1.2.rst gives the
causes found). The spare flops are on no scan chain. The top's IR drop fell from 1.70% to
1.50% because its worst node in release 1.1, the sample-buffer SRAM's clock buffer at a row's end,
moved; the SRAM's own pin reads about the same (runs/release-1.2.rst).

Release 1.3, commit a9afd08
---------------------------

A functional change made in metal only on the top of release 1.2, whose base layers, clock tree,
pins and outline it keeps. The lane is unchanged. Judged by ``signoff run --release`` on the lane,
the top and the ECO's own configuration, with the lock compared, after a clean ``make signoff`` of
the commit (runs/release-1.3.rst).

- Interface revision 2: ``CAL_SAT[7:4]`` flag a lane's capture entries without valid (RW1C, set
  wins over a clear), and ``ID`` reads 0x4450_0002 (interface specification, Capture without valid;
  doc/integration.rst).
- rtl/, tb/ and models/ keep release 1.2's design. The change to the RTL, the model and the
  testbench is eco/dpd_top_eco.patch, which make applies to a copy; the patched bench has a run of
  its own, ``capture_invalid``.
- The ECO is a script on release 1.2's routed top: 47 gates and 4 flops written onto free spares
  (51 cells), no cell added, removed, moved or resized. Only the 96 changed nets are routed, on M2
  to M5, every other net's wiring held. Nine masks change, M1 to M5 and V1 to V4.
- signoff/dpd_top_eco.toml signs the ECO off with the same limits, a [frozen] table against
  release 1.2's routed top and goals of 0 on added, removed, resized and moved cells. Its own
  checks and hand-off run on the ECO's layout and the patched RTL (``make eco-handoff``).

Signed off: dpd_lane, dpd_top and dpd_top_eco, SIGNOFF PASS under the release bars at commit
a9afd08 with the lock compared, after a clean ``make signoff`` of that commit in which every own
check on the base and on the ECO, its bad inputs and the long bench runs passed. In the ECO's run,
frozen, equiv and rtl passed.

Open: the cycle at which a flag is set (edge S + 2 + c) and the one-edge difference between the
clear of bits [7:4] and of [3:0] cannot be seen at the ports, so the bench checks them only relative
to other events; a copy of the RTL that sets the flag one edge late passes its runs. The "set wins"
case rests on a read and a write with the same address timing being taken at the same
``dsp_clk`` edge, which the bench measures but the specification does not promise. The 32 existing
nets that the patch reads were rerouted whole, not extended; the top's setup and hold moved by under
0.3 ps. The ECO's database comes from its DEF, which carries no dont_touch, so a later metal fix must
set it again on the spares. Release 1.2's open items stand.

Release 1.4, commit 39c899f
----------------------------------

The next spin of the base layers. Interface revision 2 is in the sources, both levels are laid out
anew from them, and the lane's cells draw a fifth less power at the same clock, outline, pins, port
budgets and function. Judged by ``signoff run --release`` on the lane and the top, with the lock
compared, after a clean ``make signoff`` of the commit (runs/release-1.4.rst).

- Revision 2 (``CAL_SAT[7:4]``, ``ID`` 0x4450_0002) in rtl/ and tb/, which equal release 1.3's
  patched copy; tb/ is the locked bench. The ECO configuration of release 1.3 and its stages left
  the tree, and release 1.3 and earlier are rebuilt beside a lock of the two limits files alone
  (README, Earlier releases).
- The lane carries the symbols, not their indexes or codes, into the lookup, and delays the codes
  straight into the drive register: 764 fewer flops that loaded in nearly every cycle. The map
  copies load a cycle after the swap, from the shadow map as it stood at the swap (plan, Symbol
  pipeline).
- The lane's synthesis gives its clock gates a tree of their own (23 gates for 1,952 flops, where
  289 gates served 1,683) and prices switching by the workload's activity at the lane's ports.
- The lane's cells draw 11.87 mW at the workload (TT), against 15.00 mW in release 1.3 and the
  goal of 13.5 mW in signoff/dpd_lane.toml; the block's power falls from 203.0 to 190.5 mW.
- A lane swap and delay bench from the interface specification, with seven bad copies of the RTL,
  and a breakdown of the lane's power by group and unit from sign-off's own instance power, both in
  ``make signoff``; the swap bench also in CI.
- The top's ECO stage repairs the ingress and scan inputs in shift as its tree stage does, which
  flat timing needed against the new lane.

Signed off: dpd_lane and dpd_top, SIGNOFF PASS under the release bars at commit 39c899f
with the lock compared, after a clean ``make signoff`` of that commit in which every own check, its
bad inputs and the long bench runs passed. The lane's goal lane_cell_power_mw passed at 11.873 mW.

Open: the locked bench leaves one mutant in the new logic (the late-fetch select held at the shadow
map), which the lane swap bench kills outside sign-off's mutant run. The lane's hold at sign-off
fell from +9.2 to +7.5 ps (FF), inside the flow's 10 ps margin read on its own extraction. The
stage estimate reads combinational logic 41% high, so logic measures are judged only on sign-off
power of a routed lane. Synthesis is tuned to the workload's activity; traffic with other
statistics is not measured. The open items of release 1.2 stand but for the decap figure: a lane
now holds a sixth of what a step from idle would need.

Release 1.5, commit dba4cea
---------------------------

The 1.171875 GHz speed grade (``dsp_clk`` 853.3 ps, 56.25 GBd a lane) at release 1.4's outline,
pins, latency and function, with one layout for both grades (plan, Speed grade of release 1.5;
runs/release-1.5.rst). The constraints take the period from ``DSP_PERIOD_PS`` (853.3 ps by default);
each level's configuration holds the grade as a goal; the lane's own port entry is 50% of the
period; ``make signoff-base-grade`` times the layouts at 903.3 ps, with the top counting each lane
at the power of the lane's own run at that grade. No RTL or floorplan change; the clock trees,
repair and synthesis ran again at the new period.

Signed off: a clean ``make signoff`` of dba4cea exited 0 (both levels SIGNOFF PASS, every own check
and bad case, the long bench runs), and ``signoff run --release`` gave SIGNOFF PASS for dpd_lane and
dpd_top with the lock compared and the grade's goal met. Lane setup +33.8 ps, top +52.6 ps, flat
+39.9 ps; hold +6.6, +8.2, +10.1 ps; insertion 450.9 ps; SLVT 0.53%; lane cells 12.056 mW against
13.5 mW; block 193.8 mW. At 903.3 ps on the same layouts every check run passed: lane setup
+58.8 ps, top +102.6 ps, lane cells 11.548 mW, block 189.3 mW.

Open: flat timing and the own checks were not run at 903.3 ps. The lane's clock tree came out with
half the buffers of release 1.4's at the same settings, for reasons not found; its transition at
the registers is 36.8 ps (limit 60). The top's own cells draw 3.854 mW at 903.3 ps, 3.4% more than
release 1.4's layout. The PHY's latency in edges, used for ``CAL_DELAY`` at each grade, is an
assumption for the PHY's designers (doc/phy_views.rst). The open items of release 1.4 stand.
