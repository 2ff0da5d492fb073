Release 1.2: spare cells and decap in both levels
=================================================

Release 1.2 adds spare cells and decoupling capacitance to the base layers of the lane and of the
top (plan, Spare cells and Decoupling capacitance). The RTL (frozen at 4fc2a52), the outlines, the
PHY's views and the limits are those of release 1.1.

Runs
----

- Whole sign-off of each level with ``--record`` on the layouts of commit 8d13d18's flow, which
  wrote runs/signoff.csv: dpd_lane SIGNOFF PASS (28 passed), dpd_top SIGNOFF PASS (29 passed),
  the lock compared.
- ``make signoff`` on a clean clone of commit 8d13d18 beside the lock gave dpd_lane SIGNOFF PASS (29
  checks) and dpd_top SIGNOFF PASS (30 checks). Its scan shift checks failed, since their script
  still asked for every scan flop on a chain and found the 126 spare flops of a lane off them; commit
  1eda103 counts the spare flops apart. That run was stopped before its other own checks ended.
- ``make signoff`` on a clean clone of commit 22c756a beside the lock, with an empty build folder,
  took 45.6 minutes and exited 0. Its layouts are byte for byte those of commit 8d13d18 (the same
  final GDS and DEF of both levels), since no file of the RTL, constraints or flow changed between
  the two commits. It gave dpd_lane SIGNOFF PASS (29 checks) and dpd_top SIGNOFF PASS (30 checks),
  each record check passing against runs/signoff.csv, and every own check and bad case that it runs
  passed: lane-check and its 17 bad cases, the scan shift simulations of the lane (4 chains) and
  the top (20 chains) and the lane's 3 bad cases, the four-state reset simulation and its 2 bad
  cases, flat timing and its 7 bad cases, ir-levels and its 4 bad cases, the hand-off, its check
  (13, 16 and 3 x 4 items) and its 8 bad cases, spare-list-check, spare-spread (0 of 44 and 0 of
  107 checks failed) and its 10 bad cases, spare-nearest and its 3 bad inputs, decap-cells, and the
  long bench runs (window_limit 151.5 s, window_wrap 1269.2 s).
- ``signoff run --release`` in the same clone, after that run: dpd_lane SIGNOFF PASS (29 passed,
  13.1 minutes) and then dpd_top SIGNOFF PASS (30 passed, 17.9 minutes), each with the lock
  compared and nothing open. Their record checks found every figure equal to runs/signoff.csv but
  the top's die area, which the file rounds to 117,765 um2 (117,765.12 measured).
- Whole sign-off of each level with ``--record`` in the same clone after the release runs: dpd_lane
  SIGNOFF PASS (28 passed) and dpd_top SIGNOFF PASS (29 passed). The runs/signoff.csv that they wrote
  is byte for byte the committed one, which therefore stands as the record of release 1.2.
- After the release, commits 40262e0 (the top's ECO takes the AHB input ports from the constraints'
  own collection) and 075f14b (one procedure reads flow/decap_cells.csv for the decap placement and
  its report) changed two flow scripts. Rebuilding the stages that they feed, the route and ECO
  stages of both levels, gave the same databases byte for byte, so the later stages and the GDS
  were not redone and the release's layouts stand.

Excerpts of the release runs' reports:

.. code-block:: text

   SIGNOFF PASS dpd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   lane  slack setup/func/SS 0.027857 ns (at least 0), rst_n to u_capture.context_address[1]$_SDFF_PP0_/D
   lane  slack hold/func/FF 0.009205 ns (at least 0), sym_data[55] to u_input.data[55]$_SDFF_PP0_/D
   top   slack setup/func/SS 0.071146 ns (at least 0), u_sequencer.window_count[0]$_SDFFE_PP0P_/QN to
         u_sequencer.window_count[15]$_SDFFE_PP0P_/D
   top   slack hold/func/FF 0.00877 ns (at least 0), u_lane2/cfg_rdata[13] to u_reg_engine.lane_rdata_q[77]$_DFFE_PP_/D
   top   ir drop/VDD 1.504 % (at most 2), 10.5 mV at u_correlator.u_sample_buffer.u_ram (220.18, 240.816)

Figures
-------

Sign-off figures are from the release runs above, the flat and summed figures from ``make
flat-timing`` and ``make ir-levels`` on the same layouts, and the cell and decap counts from the
ECO stage's report. Release 1.1 is commit ce76f2b (runs/release-1.1.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Lane setup / hold slack
     - +41.5 / +9.1 ps
     - +27.9 / +9.2 ps
   * - Top setup / hold slack
     - +104.4 / +7.5 ps
     - +71.1 / +8.8 ps
   * - Flat setup / hold, worst of SS and FF, func and shift
     - +106.7 / +10.1 ps
     - +61.4 / +10.1 ps
   * - Insertion from the PHY's dsp_clk pin (SS, flat)
     - 416.3 ps
     - 454.4 ps
   * - Top IR drop, VDD / VSS (sign-off)
     - 1.70% / 1.50%
     - 1.50% / 1.49%
   * - IR drop summed over both levels, VDD / VSS
     - 0.697% / 0.695%
     - 0.705% / 0.706%
   * - Power, lane / top (workload, TT)
     - 27.30 / 203.3 mW
     - 27.19 / 203.0 mW
   * - Lane cells: logic, spares, decap
     - 23,121, none, none
     - 23,481, 945, 23,371
   * - Top cells: logic, spares, decap
     - 10,859, none, none
     - 10,846, 896, 89,067
   * - Lane rows used without / with decap
     - 39.7% (no decap)
     - 41.2% / 94.4%
   * - Top rows used without / with decap
     - 6.0% (no decap)
     - 6.4% / 98.5%
   * - Lane decap, per mW of the lane, leakage at TT
     - none
     - 80.8 pF, 3.0 pF/mW, 0.25 uW
   * - Top decap, per mW of the top's own cells, leakage at TT
     - none
     - 438.3 pF, 122 pF/mW, 1.34 uW
   * - Lane / top clock transition at registers (TT)
     - 26.3 / 36.5 ps
     - 39.5 / 34.5 ps
   * - Top port register skew (dsp_clk, SS)
     - 23.0 ps
     - 23.4 ps

The leakage is the ngspice figure of flow/decap_cells.csv summed over the placed cells. The models
give ordinary cells about 25% less leakage than the Liberty, so the true figure may be a third
higher, some 0.33 uW and 1.8 uW. Sign-off's power has no view of the decap cells and leaves it out.

Changes of more than 2%
-----------------------

- Lane setup, 41.5 to 27.9 ps. The worst path is still the reset port's fan-out against its port
  budget, now to ``u_capture.context_address[1]`` in place of ``g_delay[0].u_delay.delayed[45]``.
  The logic stands where release 1.1 put it, since the spares go into free sites after legalization,
  but the spare flops join the leaves of the tree and the later repair then buffers the reset
  fan-out differently. No spare or decap cell is on the path.
- Top setup, 104.4 to 71.1 ps. The top is synthesized anew against the lane's changed views, so its
  whole layout moves. The worst path is now the sequencer's window count. In trials on the same
  lane views the correlator's adder read +113.7 ps with neither spares nor decap at the top, +115.0
  ps with decap alone and +71.9 ps with spares. The path's cells and clocks were the same in all
  three. The difference lay in four slew buffers on it, which the repair left as RVT with the spares
  and made SLVT without them, since it stops once the flow's margin is met. No spare stood on the
  path, so nothing in their placement was changed for it.
- Flat setup, 106.7 to 61.4 ps: the top's sequencer path above, read flat.
- Insertion, 416.3 to 454.4 ps: the latest register is a gated sequencer register
  (``u_sequencer.cap_window[16]``), against 600 ps allowed.
- Top IR, 1.70% to 1.50% on VDD. The worst node moved: in release 1.1 it was not an SRAM pin but
  ``clkbuf_sram_u_correlator_u_sample_buffer_u_ram``, the sample-buffer SRAM's clock buffer, at the
  east end of a row beside its end cap (213.408, 261.09), 11.9 mV. A sign-off run of only power
  and IR on release 1.1's layout (commit f7a19a2's flow, whose top is that of ce76f2b), made
  without the lanes' power since no lane run stood beside it, read that buffer at 11.7 mV and the
  SRAM's own pin at 10.2 mV. In release 1.2 the re-placed buffer stands 3.3 um west and two rows
  up (210.114, 261.63) and reads 8.3 mV, so the worst node is now the SRAM's pin, 10.5 mV with the
  lanes loaded. The SRAM and its drop are the same to within 0.3 mV; the 0.2 points came from a
  clock buffer at a row's end. Removing all 89,067 decap cells from the top's DEF left ``make
  ir-levels``' figures unchanged (1.503% / 1.491%), so the decap plays no part. VSS, 1.50% to
  1.49%, was at a clock buffer in release 1.1 too (``clkbuf_0__05518_``, 10.5 mV) and is at the
  SRAM's pin now.
- Cells. The lane's logic grew by 360 cells (1.6%) and the top's shrank by 13. Spares add 945 and 896.
  The decap cells are counted apart. Sign-off's placed cells (24,426 and 11,742) count the spares
  and leave decap and fill out.
- Rows used: the decap fills 53 points of the lane's rows and 92 of the top's.
- Lane clock transition, 26.3 to 39.5 ps: the worst pin is ``spare_024_flop_1/CLK``, a spare flop
  44 um from its leaf buffer, against 60 ps allowed.
- The lane's cell area in sign-off (3,728 to 3,869 um2, 3.8%) and the record's other figures are
  re-recorded in runs/signoff.csv.

Also seen
---------

- Flat timing read the hold of the AHB input ``hready`` in shift at -6 to +5 ps in the trials, under
  the 10 ps margin, where the top alone read it within margin: the flat port budget counts from the
  mean clock of both levels' registers. The top's ECO stage now repairs the AHB inputs with 40 ps
  in hand, and flat shift hold is +10.1 ps.
- A first trial left the spare flops to the tree builder, which gave the lane's groups 159 clock
  buffers of their own and raised its clock power from 3.2 to 4.1 mW (flow estimate). The spare
  flops now join the nearest ungated leaf after the tree is built.
- Sign-off's DRC markers in rules that stock blocks break too are 14,881 in the lane and 174,585 at
  the top in the record runs. They are not judged, and release 1.1's counts were not compared.
