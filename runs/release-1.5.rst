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
12.57 mW); its energy a cycle fell 4.1% (10.29 pJ against 10.72 pJ). By sign-off's classes
(release 1.4's release run against release 1.5's whole run): clock 2.105 to 1.674 mW (-20.5%,
where the clock alone gives +5.9%), sequential 5.194 to 5.440 mW (+4.7%), combinational 4.574 to
4.943 mW (+8.1%). The clock tree was built anew on the new placement with the same settings and
came out with half the buffers: 142 clock buffers and 101 leaves, most of which drive 40 to 46
registers, against 268 and 194 leaves of mostly 19 to 21 (the builder's log gives the same leaf
aim in both, 37.5 ps at the registers and 64 pins at most). That saved some 0.55 mW against the
clock ratio, and the combinational cells rose more than the clock, with 3.8% more placed cells
from repair at the shorter period. Why the builder chose larger leaves on this placement was not
found. ``make lane-power-breakdown`` on the new run passed (groups within 2% of sign-off).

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
  build; that clean clone was stopped before its top GDS, and the release build of dba4cea below
  gave all four the same)

Pictures of both routed layouts (doc/images, ``make pictures``) are of this build.

Release runs (release commit dba4cea)
-------------------------------------

The release commit is dba4cea. The commits after 7c8c109 changed no RTL, constraint or layout step:
d080286, 0f8ed0d and 50755da are records, pictures and the own reports' library loading; 0ed0ebf
lets the top's base-grade run take the lanes' power from the lane's run at that grade (the grade's
goal moved into signoff/dpd_top.grade.toml, which signoff/dpd_top.toml includes by the variable
``grade``; flow/grade_lane_power.py); dba4cea has ``make ir-levels`` read the top configuration's
includes through its variables (it had stopped on a missing input ``$grade`` on the working build,
seen).

- A clean clone of dba4cea with an empty build folder: ``make signoff`` from 15:26 to 16:13 UTC,
  exit 0. Its whole runs: dpd_lane SIGNOFF PASS (29 passed, record among them), dpd_top SIGNOFF
  PASS (30 passed). Every own check and its bad cases passed in it: lane-check (17 bad cases),
  both scan shift simulations and their bad cases, reset-x-check, flat-timing (func +39.9 ps,
  shift +30.4 ps, hold +10.1 ps, insertion 450.9 ps, SLVT 593 of 111,412), ir-levels (summed
  0.663% / 0.700%, top worst 1.553% / 1.539%) and its four bad cases, handoff and handoff-check
  with bad cases, spare-list-check, spare-spread, spare-nearest, decap-cells, lane-swap-check,
  lane-power-breakdown, and the long bench runs (``window_limit`` pass in 147.1 s,
  ``window_wrap`` pass in 1182.2 s).
- Both layouts of the clean clone are byte for byte those above: lane final.def ``b36fd3dd...``,
  final.gds ``b862f511...``, top final.def ``8ecb28ef...``, final.gds ``ea60ee09...`` (sha256).
- ``signoff run -j 8 --release signoff/dpd_lane.toml --out build/signoff/release_lane``: SIGNOFF
  PASS, 29 passed, lock compared (0 of 5 locked files missing or changed), record 18 of 18.
- ``signoff run -j 8 --release signoff/dpd_top.toml --out build/signoff/release_top``: SIGNOFF
  PASS, 30 passed, lock compared, record 18 of 18, levels on the clone's whole lane run.

Excerpt of the two release runs (the logs' lines, with the items of levels and goals from report.json)::

    PASS  goals        3 of 3 items passed
        die_area_um2 13098 (at most 13098)
        lane_cell_power_mw 12.056 (at most 13.5)
        period_clk_ns 0.8533 (at most 0.8533)
    PASS  record       18 of 18 items passed
    SIGNOFF PASS dpd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  levels       1 of 1 items passed
        dpd_lane build/signoff/dpd_lane/report.json says PASS
    PASS  goals        5 of 5 items passed
        bench_lane_symbols_per_cycle 48 (at least 48)
        bench_latency_cycles 6 (at most 7)
        bench_latency_spread_cycles 0 (at most 0)
        die_area_um2 1.1777e+05 (at most 1.1777e+05)
        period_phy_refclk_ns 0.8533 (at most 0.8533)
    PASS  record       18 of 18 items passed
    SIGNOFF PASS dpd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The surviving mutants are release 1.4's: lane #11 and #95, top #8 and #92 (README).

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
   * - Lane clock tree: buffers, leaves
     - 268, 194
     - 142, 101
     - -47% / -48% (leaves of about 43 registers, was 20; see above)
   * - Clock transition at registers (TT), lane / top
     - 25.7 / 34.9 ps
     - 36.8 / 37.8 ps
     - lane +43% (larger leaves; limit 60 ps), top +8% (its tree built anew)
   * - Lane clock skew / port register skew (SS)
     - 17.9 / 13.9 ps
     - 18.7 / 10.4 ps
     - +4.5% / -26% (trees built anew; limits 20 ps for the tree, 42.7 ps)
   * - Lane clock latency (SS)
     - 229.1 ps
     - 248.9 ps
     - +8.6% (larger leaves, each with more load; depth 5 to 7 against 6 to 7)
   * - Top port register skew (dsp_clk, SS)
     - 18.8 ps
     - 19.5 ps
     - +3.7%, limit 42.7 ps
   * - Wire length, lane / top
     - 213,674 / 213,311 um
     - 220,265 / 213,728 um
     - +3.1% (more cells) / +0.2%
   * - IR drop, lane own (VDD / VSS)
     - 0.247% / 0.219%
     - 0.259% / 0.291%
     - +5% / +33%: the lane draws 2.2% more, and the worst VSS point, a logic cell in both, moved
       from (78.9, 111.0) to (79.0, 105.6) on the new placement; not split further; limit 1%
   * - IR drop, top (sign-off, VDD / VSS)
     - 1.500% / 1.489%
     - 1.555% / 1.534%
     - +3.7% / +3.0%: the top's own cells draw 9.1% more and each lane 2.2% more, on the same
       grid; limit 2%
   * - IR drop summed (make ir-levels, VDD / VSS)
     - 0.643% / 0.621%
     - 0.663% / 0.700%
     - +3.1% / +12.7%, the lane's own share; limit 3%

Base grade: the same layouts at 903.3 ps
----------------------------------------

``make signoff-base-grade`` in the release build (the clean clone of dba4cea, after its ``make
signoff`` and both ``--release`` runs), never recorded. Each level ran ``--only
bench,timing,power,ir``, own output folders, with ``-D design=`` a copy of its design file at
0.9033 ns (``flow/grade_design.py``) and ``-D dsp_period_ps=903.3``: the bench's logs read "dsp
clock period 0.9033 ns", sign-off's effective constraints ``create_clock -name dsp_clk -period
0.903300`` (lane) and ``create_clock -name phy_refclk -period 0.903300`` (top), and the power check
"the workload test=workload runs clk at 0.904 ns, and the mode func signs it off at 0.9033 ns".
Between the two, ``flow/grade_lane_power.py`` wrote the top's grade file from the lane's run: that
run is of the release's lane (final.def ``b36fd3dd...``), at 0.9033 ns, and passed its bench, power
and slack; the file gives the lane macro's power as that run's 23.7407 mW and the grade's period
as the top's goal. The top's run took it by ``-D grade=``.

- Lane: SIGNOFF PARTIAL (11 passed, none failed). Setup +58.8 ps, hold +6.6 ps, latency 6 and 48
  symbols a cycle, power_mw 23.741 mW, cells 11.548 mW, IR 0.245% / 0.275%. PHY ports
  (``flow/phy_margins.sh``, working build of the same layouts): drive codes setup +245.0 / hold
  +36.5 ps, photodiode samples +464.2 / +27.7 ps (at 853.3 ps: +195.0 / +36.5 and +414.2 / +27.7).
- Top: SIGNOFF PARTIAL (11 passed, none failed). Setup +102.6 ps, hold +8.2 ps, latency 6 (spread
  0), top's own cells 3.854 mW, block power 189.28 mW with each lane at 23.741 mW from the lane's
  run above, IR 1.503% / 1.488% (worst at the sample-buffer SRAM).

That the grade file counts the lanes as the whole run does was shown at 853.3 ps on the working
build: the top's ``--only power`` with a grade file written from the lane's whole run (24.5936 mW)
gave 193.77 mW, the figure of the whole run, in which sign-off took each lane from its own run. At
903.3 ps without the file, the top's ``--only`` run had counted the lanes at nothing (their timing
views hold no power): 94.32 mW.

A first try (working build, not kept) was to let the levels check feed the lanes: the top's
``--only power,levels`` at 903.3 ps, with the macro's report set to the lane's base-grade run. It
failed levels ("dpd_lane: no run of its own has judged this GDS", since that run is not whole) and
still gave 94.32 mW. A whole lane run at 903.3 ps cannot pass, because the grade's goal and the
records are those of 853.3 ps, so the lanes' power is given through the grade file instead.

``flow/phy_margins.sh`` fails on a negative margin as well as on a missing input: at
``DSP_PERIOD_PS`` = 500 on the release lane run it printed "MISS drive codes to the PHY setup: worst
-158.3 ps" and exited 1; at 853.3 ps it exits 0 with the figures above.

Not judged at 903.3 ps: flat timing, insertion and the own checks (the same tree and layouts, timed
by sign-off at each level), and every check outside the four groups above. Energy a cycle at
903.3 ps: lane cells 10.43 pJ, block 171.0 pJ (release 1.4, its own layout: 10.72 pJ and 172.0 pJ).

Not run
-------

- The flat timing, insertion, SLVT and own checks at 903.3 ps (above).
- Measures 2 and 3 of the plan, which were not needed.
- A rebuild of the layouts at 903.3 ps: the base grade is the layout built at 853.3 ps, timed at
  903.3 ps.
