Release 1.3: capture-without-valid flags, a functional ECO in metal only
=========================================================================

Release 1.3 adds ``CAL_SAT[7:4]``, which flag capture entries without valid, and reads ``ID`` as
0x4450_0002 (interface revision 2). The change is made at the top in metal only, on release 1.2's
routed top, from the top's free spares (plan, Functional ECO of release 1.3). The lane, the base
layers, the clock tree, the pins and the outline are release 1.2's. The release commit is the one
that added the ECO's rows to runs/signoff.csv, a9afd08.

Base
----

The ECO starts from release 1.2's routed top, its ECO stage included, as make builds it now
(``build/dpd_top/eco.odb`` and its DEF and GDS). A clean build of commit 22c756a and the clean
``make signoff`` of the release commit gave the same files:

.. list-table::
   :header-rows: 1

   * - File
     - sha256, clean build of 22c756a
     - sha256, clean make signoff of the release commit
   * - build/dpd_top/final.def
     - 513cbd8fb54f6586ac0cbce28f3c56aa11e9306c6d33b9c1d28826f2e2be5a8a
     - 513cbd8fb54f6586ac0cbce28f3c56aa11e9306c6d33b9c1d28826f2e2be5a8a
   * - build/dpd_top/final.gds
     - cf1b53b74d86172393c8a94f68e498272ed9dfa7e957653a46ca477371a53cab
     - cf1b53b74d86172393c8a94f68e498272ed9dfa7e957653a46ca477371a53cab

The plain dpd_top configuration signs that base off unchanged (Runs). The ECO's own DEF and GDS from
the clean ``make signoff`` (b08e203e... and 1ac3b236...) equal those of the build in which the record
and the DRC seeds ran.

Patch and route
---------------

The patch stage (flow/top_eco_patch.tcl) wrote 47 gates and 4 flops onto free spares, 51 cells in
all, and changed 96 nets: 51 new, 32 existing (26 register QN nets that gained a load and 6 old D nets
of the response register) and 13 tie nets. The route stage held the other 15,117 nets as special
wiring and routed the 96 alone on M2 to M5 in a few seconds, with no marker of the router, and the
splice put their routes into the patched DEF. Sign-off's equiv and rtl passed on the patched netlist
before it was routed.

The stages' own checks were seen to fail on bad inputs while they were written: the patch stage
stopped on a register name that the database did not hold (its bus brackets are escaped there); the
route stage on an incomplete, empty or unknown net list, a listed net that still had wiring or had
one pin, an unlisted net that had gained a pin, held wiring left apart and held metal shorting a
listed pin; and the splice on a net missing from either DEF, a listed net without routes, an
unlisted net routed in the scratch DEF and a moved cell. A trial patch of 6 spares in the same
stages left the wiring of all 15,156 held nets identical to the base's.

Two placements of the read gates were routed:

- First, each lane's AO22 of the response bit came from the lane's own group, the nearest that held
  all its kinds. The stage report's worst path through a patch net was +18.7 ps at SS, from
  ``op_addr[2]`` through the old cone of ``rsp_data[6]``: the old cone's last inverter drove 30 um to
  the AO22 of group 045 and the AO22 30 um back (8.0 and 7.3 fF, 124 and 121 ps of slew).
- The AO22s were then taken as the nearest to each response register (groups 039, 023, 040 and 046,
  6.3 to 26.8 um). The worst path through a patch net became +64.5 ps, and the top's worst path,
  elsewhere, read +60.35 ps in the stage report against +60.60 ps for the base. This is the release.

.. code-block:: text

   eco route: 96 nets routed, 15117 nets held
   eco route wire layers: M2 M3 M4 M5
   eco route layers touched: M1 V1 M2 V2 M3 V3 M4 V4 M5
   eco route vias: VIA45 209 VIA34 242 VIA23 538 VIA12 479
   eco route markers: 0, on routed nets 0
   spliced 96 nets into build/dpd_top_eco/final.def

Masks
-----

A run of sign-off's frozen check with every layer listed (its own ``--out``, not a sign-off) found
shapes changed on M1, V1, M2, V2, M3, V3, M4, V4 and M5, the nine masks that the change would cost,
and none on V5, M6, V6, M7, V7, M8, V8 or M9. M1 changes through the M1 enclosures of new VIA12 cuts
on the cells' pins. The ECO configuration's [frozen] layers lists the eight unchanged layers.

.. code-block:: text

   fail layer/M1: 90 changes: _00047_ (VIA12 new at 198.477 241.155), _00048_ (VIA12 new at ...
   fail layer/M5: 39 changes: _00046_ (VIA45 new at 198.876 230.796), _00047_ (VIA45 new at ...
   pass layer/V5: 0 changes
   pass layer/M6: 0 changes

Spares
------

The 51 spares used, by group: 020, 024, 041 and 043 (BUFx2 each, beside the ingress registers); 023
(AO22, two NAND2, NOR2); 038 (two NAND2, two NOR2, inverter, XOR2); 039 (AO22, two NAND2, two NOR2,
inverter); 040 and 046 (AO22); 044, 052 and 053 (flop, AOI22, OAI22, inverter, NAND2, and in 052 and
053 a second NAND2, in 053 two NOR2 and an XOR2); 045 (flop, AOI22, OAI22, two inverters, two NAND2,
NOR2, XOR2). The flops are spare_044_flop_0, spare_045_flop_0, spare_052_flop_0 and spare_053_flop_0.
doc/spares/dpd_top_eco.csv lists every spare of the ECO with the 51 marked used, and 845 of the
top's 896 spares stay free: 115 NAND2, 120 NOR2, 121 inverters, 60 each of AOI22, OAI22, AO22 and
BUFx2, 61 XOR2, 27 dsp_clk flops, 31 flops with set and reset, 2 hclk flops and the 128 tie cells.
The lane's 945 spares are untouched.

DRC of the rerouted windows
---------------------------

The top's DRC checks 238 of its 1,188 windows, drawn towards those with more wires. The 96 rerouted
nets cross 56 windows. Each seed's draw can be read from its window cuts as soon as a run has cut
them, so draws were read for seeds 11 to 23 and the default, and the smallest set of further seeds
that covers all 56 with the whole run's draw was taken: 11, 12, 16, 17 and 22. Each then ran whole
in its own ``--out`` (``make eco-drc-seeds``), and ``make eco-drc-cover`` (tests/eco_drc_windows.py)
read the checked windows from the cuts of those five runs and the whole run.

.. list-table::
   :header-rows: 1

   * - Run (``signoff run --only drc``, ``--out`` of its own)
     - Result
     - Windows crossed that it checked
   * - whole run of the ECO configuration (no seed), --record
     - pass, 174,167 stock markers not judged
     - 38 of 56
   * - seed 11
     - pass, 178,271 stock markers
     - 37
   * - seed 12
     - pass, 182,446 stock markers
     - 34
   * - seed 16
     - pass, 177,166 stock markers
     - 41
   * - seed 17
     - pass, 173,575 stock markers
     - 42
   * - seed 22
     - pass, 174,547 stock markers
     - 43

Each of the 56 windows (column and row of the 44 x 27 grid from the die's lower left corner) with the
runs that checked it:

.. code-block:: text

   row 21: 20 (whole 11 12 16 17 22), 21 (whole 11 12 16 17 22), 22 (whole 11 12 16 17 22),
           23 (whole 11 12 16 17 22), 24 (whole 11 12 16 17 22), 25 (whole 11 12 16 17 22),
           26 (whole 11 12 16 17 22), 27 (whole 11 12 16 17 22)
   row 22: 6 (whole 11 12 16 17 22), 7 (11 16), 8 (whole 11 22), 9 (whole), 10 (16),
           11 (whole 16 22), 19 to 23 (whole 11 12 16 17 22), 24 (11 12), 25 (11 17),
           26 (whole 22), 27 (whole 12 16 17)
   row 23: 11 (17), 19 (whole 12 16 17), 20 to 23 (whole 11 12 16 17 22), 27 (11 12 22)
   row 24: 11 (whole 17 22), 12 (22), 13 (11), 14 (17), 17 (whole 11 16 22), 19 (11 16 22),
           20 (whole 11 12 16 17 22), 21 (whole 11 12 16 17 22), 22 (whole 16 17 22),
           23 (whole 11 12 16 17 22)
   row 25: 14 (12), 15 (12 16 17 22), 16 (17 22), 17 (12 16 17), 19 (12 17 22),
           20 (whole 11 12 16 17 22), 21 (whole 11 12 16 17 22), 22 (22), 23 (16 17)
   row 26: 17 (whole 11 16 17 22), 18 (16 17 22), 19 (whole 11 16 17 22), 20 to 22 (whole 11 12 16
           17 22), 23 (whole 11 16 17 22)
   PASS every one of the 56 windows that the 96 rerouted nets cross was checked

Eight windows were checked by one run only, (9, 22), (10, 22), (11, 23), (12, 24), (13, 24),
(14, 24), (14, 25) and (22, 25). All but the last lie on the long nets to lane 0's and lane 1's
valid buffers, west of the engine, where few wires make the draw rare.

The cover check failed as it should on the draw of one run alone (22 of 56 windows unchecked, on a
draw of the base).

Runs
----

- Before the route, sign-off's equiv and rtl (``--only``, own ``--out``) passed on the patched DEF
  against the patched synthesis and RTL, and equiv failed on the base top against the same
  synthesis (``rsp_data[0]`` and ``[1]`` differ, 4 registers without partner), as it should.
- ``--only lock,design,bench,coverage,mutants`` of the ECO configuration: all passed, the bench's 11
  runs including ``capture_invalid``; coverage 99.5% of lines and 99.2% of branches; mutants 93% of
  all and 95% of control, with the survivors #8, #30 and #92 of release 1.2 and none in the new
  logic.
- Whole sign-off of the ECO configuration with ``--record`` in the working build just before the
  release commit, whose ECO DEF and GDS are those of the clean run below (same sha256):
  SIGNOFF PASS, 30 checks, which wrote the 16 rows of dpd_top_eco into runs/signoff.csv with the
  lane's and the top's rows unchanged. Committed as a9afd08. The lane's whole run that its levels
  check read had passed in the same build.
- ``make signoff`` on a clean clone of commit a9afd08 beside the lock, with an empty build folder,
  took 73.3 minutes and exited 0. It rebuilt the lane, the base top and the ECO, and gave dpd_lane
  SIGNOFF PASS (29 checks), dpd_top SIGNOFF PASS (30) and dpd_top_eco SIGNOFF PASS (31, its record
  check passing). Every own check and bad case passed: those of release 1.2 on the lane and the
  base top (lane-check and its bad cases, both scan shift simulations and the lane's bad cases, the
  reset simulation and its bad cases, flat timing and its 7 bad cases, ir-levels and its 4 bad
  cases, the hand-off, its check and its bad cases, spare-list-check of all three lists, spare-spread
  and its 10 bad cases, spare-nearest and its 3 bad inputs, decap-cells), and on the ECO flat timing
  (setup +61.1 ps, hold +10.1 ps) and its 7 bad cases, ir-levels (0.705% / 0.706% summed) and its 4
  bad cases, the top scan shift simulation on its netlist (20 chains, 537 spare flops apart, the
  four used ones among them), the four-state reset simulation on the patched RTL, and its hand-off
  into build/handoff_eco with the check (13, 16 and 3 x 4 items) and 9 bad cases. The long bench
  runs passed (window_limit 283.6 s, window_wrap 1480.9 s).
- ``signoff run --release`` in the same clone, started once that run's three sign-off runs had
  ended: dpd_lane SIGNOFF PASS (29 passed, 14.1 minutes), dpd_top SIGNOFF PASS (30 passed, 18.7
  minutes) and dpd_top_eco SIGNOFF PASS (31 passed, 20.4 minutes), each with the lock compared and
  its record check passing, nothing open. In the ECO's run frozen (15 items), equiv and rtl passed,
  and none was N/A.

- After the release, the route stage's three via lookups became one procedure, and the DEF wiring
  reader of the DRC cover check and of the picture became one module (flow/def_wiring.py). The route
  stage run again gave the same scratch DEF and the same spliced DEF byte for byte, so the ECO's GDS
  kept its hash (1ac3b236...); the cover check gave the same output and still failed on one draw,
  and the picture came out the same.

Excerpts of the ECO configuration's whole run in the clean ``make signoff``:

.. code-block:: text

   SIGNOFF PASS dpd_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  frozen       15 of 15 items passed
   goals nets_rerouted/min pass 96 (at least 96); nets_rerouted/max pass 96 (at most 96)
   goals cells_added, cells_removed, cells_resized, cells_moved pass 0 (at most 0)
   slack setup/func/SS 0.070886 ns (at least 0), u_sequencer.window_count[0]$_SDFFE_PP0P_/QN to
         u_sequencer.window_count[15]$_SDFFE_PP0P_/D
   slack hold/func/FF 0.00871 ns (at least 0), u_lane2/cfg_rdata[13] to u_reg_engine.lane_rdata_q[77]$_DFFE_PP_/D
   ir drop/VDD 1.5039 % (at most 2), 10.5 mV at u_correlator.u_sample_buffer.u_ram (220.18, 240.816)
   levels dpd_lane pass build/signoff/dpd_lane/report.json says PASS

Not run: the hand-off of the base top was made (``make handoff``) but release 1.3 ships the ECO's.
The bench's long runs use the unpatched bench on release 1.2's RTL, since the patch does not touch
the window count; they were not run on the patched copy.

Figures
-------

Sign-off figures are from the whole runs of the clean ``make signoff`` of the release commit, the
flat and summed figures from its ``make flat-timing``, ``make ir-levels`` and their ECO twins, and
the cell counts from each stage's report. Release 1.2 is commit 22c756a (runs/release-1.2.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (dpd_top)
     - Release 1.3 (dpd_top_eco)
   * - Top setup / hold slack (all corners and modes)
     - +71.1 / +8.8 ps
     - +70.9 / +8.7 ps
   * - Flat setup / hold, worst of SS and FF, func and shift
     - +61.4 / +10.1 ps
     - +61.1 / +10.1 ps
   * - Insertion from the PHY's dsp_clk pin (SS, flat)
     - 454.4 ps
     - 454.7 ps
   * - Top IR drop, VDD / VSS (sign-off)
     - 1.504% / 1.492%
     - 1.504% / 1.492%
   * - IR drop summed over both levels, VDD / VSS
     - 0.705% / 0.706%
     - 0.705% / 0.706%
   * - Power (workload, TT)
     - 203.0 mW
     - 203.0 mW
   * - Top cells: logic, spares (used), decap
     - 10,846, 896 (0), 89,067
     - 10,846, 896 (51), 89,067
   * - Top clock transition at registers (TT) / port register skew (dsp_clk, SS)
     - 34.5 / 23.4 ps
     - 34.5 / 23.5 ps
   * - Wire length, vias
     - 213,428 um, not recorded
     - 214,993 um, 100,021
   * - Synthesized cells (reference netlist)
     - 4,589
     - 4,667
   * - Bench coverage, lines / branches
     - 99.5% / 99.2%
     - 99.5% / 99.2%
   * - Mutants killed, all / control
     - 90% / 95%
     - 93% / 95%
   * - DRC markers of stock rules, not judged
     - 174,585
     - 174,167
   * - Frozen: cells added, removed, resized, moved; nets rerouted
     - none frozen
     - 0, 0, 0, 0; 96

The lane is release 1.2's and its figures are unchanged: +27.9 / +9.2 ps, 27.19 mW, IR 0.286% /
0.267%.

No figure moved by more than 2% but the mutant score, which rose from 90% to 93%. The mutants are
drawn from the RTL, which the patch changed, and the ECO configuration's draw kept three of the top's
four survivors of release 1.2 (#8, #30, #92) and not #12; no mutant in the new logic survived. The
reference netlist's 78 more cells (+1.7%) are the patched RTL synthesized anew, which the layout
does not use. Setup and hold moved by under 0.3 ps: the worst paths are the base's, and the tapped
register nets, rerouted whole, changed their delays by little.
