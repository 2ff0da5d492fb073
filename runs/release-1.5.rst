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
