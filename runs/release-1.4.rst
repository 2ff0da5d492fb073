Release 1.4: interface revision 2 in the sources, and the lane's cell power cut by a fifth
==========================================================================================

Release 1.4 is the next spin of the base layers. Interface revision 2, which release 1.3 made in
metal only, is now in rtl/ and tb/, and both levels are laid out anew from the sources. The lane
was redesigned for power at the same clock, outline, pins, port budgets and function: its
standard cells draw 11.87 mW at the workload (TT), against 15.00 mW in release 1.3 and a goal
of 13.5 mW (plan, Power recovery of release 1.4). The release commit is 39c899f.

The goal's base is release 1.3's lane release run (a9afd08): power_mw 27.191 mW less
macro_power_mw 12.190 mW is 15.001 mW, of which 90% is 13.501 mW, so the bound is 13.5 mW
(signoff/dpd_lane.toml). Release 1.3's top, the ECO configuration's release run, gives power_mw
202.991 mW less macro_power_mw 199.234 mW, 3.757 mW of the top's own cells.

Revision 2 in the sources
-------------------------

The patch of release 1.3 was applied to rtl/ and tb/ (commit fa31e9f). Both then equal release
1.3's patched copy byte for byte, as ``diff -r`` against the copy that ``make eco-src`` of a9afd08
writes showed (sha256 over rtl/*.sv and tb/*.sv: fbec5795...), and tb/ equals the locked bench.
design.json and designs/dpd_lane.json gained the ``capture_invalid`` run, 11 runs at both levels.
Release 1.3's ECO configuration, patch and stages left main; a9afd08 keeps them.

Before any layout, at that commit:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``--only lock,design,bench,coverage,mutants``, dpd_lane
     - PASS; bench 14 items, coverage 3, mutants 2 (survivor #94)
   * - the same, dpd_top
     - PASS; bench 16 items, mutants 2 (survivors #8, #30, #92)
   * - ``make bench-long``
     - window_limit pass (158 s), window_wrap pass (1,204 s)

Release 1.3 rebuilt beside the lock of its day (the two limits files alone): ``make lane top eco``
of a9afd08 gave the recorded sha256 of the lane DEF (8b0e3f3e...), the top's DEF and GDS
(513cbd8f..., cf1b53b7...) and the ECO's GDS (1ac3b236...), and ``--only lock,design,bench``
passed for dpd_lane, dpd_top and dpd_top_eco. Beside today's lock the same commit fails lock on
tb/dpd_tb.sv and tb/dpd_ref_pkg.sv.

Breakdown before and after
--------------------------

``make lane-power-breakdown`` on release 1.3's release run of the lane (sign-off's own instance
power, workload, TT) and on release 1.4's whole run. Both add up to sign-off's power_mw exactly.

.. list-table:: By group (mW)
   :header-rows: 1

   * - Group
     - Release 1.3
     - Release 1.4
   * - Clock tree buffers and inverters
     - 2.832
     - 2.090
   * - Clock gates
     - 0.141 (289)
     - 0.016 (23)
   * - Flops' clock pins
     - 3.594
     - 2.658
   * - Registers, less their clock pins
     - 3.416
     - 2.536
   * - Combinational logic (of it repair and hold buffers)
     - 5.018 (1.514)
     - 4.574 (1.257)
   * - Cells, the goal's figure
     - 15.001
     - 11.873
   * - SRAMs (Liberty and 3 mW a macro)
     - 12.190
     - 12.193
   * - Total, power_mw
     - 27.191
     - 24.066

.. list-table:: By unit (mW; flops; loads a cycle; gated flops and gates)
   :header-rows: 1

   * - Unit
     - Release 1.3
     - Release 1.4
   * - input
     - 0.462; 114; 55.4; 0
     - 0.482; 114; 55.4; 0
   * - map index (index register, now the two symbol registers)
     - 0.708; 193; 95.1; 0
     - 0.577; 198; 97.1; 0
   * - map store and its copies
     - 0.028; 1,528; 0.3; 1,525 by 260
     - 0.040; 1,786; 0.3; 1,782 by 10
   * - map lookup
     - 4.338; 768; 368.3; 0
     - 4.113; 768; 367.5; 0
   * - segment delay
     - 3.176; 928; 421.9; 48 by 8
     - 0.352; 172; 53.4; 60 by 3
   * - drive registers (with the delay select in front since 1.4)
     - 2.899; 768; 368.2; 0
     - 3.825; 768; 367.4; 0
   * - capture
     - 0.197; 84; 1.2; 29 by 7
     - 0.202; 84; 1.2; 29 by 4
   * - lane registers
     - 0.054; 115; 0.3; 81 by 14
     - 0.049; 115; 0.3; 81 by 7
   * - clock tree (buffers and gates)
     - 2.973
     - 2.105
   * - spares
     - 0.168; 126
     - 0.129; 96
   * - all flops; gated share
     - 4,624; 36.4% by 289 gates
     - 4,101; 47.6% by 23 gates

The segment delay lost its output register of 768 flops, whose select logic now counts for the
drive registers (+1.0 mW of logic there, -1.0 in the segment delay). The map store holds 258 more
flops (the kept shadow map and its controls), all behind gates, for 0.012 mW.

Measures, expected and measured
-------------------------------

.. list-table::
   :header-rows: 1

   * - Measure
     - Expected
     - Measured (cells at sign-off, same flow)
   * - Narrower pipeline
     - -2.2 mW (-1.8 in flops and their clock pins, -0.4 in the tree)
     - -1.87 mW (15.00 to 13.13). Placement estimate: registers 7.29 to 5.42 mW. The tree fell
       0.06 mW at the tree stage, not 0.4.
   * - Gates of up to 24 registers, tree behind
     - -0.35 mW
     - -0.40 mW (13.13 to 12.74): clock -0.68, registers -0.14, logic +0.43 (another mapping of
       the lookup). Tree-stage estimate: tree 2.87 to 2.27, gates 0.15 to 0.06 mW.
   * - Synthesis priced by the workload, trees behind gates free
     - not known
     - -0.87 mW (12.74 to 11.87), 23 gates; with the weight but synthesis's own gates (293),
       12.93
   * - Downsizing by slack after routing (not taken)
     - 
     - -0.18 mW on release 1.3's routed lane; 3,185 cells resized, 3,712 nets rerouted
   * - Tree buffers, clustering and slew (not taken)
     - 
     - +0.03 to +1.44 mW of clock power at the tree stage in six settings

Runs
----

Each lane run went from synthesis to GDS with the flow as it stood (about a minute), and was
judged at its measure's stage and by ``signoff run --only power`` (own ``--out``) on the routed
result. The flow's setup margins were raised to 30, 25 and 25 ps at the tree, route and ECO stages
after the first layout of the narrower pipeline came out of the ECO stage at +6.5 ps on an
``rst_n`` path; the lanes compared below all use the raised margins but the first.

.. list-table::
   :header-rows: 1

   * - Lane
     - Setup / hold at the ECO stage (ps)
     - Sign-off power_mw, cells (mW)
   * - Narrower pipeline, margins 10/5/5
     - +6.5 / +10.1
     - 25.303, 13.111
   * - Narrower pipeline
     - +30.1 / +10.1
     - 25.326, 13.134
   * - and gates of up to 24 registers
     - +36.6 / +10.0
     - 24.930, 12.737 (setup +40.4 ps, hold +8.7 ps at sign-off)
   * - and the power weight, synthesis's own gates
     - +45.5 / +10.1
     - 25.117, 12.925
   * - and the power weight, trees behind gates free (release 1.4)
     - +47.3 / +10.1
     - 24.066, 11.873 (setup +47.7 ps, hold +7.5 ps)

- The tree study ran six settings of the tree stage on release 1.3's placement and measured the
  clock's power at TT with the data pins still and the gates' enables at a duty of 0.01 (release
  1.3's own settings reproduced sign-off's leaf and upper tree within 0.1 mW). None used less
  power than release 1.3's settings. Merging release 1.3's gates by hand, on the same enable
  within 20 um, saved 0.40 mW of clock power for 200 more hold buffers, which pointed to the
  synthesis setting that was then taken.
- The downsizing study resized cells one at a time to the next smaller drive where setup kept
  25 ps and hold 10 ps with 10 ps more on the paths through the cell, then rerouted the changed
  nets: -0.18 mW, sign-off setup +27.1 ps and hold +9.1 ps (``--only slack,electrical``). The
  router's own power recovery changed 1,676 cells for -0.04 mW by its own estimate.
- The stage estimate was calibrated on release 1.3's routed lane against its sign-off figures:
  clock 3.04 against 2.97 mW, registers 7.06 against 7.01, logic 7.10 against 5.02.
- The synthesized lane of release 1.4 proved equal to the RTL (``make lane-equiv``), and its
  layout is byte for byte that of the judged run (final.def compared).
- The first layout of the top against the new lane read 8.9 ps of hold at ``in_sof`` and 9.4 ps at
  ``scan_in[16]`` in flat timing (fast, shift), under the flow's 10 ps. The top's ECO stage now
  repairs the ingress and scan inputs in shift with the 35 ps that the tree stage gives them: two
  more hold buffers, and 10.1 ps.

- Whole sign-off of both levels with ``--record`` in the working build, on the layouts of the
  release commit (same sha256, below): dpd_lane SIGNOFF PASS (28 checks, lane_cell_power_mw
  11.873), dpd_top SIGNOFF PASS (29), which wrote their rows of runs/signoff.csv. Committed as
  39c899f, with the rows of release 1.3's ECO configuration removed.
- ``make signoff`` on a clean clone of 39c899f beside the lock, with an empty build folder, took
  48.6 minutes and exited 0. It rebuilt both levels from the sources (the workload dump first), gave
  dpd_lane SIGNOFF PASS (29 checks, its record passing, lane_cell_power_mw 11.873) and dpd_top
  SIGNOFF PASS (30, record passing), and every own check and bad case passed: lane-check and its 17
  bad copies, both scan shift simulations and the lane's bad cases (4 chains of 1,001 to 1,002
  flops, 20 at the top), the reset simulation and its bad cases, flat timing (setup +78.8 ps, hold
  +10.1 ps, insertion 440.6 ps, SLVT 0.60%) and its bad cases, ir-levels (0.643% / 0.621% summed)
  and its 4 bad cases, the hand-off with its check and bad cases, spare-list-check of both lists,
  spare-spread and spare-nearest with their bad cases, decap-cells, the lane swap bench and its 7
  bad copies, and the lane power breakdown (24.066 mW against sign-off's, +0.00%) and its 4 bad
  cases. The long bench runs passed (window_limit 162.5 s, window_wrap 1,234.7 s).
- ``signoff run --release`` in the same clone, started once that run's sign-off runs had ended:
  dpd_lane SIGNOFF PASS (29 passed, 9.7 minutes) and dpd_top SIGNOFF PASS (30 passed, 22.8 minutes,
  beside a CI run of the same commit), each with the lock compared and its record check passing,
  nothing open. The top's levels check read the lane's release run.

- After the release, the reset and lane swap benches share one runner (tests/bench_check.sh), and
  the top's ECO stage takes its shift inputs from the constraints' collections. Rebuilt, the lane
  was not synthesized again and the top's ECO stage gave the same final DEF and GDS (sha256 below).

Excerpts of the release runs:

.. code-block:: text

   SIGNOFF PASS dpd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   goals lane_cell_power_mw pass 11.873 (at most 13.5)
   slack setup/func/SS 0.047724 ns (at least 0), rst_n to phy_drv[242]$_SDFF_PP0_/D
   slack hold/func/FF 0.007471 ns (at least 0), sym_data[70] to u_input.data[70]$_SDFF_PP0_/D
   power total 24.07 mW on the run test=workload, mode func, corner TT
   record lane_cell_power_mw pass 11.873, recorded as 11.873 (within 0.237)
   SIGNOFF PASS dpd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   slack setup/func/SS 0.09071 ns (at least 0), u_sequencer.window_count[0]$_SDFFE_PP0P_/QN to
         u_sequencer.window_count[15]$_SDFFE_PP0P_/D
   slack hold/func/FF 0.008739 ns (at least 0), u_ingress1.sym_data[54]$_DFF_P_/QN to
         u_ingress1.sym_data[23]$_DFF_P_/SI
   power total 190.5 mW on the run test=workload, mode func, corner TT
   ir drop/VDD 1.4999 % (at most 2), 10.5 mV at u_correlator.u_sample_buffer.u_ram (220.18, 240.816)
   lock files pass 0 of 5 locked files are missing or changed

Not run: the bench's long runs on release 1.3's sources were run before any layout, and on release
1.4's in the clean ``make signoff``; the lane swap bench has no run of its own in sign-off, and its
cases are not in sign-off's mutant count. The downsizing stage was not routed into the release, and
no stage of the flow recovers power after routing. Traffic other than the workload was not
measured for power. DRC ran on sign-off's own draw of windows only (36 of 140 in the lane, 238 of
1,188 at the top).

Layouts
-------

The whole runs with ``--record`` ran on the working build just before the release commit, and the
clean ``make signoff`` of 39c899f (below) rebuilt the same files byte for byte:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - build/dpd_lane/final.def
     - eeb65dd3122b2a6751ed3605605a6b22b9b3f578da7e94b0c4415f31982cdbb6
   * - build/dpd_lane/final.gds
     - 9def21e5528a2c68ecddbcb751d77f9032b743c7e9e7dd0938424d45b83936dd
   * - build/dpd_top/final.def
     - 2b45b48692e537e17033cc2efa88f3e39a482bb9947cb995181fe1e274fb3210
   * - build/dpd_top/final.gds
     - 02ab083ce8b3008855e7e08db01b101b1011fdddf68ffbb41555f363b45eedd5

Figures
-------

Sign-off figures are from the whole runs of release 1.4's layouts, the flat and summed figures
from ``make flat-timing`` and ``make ir-levels``, and the cell counts from each stage's report.
Release 1.3 is commit a9afd08 (its lane is release 1.2's; its top figures are those of its ECO
configuration, runs/release-1.3.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Lane cells' power, power_mw less macro_power_mw (workload, TT)
     - 15.00 mW
     - 11.87 mW (goal 13.5)
   * - Lane power_mw; clock, sequential, combinational classes
     - 27.19 mW; 2.97, 7.01, 5.02
     - 24.07 mW; 2.11, 5.19, 4.57
   * - Top power_mw; its own cells
     - 203.0 mW; 3.757 mW
     - 190.5 mW; 3.727 mW (-0.8%)
   * - Lane setup / hold slack (all corners and modes)
     - +27.9 / +9.2 ps
     - +47.7 / +7.5 ps
   * - Top setup / hold slack
     - +70.9 / +8.7 ps
     - +90.7 / +8.7 ps
   * - Flat setup / hold, worst of SS and FF, func and shift
     - +61.1 / +10.1 ps
     - +78.8 / +10.1 ps
   * - Insertion from the PHY's dsp_clk pin (SS, flat)
     - 454.7 ps
     - 440.6 ps
   * - Lane clock skew (sign-off) / port register skew (SS)
     - 20.3 / 11.9 ps
     - 17.9 / 13.9 ps
   * - Top port register skew (dsp_clk, SS)
     - 23.5 ps
     - 18.8 ps
   * - Clock transition at registers (TT), lane / top
     - 39.5 / 34.5 ps
     - 25.7 / 34.9 ps
   * - IR drop, lane own (VDD / VSS)
     - 0.286% / 0.267%
     - 0.247% / 0.219%
   * - IR drop, top (sign-off)
     - 1.504% / 1.492%
     - 1.500% / 1.489%
   * - IR drop summed over both levels
     - 0.705% / 0.706%
     - 0.643% / 0.621%
   * - Lane cells: logic, spares, decap; synthesized
     - 23,481, 945, 23,371; 19,566
     - 23,226, 720, 24,289; 20,363
   * - Lane flops; gated, and by how many gates
     - 4,624; 1,683 (36.4%) by 289
     - 4,101; 1,952 (47.6%) by 23
   * - Top cells: logic, spares, decap; synthesized
     - 10,846, 896 (51 used), 89,067; 4,589 (base)
     - 10,771, 864, 88,952; 4,609
   * - Lane decap
     - 80.8 pF
     - 86.0 pF
   * - SLVT share, both levels (flat)
     - 0.58% (632 of 109,446)
     - 0.60% (649 of 107,419)
   * - Lane utilization routed / placed
     - 52.0% / 51.3%
     - 50.4% / 49.5%
   * - Wire length, lane / top
     - 228,091 / 214,993 um
     - 213,674 / 213,311 um
   * - Bench coverage, lines / branches, lane; top
     - 100% / 98.9%; 99.5% / 99.2%
     - 100% / 99.0%; 99.6% / 99.3%
   * - Mutants killed, all / control, lane; top
     - 100% / 95%; 93% / 95%
     - 97% / 95%; 97% / 95%
   * - DRC markers of stock rules, not judged, lane; top
     - 14,881; 174,167
     - 13,339; 171,363

Changes over 2%, explained:

- Lane power and its classes: the measures (above). Top power_mw falls by 12.5 mW, four lanes at
  3.1 mW each; the top's own cells moved by -0.8%.
- Lane setup +19.8 ps: the flow now repairs setup to 30/25/25 ps at tree, route and ECO, against
  10/5/5 before, because the first layout of the narrower pipeline left the ECO stage at +6.5 ps.
  Top setup +19.8 ps: the lane's views changed, and the top was laid out anew; its worst path moved.
- Lane hold -1.7 ps at sign-off: the flow still repairs to 10 ps on its own extraction, which reads
  2.6 ps more than sign-off's on the new lane (0.9 ps more on release 1.3's). Flat timing reads
  10.1 ps.
- Flat setup +17.7 ps and insertion -14.1 ps: the top's tree was built anew against the new lane
  views, whose clock arrivals moved; the lanes' mean register arrival after the PHY's pin is
  321.3 ps.
- Lane clock skew, port skew and transition: the tree behind 23 gates and 2,070 fewer clock pins on
  the free tree; transition at the registers fell from 39.5 to 25.7 ps (the worst pin of release
  1.3 was a spare flop's).
- Top port skew -4.7 ps: the top's tree built anew.
- Lane IR drop -14% and -18%: less current. Summed drop -9% and -12%: the lanes draw less at their
  pins at the top.
- Lane cells: the narrower pipeline removed 764 flops, the power-weighted mapping added logic
  cells (20,363 synthesized against 19,566); spares -24% (48 groups for 63, the module boxes
  follow the new placement); decap +4% (free rows).
- Gated share: the shadow map's copy and the larger gates; 23 gates for 289.
- Lane decap +6%: more free sites. Utilization -1.6 points: 764 fewer flops.
- Wire length, lane -6%: fewer flops and nets.
- Mutants of the lane 100% to 97%: the draw changed with the RTL; the new survivor is in the late
  fetch select (listed above). The top's rose from 93% to 97%: #30 of release 1.3 is not in this
  draw.
- Lane DRC stock markers -10%: a different layout.
