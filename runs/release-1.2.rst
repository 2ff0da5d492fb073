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
- ``make signoff`` on a clean clone of commit 8d13d18 beside the lock rebuilt both levels and gave
  dpd_lane SIGNOFF PASS (29 checks) and dpd_top SIGNOFF PASS (30 checks), each record within 2% of
  runs/signoff.csv and the lock compared. Its scan shift checks (``lane-scan-sim``, its bad run and
  ``top-scan-sim``) failed, since their script still asked for every scan flop on a chain and found
  the 126 spare flops of a lane off them. Commit 1eda103 counts the spare flops apart, and the three
  then passed on layouts built from the same flow. The run's other own checks and the long bench
  runs had not ended when this record was written.
- ``signoff run --release`` has not been run on release 1.2 yet.

Excerpts of the sign-off reports: the verdicts of the clean run, the slack and drop lines of the record runs.

.. code-block:: text

   SIGNOFF PASS dpd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   lane  setup/func/SS 0.027857 ns, rst_n to u_capture.context_address[1]$_SDFF_PP0_/D
   lane  hold/func/FF 0.009205 ns, sym_data[55] to u_input.data[55]$_SDFF_PP0_/D
   top   setup/func/SS 0.071146 ns, u_sequencer.window_count[0] to u_sequencer.window_count[15]
   top   hold/func/FF 0.00877 ns, u_lane2/cfg_rdata[13] to u_reg_engine.lane_rdata_q[77]
   top   drop/VDD 1.504 % (at most 2), 10.5 mV at u_correlator.u_sample_buffer.u_ram

The clean run's record check found its figures within 2% of the record runs'.

Figures
-------

Sign-off figures are from the whole runs above, the flat and summed figures from ``make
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
- Top IR, 1.70% to 1.50% at the same SRAM pin, with the same power to within 0.2%. ``make
  ir-levels`` reads the same fall (1.697% to 1.503% on VDD), so it is not sign-off's alone. We did
  not find the cause.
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
