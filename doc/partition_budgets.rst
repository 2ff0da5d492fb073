Partition port budgets
======================

The lane partition ``dpd_lane`` is hardened once and placed four times. Its north and
west ports meet registers of the top, and its south ports meet the PHY directly across
the halo. This note gives the budget of every port group as the lane's constraints and
its sign-off configuration apply it, and beside it the figure that the layout of commit
ef934e4 reached. The derivation is in the plan (PHY window, Insertion budget and
Partition port budgets), and only its result is repeated here.

From release 1.5 one layout serves two speed grades. It is built and signed off at
1.171875 GHz (853.3 ps, 56.25 GBd a lane), and the same layout is timed at 1.107 GHz
(903.3 ps, 53.1 GBd). The constraints take the period from ``DSP_PERIOD_PS``, 853.3 ps
when it is not set. Every budget that follows the period is given below at both grades,
with how far it moved from 903.3 to 853.3 ps. The others are the same at both.

Clocks and references
---------------------

In functional mode the port ``clk`` carries ``dsp_clk`` (853.3 ps, or 903.3 ps at the
1.107 GHz grade), and in shift mode ``scan_clk`` (10,000 ps). Both take 30 ps of setup
and 10 ps of hold uncertainty, and cells and wires take 5% OCV each way. The SRAM arcs
take 10%, because their views are typical only.

Budgets count from one of two references:

- the lane's ``clk`` pin, for the PHY ports, so that the PHY window and the pre-tree
  bounds translate directly,
- the mean clock arrival at the lane's port registers, for every other port. Sign-off
  takes the register nearest that mean as the reference of each port delay.

The delays are the same at SS, TT and FF. Only the mean arrival moves with the corner.

.. list-table:: Mean register arrival after the ``clk`` pin (lane whole sign-off, commit ef934e4)
   :header-rows: 1

   * - Corner
     - Mean arrival
     - Port registers, furthest from the mean
     - Limit at 903.3 ps
     - Limit at 853.3 ps
   * - SS
     - 232.2 ps
     - 8.9 ps
     - 45.2 ps
     - 42.7 ps
   * - TT
     - 163.6 ps
     - 7.3 ps
     - 45.2 ps
     - 42.7 ps
   * - FF
     - 125.8 ps
     - 7.9 ps
     - 45.2 ps
     - 42.7 ps

The limit is 5% of the period, so it moved by -2.5 ps (45.165 to 42.665 ps). The arrivals
were measured at 903.3 ps, and the registers of the layout built at 853.3 ps stand
10.1 ps from their mean at worst (flat timing, SS, release 1.5).

Budgets
-------

.. list-table:: Lane port budgets in functional mode, at SS, TT and FF alike
   :header-rows: 1

   * - Ports
     - Dir
     - Counted from
     - Delay max, min at 903.3 ps
     - Delay max, min at 853.3 ps
     - Moved
     - Driver or load
   * - ``phy_drv[767:0]``, ``phy_trim[23:0]``
     - out
     - ``clk`` pin
     - 15, -140 ps
     - 15, -140 ps
     - 0
     - 5 fF, transition at most 70 ps
   * - ``phy_pd[11:0]``, ``phy_pd_valid``
     - in
     - ``clk`` pin
     - 90, 0 ps
     - 90, 0 ps
     - 0
     - ``BUFx4_ASAP7_75t_R``
   * - ``rst_n``, ``sym_data``, ``sym_valid``, ``sym_sof``, ``cfg_req``, ``cfg_write``,
       ``cfg_addr``, ``cfg_wdata``, ``cap_start``, ``cap_window``, ``ctx_req``,
       ``ctx_addr``, ``ctx_pos``
     - in
     - mean arrival
     - 451.65, 0 ps
     - 426.65, 0 ps
     - max -25.0 ps
     - ``BUFx4_ASAP7_75t_R``
   * - ``cfg_ack``, ``cfg_rdata``, ``ctx_valid``, ``ctx_data``, ``cal_sample``,
       ``cal_valid``
     - out
     - mean arrival
     - 451.65, 0 ps
     - 426.65, 0 ps
     - max -25.0 ps
     - 10 fF
   * - ``test_mode``, ``scan_en``, ``scan_in[3:0]``
     - in
     - mean arrival
     - 451.65, 0 ps
     - 426.65, 0 ps
     - max -25.0 ps
     - ``BUFx4_ASAP7_75t_R``
   * - ``scan_out[3:0]``
     - out
     - mean arrival
     - 451.65, 0 ps
     - 426.65, 0 ps
     - max -25.0 ps
     - 10 fF
   * - ``clk``
     - in
     - the PHY's ``dsp_clk`` pin
     - arrives 150 ps after it at most (SS) and 60 ps at least (FF)
     - the same
     - 0
     - ``BUFx4_ASAP7_75t_R``

In shift mode the north and west ports take half of the ``scan_clk`` period, 5,000 ps,
and the PHY ports keep the functional figures against ``scan_clk``, at both grades.

Sign-off holds both modes to the lane's own port table, with the PHY outputs at -0.14 and
0.015 ns and ``phy_pd`` at 0 and 0.09 ns against the pin, and the same drivers and loads.
Every other port was held to 0 and 0.45 ns against the mean arrival, which the half
period of 903.3 ps met with 1.65 ps to spare. Half of 853.3 ps is 426.65 ps, 23.35 ps
short of 0.45 ns, so every north and west port would fail that entry at the new grade.
The entry now asks 0 and 50% of the period of the delay's clock (``input_pct`` and
``output_pct``), and the constraints meet it exactly at either grade:

.. list-table:: Lane sign-off entry for every port but the PHY's
   :header-rows: 1

   * - Mode
     - Before release 1.5
     - At 903.3 ps
     - At 853.3 ps
     - Moved from 903.3 ps
   * - functional
     - 0, 0.45 ns
     - 0, 0.45165 ns
     - 0, 0.42665 ns
     - max -25.0 ps
   * - shift
     - 0, 0.45 ns
     - 0, 5.0 ns
     - 0, 5.0 ns
     - 0

Top budgets that follow the period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's constraints take ``dsp_clk`` and ``phy_refclk`` at the same period, and the
figures below follow it. Each moves by the whole change of period.

.. list-table::
   :header-rows: 1

   * - Constraint
     - Mode
     - At 903.3 ps
     - At 853.3 ps
     - Moved
   * - ``phy_refclk`` period, and ``dsp_clk`` and ``enc_clk`` generated from it one to one
     - both
     - 903.3 ps
     - 853.3 ps
     - -50.0 ps
   * - ``enc_clk`` output delay max, against an ingress register's clock pin, period less
       30 ps of uncertainty, 30 ps of window and 45 ps of shared derates
     - functional
     - 798.3 ps
     - 748.3 ps
     - -50.0 ps
   * - bound on every crossing from ``dsp_clk`` to ``hclk`` and back
     - functional
     - 903.3 ps
     - 853.3 ps
     - -50.0 ps
   * - bound on ``dsp_rst_n``
     - functional
     - 903.3 ps
     - 853.3 ps
     - -50.0 ps
   * - bound on the crossings from ``scan_clk`` to ``phy_refclk`` and back
     - shift
     - 903.3 ps
     - 853.3 ps
     - -50.0 ps
   * - ``period_ns`` of the ``dsp_clk`` entries of the lane's and the top's sign-off
       configurations, and of the top's ``phy_refclk`` entry
     - both
     - 0.9033 ns
     - 0.8533 ns
     - -50.0 ps

The ``enc_clk`` output delay min stays 30 + 10 + 45 = 85 ps, so the encoder clock may
still lie 30 ps either side of the ingress register beyond the uncertainty at both
grades.

Budgets that do not follow the period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These are the same at both grades:

- the PHY ports' delays above and the pre-tree bounds of 60 ps (FF) and 150 ps (SS),
- the ingress input delay of 360 ps and the AHB-Lite input and output delays of 1.35 ns,
  both from the mean arrival,
- ``hclk`` at 2,500 ps with the bound of one ``hclk`` period on ``hresetn``, and
  ``scan_clk`` at 10,000 ps with the scan ports' 3,000 ps and the one-period bound on
  both resets in shift,
- the uncertainty of 30 ps for setup and 10 ps for hold on every clock, the derates,
  drivers, loads and the 70 ps transition limit on the PHY outputs,
- the insertion delay of at most 600 ps from the PHY's pin.

How the budgets follow
----------------------

- The PHY captures 180 ps after its ``dsp_clk`` pin with 45 ps setup and 20 ps hold. The
  pre-tree reaches ``clk`` 60 ps (FF) to 150 ps (SS) after that pin. Against ``clk``
  the drive outputs therefore get 45 - 180 + 150 = 15 ps of output delay for setup and
  60 - (180 + 20) = -140 ps for hold. With the uncertainty added, a code launched on edge
  N reaches the PHY at most T + 180 - 45 - 30 ps after edge N at its pin (SS), which is
  1,008.3 ps at 903.3 ps and 958.3 ps at 853.3 ps (-50.0 ps). It changes no earlier than
  180 + 20 + 10 = 210 ps after that edge (FF) at both grades.
- The photodiode outputs switch 150 ps after the PHY's pin, that is 0 ps (late pre-tree)
  to 90 ps (early pre-tree) after ``clk``. That is before the lane's sample registers
  see the same edge, so their hold is repaired in the lane's input path.
- Every other port is register to register with the top, and each side gets half the
  period from the mean arrival at its own port registers, 451.65 ps at 903.3 ps and
  426.65 ps at 853.3 ps. The top's tree is balanced to the lanes' mean arrival, and
  sign-off holds the port registers of each level within 5% of the period of their mean
  (45.2 and 42.7 ps).
- The 5 fF on the PHY outputs is the PHY's 1 fF pin and 18 um of M5 down to it.
  The 10 fF on the other outputs is a top wire of up to 50 um and one register or
  buffer. The 70 ps transition limit leaves the top wire (about 3 fF and 340 ohm) and
  the slow corner room under the PHY's 100 ps.
- The drive outputs were closed against both pre-tree bounds and the top does not
  repair them, so the pre-tree must stay within both.

The lane flow's report puts the drive registers 227.5 to 237.3 ps after ``clk`` at SS
and 121.7 to 130.0 ps after it at FF (commit ef934e4). With the pre-tree bounds they see
the edge at most 150 + 237.3 = 387.3 ps after the PHY's pin at SS, against the limit of
600 ps, and at least 60 + 121.7 = 181.7 ps after it at FF. At SS that leaves
1,008.3 - 387.3 = 621.0 ps for clock to output and the wire to the PHY at 903.3 ps, and
958.3 - 387.3 = 571.0 ps at 853.3 ps. At FF they must take at least 210 - 181.7 = 28.3 ps
at both grades.

Measured
--------

Slack in ps, functional mode at 903.3 ps, from the lane whole sign-off of commit ef934e4
(SIGNOFF PASS). The layout built at 853.3 ps gives lane setup +33.8 ps at 853.3 ps and +58.8 ps at
903.3 ps (sign-off, release 1.5; runs/release-1.5.rst). From 903.3 to 853.3 ps the lane's own share of a setup path loses 25.0 ps at the
north and west ports and 50.0 ps at the PHY ports, and no hold budget moves.

Where the sign-off report names one worst path for several groups, the figure of
each group was read from the same sign-off database, parasitics and constraints in the
same timer, which reproduces every worst figure that the report gives.

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - SS
     - TT
     - FF
   * - ``phy_drv``
     - setup
     - 370.9
     - 525.9
     - 611.9
   * - ``phy_drv``
     - hold
     - 183.2
     - 81.4
     - 24.2
   * - ``phy_trim``
     - setup
     - 202.5
     - 419.8
     - 539.7
   * - ``phy_trim``
     - hold
     - 305.4
     - 163.8
     - 83.9
   * - ``phy_pd``, ``phy_pd_valid``
     - setup
     - 534.1
     - 623.5
     - 672.6
   * - ``phy_pd``, ``phy_pd_valid``
     - hold
     - 46.5
     - 27.8
     - 11.8
   * - ``rst_n``
     - setup
     - 41.5
     - 153.7
     - 211.4
   * - ``rst_n``
     - hold
     - 47.8
     - 33.2
     - 22.8
   * - other north inputs
     - setup
     - 117.4
     - 215.0
     - 267.5
   * - other north inputs
     - hold
     - 39.0
     - 20.1
     - 12.0
   * - north outputs
     - setup
     - 159.3
     - 249.3
     - 300.9
   * - north outputs
     - hold
     - 116.7
     - 74.9
     - 50.6
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - setup
     - 221.1
     - 290.2
     - 327.4
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - hold
     - 52.3
     - 27.9
     - 12.3
   * - ``scan_out``
     - setup
     - 161.7
     - 252.7
     - 300.0
   * - ``scan_out``
     - hold
     - 168.6
     - 111.5
     - 79.0

In shift mode the lane's worst hold is the same as in functional mode at every corner,
and its worst setup is 4,589.9 ps or more, since the PHY ports keep their functional
delays against a 10 ns clock.

The PHY ports are also timed where they stand, with the real pre-tree and the PHY's own
checks, by flat timing (``make flat-timing``, commit ef934e4). Slack in ps.

.. list-table::
   :header-rows: 1

   * - Check at the PHY pins
     - Lane sign-off
     - Lane flow report
     - Flat timing
   * - setup, SS
     - 202.5 (``phy_trim[7]``)
     - 188.05
     - 239.5 (``u_lane0``, ``phy_trim[7]``)
   * - hold, FF
     - 24.2 (``phy_drv[394]``)
     - 23.88
     - 23.1 (``u_lane2``, ``phy_drv[394]``)

The flat figures rest on our PHY views, which the analog team has still to confirm
(Transmit PHY views, Assumptions for the analog team), so they are estimates.

.. list-table:: Lane clock
   :header-rows: 1

   * - Figure
     - Budget
     - Measured
     - Run
   * - ``clk`` pins after the PHY's pin, SS (late)
     - 150 ps at most
     - 114.4 to 115.6 ps
     - top flow report, commit ef934e4
   * - ``clk`` pins after the PHY's pin, FF (early)
     - 60 ps at least
     - 69.2 to 70.1 ps
     - top flow report, commit ef934e4
   * - lane port registers from the lanes' mean, SS
     - 5% of the period, 42.7 ps at 853.3 ps
     - 10.2 ps (4,080 registers, spread 17.2 ps, mean 321.9 ps after the PHY's pin)
     - make flat-timing, commit ef934e4

The top flow report times the lanes by their Liberty views, so its ``clk`` pin figures
count the lanes' clock pins as those views load them.

Flat timing does not break its slack down by lane port, but every path across the
boundary counts in its worst figures, +107.0 ps of setup at SS and +10.1 ps of hold at
FF in functional mode, where hold is held to the flow's margin of 10 ps (Flat timing and
IR drop). Flat timing was run at SS and FF only, not at TT.
