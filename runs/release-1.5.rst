Release 1.5: the 1.171875 GHz speed grade
=========================================

Release 1.5 signs the block off with ``dsp_clk`` at 853.3 ps (1.171875 GHz, 56.25 GBd a lane) at
the outline, pins, latency and function of release 1.4, with one layout for both grades. The plan
is "Speed grade of release 1.5" in the Zastrugi-DPD plan; it was committed before any flow or RTL
change.

First look: release 1.4's layouts at 853.3 ps
---------------------------------------------

Run on release 1.4's working build (commit 4940962, layouts of the release commit 39c899f), with
only the constraints' period changed (``DSP_PERIOD_PS`` defaulting to 853.3) and nothing rebuilt:

- ``signoff run ... --only timing`` of each level, own output folders, the lane's ``*`` port entry
  at 50% of the period (at 0.45 ns it would fail the constraints' half period of 426.65 ps);
- ``tests/flat_timing.sh`` directly (not ``make flat-timing``, which would lay both levels out
  again, since the stamps hash the constraints);
- ``flow/timing_classes.sh`` on the two sign-off runs (its output, generated, is quoted below).

sha256 of the final DEF files, before and after: lane
``eeb65dd3122b2a6751ed3605605a6b22b9b3f578da7e94b0c4415f31982cdbb6`` and top
``2b45b48692e537e17033cc2efa88f3e39a482bb9947cb995181fe1e274fb3210``, unchanged.

.. list-table:: Setup and hold at 853.3 ps (release 1.4's figures at 903.3 ps in brackets)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Setup SS, func
     - Hold FF, func
     - Failing endpoints, TNS
   * - Lane, sign-off
     - +22.7 ps (+47.7)
     - +7.5 ps (+7.5)
     - 0, 0
   * - Top, sign-off
     - +40.7 ps (+90.7)
     - +8.7 ps (+8.7)
     - 0, 0
   * - Flat, flow's extraction
     - +28.8 ps (+78.8)
     - +10.1 ps (+10.1)
     - 0, 0

Lane sign-off's five worst paths all start at ``rst_n`` (its half-period input delay of
426.65 ps) and end at synchronous-reset registers (``phy_drv[242]``, ``u_regs.cfg_rdata[3]``, ...),
+22.7 to +24.6 ps. The top's worst is the sequencer's window counter
(``u_sequencer.window_count[0]`` to ``window_count[15]``), which flat timing also reads worst
(+28.8 ps with the flow's extraction, +40.7 ps with sign-off's). Shift mode keeps over 118 ps at
every level. Insertion 440.6 ps and SLVT 0.60% did not move.

Classes
~~~~~~~

From ``flow/timing_classes.sh build/first_look/lane build/first_look/top build/first_look/classes``
(slow corner, functional mode, sign-off's parasitics; ps; depth in cells including the launching
register; skew is capture less launch latency; repair counts repair and port buffers on the path).
Classes with more than 200 ps of slack are left out here.

::

    # lane
    class                  worst_ps   ends under_50  tns_ps depth  logic   wire    skew repair
    map_lookup                 78.0   1794      0     0.0    9  679.1   13.9   -41.4   1
    phy_window                136.7    792      0     0.0    6  437.2   15.3  -219.1   3
    port_output               151.6     59      0     0.0    7  348.6   38.3   141.9   1
    reset_port                 23.4   4025    516     0.0   10  277.9   31.9   -40.1   6
    # top
    class                  worst_ps   ends under_50  tns_ps depth  logic   wire    skew repair
    correlator                 50.8   1258      0     0.0   26  783.9    6.1    -4.1   0
    ingress                    64.7    390      0     0.0    0    0.0    0.0   409.6   0
    lane_input                191.7    668      0     0.0   11  445.1   19.8  -336.2   1
    lane_output               157.7    250      0     0.0    0    0.0    0.0   378.6   0
    other.u_reg_engine        100.8    907      0     0.0   13  676.5   14.7   -58.0   4
    phy_window                171.7   3168      0     0.0    0    0.0    0.0     6.0   0
    reset_register             73.5    237      0     0.0   15  716.5   12.5   -27.6   9
    sequencer                  40.7    143      1     0.0   18  778.5    4.0    -0.5   0
    # flat
    class                  worst_ps   ends under_50  tns_ps depth  logic   wire    skew repair
    correlator                 50.8   1258      0     0.0   26  783.9    6.1    -4.1   0
    ingress                    87.9    390      0     0.0    0    0.0    0.0   409.6   0
    lane.drive_load           112.9   5383      0     0.0   12  713.7   14.8     7.6   4
    lane.map_lookup            78.0  10234      0     0.0    9  679.1   13.9   -65.7   1
    lane.other.u_regs         151.3    590      0     0.0   12  654.3    9.0   -13.3   1
    lane_input                191.3    166      0     0.0   14  557.1   22.1   -39.6   4
    lane_output               169.2    250      0     0.0   10  537.5   21.8   -77.8   1
    other.u_reg_engine        100.8    907      0     0.0   13  676.5   14.7   -58.0   4
    phy_window                188.7   3168      0     0.0    7  435.2   14.0  -421.0   3
    reset_register             73.5  10582      0     0.0   15  716.5   12.5   -27.6   9
    sequencer                  40.7    143      1     0.0   18  778.5    4.0    -0.5   0

The causes and measures taken from these are in the plan.

Measure 1: the period through the flow
--------------------------------------

Commit 2d51f37 gave the flow the period: constraints at 853.3 ps by default, the design files,
the own benches and the synthesis workload dump at 0.8533 ns. The dump's rule had hashed only the
bench's sources, so the first rebuild reused the 0.9033 ns dump; its stamp now holds the bench's
period, and the lane was rebuilt from a fresh dump (its log reads 0.8533 ns). Nothing else in the
flow changed: same floorplan, settings and repair margins. Measures 2 and 3 of the plan were not
needed and were not taken.

.. list-table:: Expected against measured
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Expected (plan)
     - Measured
   * - Lane setup, sign-off
     - at least +20 ps
     - +33.8 ps (flow's own ECO stage +30.3 ps)
   * - Top setup, sign-off
     - at least +25 ps
     - +52.6 ps (flow +31.9 ps)
   * - Flat setup, flow's extraction
     - at least +25 ps
     - +39.9 ps (func), +30.4 ps (shift)
   * - Lane cells' power (goal, 13.5 mW)
     - 12.57 mW from the clock, at most 12.8 mW with repair
     - 12.056 mW
   * - Cells, lane synthesized
     - under 1% more
     - 20,743 against 20,363 (+1.9%)
   * - SLVT
     - under 2%
     - 0.53% (593 of 111,412, flat)
   * - Hold, lane / top / flat
     - about as before
     - +6.6 / +8.2 / +10.1 ps (release 1.4: +7.5 / +8.7 / +10.1)

Classes after (``make timing-classes`` on the two whole runs at 853.3 ps, worst setup in ps, before
in brackets): lane reset fan-out from ``rst_n`` +34.7 (+23.4), 72 endpoints under 50 ps (516);
lane map lookup +450.4 at the lane's own level, +116.2 flat (+78.0); top correlator +52.6 (+50.8);
sequencer's window counter +91.8 (+40.7); top reset register fan-out +146.3 (+73.5). No endpoint
fails and TNS is 0 at every level.

The lane's cells drew less than the clock ratio predicts (12.06 mW against 11.87 x 1.059 =
12.57 mW); its energy a cycle fell 4.1% (10.29 pJ against 10.72 pJ). Synthesis priced switching by
a workload dump taken at the new period, and repair at the new period chose other cells; the
breakdown of ``make lane-power-breakdown`` on the new run passed (groups within 2% of sign-off),
and the split of the change between the two was not measured.

Whole sign-off at 853.3 ps (working build of commit 2d51f37, recorded in commit 7c8c109)
----------------------------------------------------------------------------------------

- ``signoff run -j 8 signoff/dpd_lane.toml --record``: SIGNOFF PASS (28 passed), goals
  period_clk_ns 0.8533 <= 0.8533 and lane_cell_power_mw 12.056 <= 13.5.
- ``signoff run -j 8 signoff/dpd_top.toml --record``: SIGNOFF PASS (29 passed), goal
  period_phy_refclk_ns 0.8533 <= 0.8533; levels read the lane's run above.
- Own checks on the same build, each passing: flat-timing and its bad cases, lane-check and its 17
  bad cases (after the 130 um outline's pattern was widened to 51.4%, which the larger lane gives),
  both lane scan simulations and bad cases, reset-x-check and bad cases, lane-swap-check and its 7
  bad cases, lane-power-breakdown and bad cases, spare-list-check (after the lists were made anew:
  lane 750 and top 896 spares, all free), spare-spread, spare-nearest and their bad cases,
  decap-cells.

Excerpt of the two reports (verdict and goals)::

    PASS  goals        3 of 3 items passed
        die_area_um2 13098 (at most 13098)
        lane_cell_power_mw 12.056 (at most 13.5)
        period_clk_ns 0.8533 (at most 0.8533)
    SIGNOFF PASS dpd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  goals        5 of 5 items passed
        bench_lane_symbols_per_cycle 48 (at least 48)
        bench_latency_cycles 6 (at most 7)
        bench_latency_spread_cycles 0 (at most 0)
        die_area_um2 1.1777e+05 (at most 1.1777e+05)
        period_phy_refclk_ns 0.8533 (at most 0.8533)
    SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Layouts (sha256, working build, and the same in a clean clone of 7c8c109 rebuilt by
``make signoff``'s own flow):

- lane final.def ``b36fd3ddb63b953175a27392baffe3125c57056861803bf1efc121a981c1c6fa``
- lane final.gds ``b862f511b575c09f6252a82e3a176f3bc9b0ac49ef9e07bd2668972309450b33``
- top final.def ``8ecb28efbac1df1f7b7b8a37956b3def39f6d7118aab19ef961ac9e385b3d700``
- top final.gds ``ea60ee095217a0dc7274c5f4e8a88cc82f3f32c3610c2c32e45fd658f4d418db`` (working
  build; the clean clone was stopped before its top GDS)

Pictures of both routed layouts (doc/images, ``make pictures``) are of this build.

Figures beside release 1.4
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.4 (903.3 ps)
     - 1.5 (853.3 ps)
     - Change
   * - Lane cells' power (TT, workload)
     - 11.873 mW
     - 12.056 mW
     - +1.5%
   * - Lane energy a cycle, cells
     - 10.72 pJ
     - 10.29 pJ
     - -4.1%
   * - Lane power_mw
     - 24.066 mW
     - 24.594 mW
     - +2.2% (SRAMs' Liberty power follows the clock)
   * - Block power_mw
     - 190.46 mW
     - 193.77 mW
     - +1.7%
   * - Block energy a cycle
     - 172.0 pJ
     - 165.3 pJ
     - -3.9%
   * - Top's own cells
     - 3.727 mW
     - 4.066 mW
     - +9.1% (clock +5.9%; the rest not split)
   * - Setup lane / top / flat
     - +47.7 / +90.7 / +78.8 ps
     - +33.8 / +52.6 / +39.9 ps
     - 50 ps less period
   * - Hold lane / top / flat
     - +7.5 / +8.7 / +10.1 ps
     - +6.6 / +8.2 / +10.1 ps
     -
   * - Insertion (flat, SS)
     - 440.6 ps
     - 450.9 ps
     - +2.3% (tree rebuilt)
   * - Lane port registers from their mean
     - 6.8 ps
     - 10.1 ps
     - limit 42.7 ps
   * - Lane cells synthesized / placed
     - 20,363 / 23,946
     - 20,743 / 24,853
     - +1.9% / +3.8% (repair at the shorter period)
   * - SLVT
     - 0.60%
     - 0.53%
     -
   * - Mutants (lane, top)
     - 97/95%, 97/95%
     - 97/95%, 97/95%
     -

Base grade: the same layouts at 903.3 ps
----------------------------------------

``make signoff-base-grade`` in the working build of commit 7c8c109 (layouts as above), never
recorded: each level ``--only bench,timing,power,ir`` with ``-D design=`` a copy of its design file
at 0.9033 ns (``flow/grade_design.py``) and ``-D dsp_period_ps=903.3``; the bench's workload log
reads "dsp clock period 0.9033 ns" and the effective constraints ``create_clock ... -period
0.903300``.

- Lane: SIGNOFF PARTIAL (11 passed, none failed). Setup +58.8 ps, hold +6.6 ps, latency 6 and 48
  symbols a cycle, power_mw 23.741 mW, cells 11.548 mW, IR 0.275%. PHY ports (``flow/phy_margins.sh``):
  drive codes setup +245.0 / hold +36.5 ps, photodiode samples +464.2 / +27.7 ps (at 853.3 ps:
  +195.0 / +36.5 and +414.2 / +27.7).
- Top: SIGNOFF PARTIAL (11 passed, none failed). Setup +102.6 ps, hold +8.2 ps, latency 6 (spread
  0), top's own cells 3.854 mW, IR 1.471%. Its power_mw of 94.3 mW counts the lanes by their Liberty
  alone: with ``--only`` and no levels check, the top did not take the lanes' power from the lane's
  run named by ``-D lane_report=``, so the block's power at 903.3 ps is open. The lane's run at that
  grade cannot be whole with SIGNOFF PASS, since the grade's goal (period at most 0.8533 ns) fails
  there by design.

Not run
-------

- The clean ``make signoff`` of the release commit and ``signoff run --release`` of both levels with
  the lock compared: a clean clone of 7c8c109 had rebuilt both levels (lane DEF and GDS and top DEF
  equal to the working build's) and begun the lane's sign-off when it was stopped, to keep the
  session's landing time. Until those runs pass, release 1.5 is not signed off.
- The block's power at 903.3 ps from the lane's run at that grade (above).
- The long bench runs at 853.3 ps (they run in ``make signoff``).
