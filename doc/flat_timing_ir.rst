Flat timing and IR drop
=======================

The block is closed at two levels, the lane partition and the top, and the two levels'
figures add at the boundary. We time and analyse each level in its own sign-off run, and
then across both. Flat timing reads the routed netlists and parasitics of the top and of
all four lanes together, and the IR check adds the top's drop at each lane's supply pins
to the lane's own drop. Every figure here is from ``make signoff`` on a clean clone of
commit ce76f2b.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - What it reads
     - Result
   * - lane whole sign-off
     - the routed lane, timed from its own cells and wires
     - SIGNOFF PASS
   * - top whole sign-off
     - the routed top, with each lane timed by its Liberty view
     - SIGNOFF PASS, 30 checks
   * - ``make flat-timing``
     - both levels' routed netlists and parasitics, the lanes flat, at SS and FF in both
       modes
     - every check passed
   * - ``make ir-levels``
     - the top's grid with each lane drawing its own sign-off power over its supply
       pins, plus the lane's own drop
     - every check passed

Some figures are estimates:

- The SRAMs (``fakeram*``) have typical views only, which every run takes with 10% of
  derate each way. A path through an SRAM is an estimate.
- The top's sign-off times each lane by its Liberty abstract, so its paths into, out of
  and through the lanes are estimates. Flat timing reads the lanes flat and stands in for
  them.
- The PHY views are ours until the analog team confirms them (Transmit PHY views), so the
  checks at the PHY's pins are estimates.
- The top's IR analysis draws each lane's power over the lane's supply pins, as its
  abstract gives them, so the drop at the lane pins is an estimate.

Setup and hold
--------------

Worst slack in ps. Flat timing requires 10 ps of hold slack, the flow's margin, and
sign-off requires 0 ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Flat setup
     - Flat hold
     - Lane setup
     - Lane hold
     - Top setup
     - Top hold
   * - func
     - SS
     - 106.7
     - 33.8
     - 41.5
     - 37.5
     - 104.4
     - 33.2
   * - func
     - TT
     - not run
     - not run
     - 153.7
     - 20.1
     - 255.4
     - 17.5
   * - func
     - FF
     - 340.6
     - 10.1
     - 211.4
     - 9.1 (estimate)
     - 323.5
     - 7.5 (estimate)
   * - shift
     - SS
     - 174.3 (estimate)
     - 29.7
     - 4,589.9
     - 37.5
     - 369.3 (estimate)
     - 31.4
   * - shift
     - TT
     - not run
     - not run
     - 4,702.0
     - 20.1
     - 463.2 (estimate)
     - 17.5
   * - shift
     - FF
     - 405.3 (estimate)
     - 10.1
     - 4,759.7
     - 9.1 (estimate)
     - 515.4 (estimate)
     - 7.5 (estimate)

Flat figures are from ``make flat-timing``, lane figures from the lane whole sign-off
and top figures from the top whole sign-off, all of commit ce76f2b.

.. list-table:: Worst flat paths
   :header-rows: 1

   * - Check
     - Path
   * - func SS setup
     - ``u_sequencer.window_count[1]`` to ``u_sequencer.cap_start[3]``
   * - func SS hold
     - ``u_ahb_slave.hrdata[6]`` to ``u_ahb_slave.hrdata[9]``
   * - func FF setup
     - ``in_l1_data[25]`` to ``u_ingress1.sym_data[25]``
   * - func FF hold
     - ``u_lane0/u_map_store.staging[156]`` to ``staging[186]``, and
       ``u_ahb_slave.hrdata[6]`` to ``hrdata[9]``
   * - shift SS and FF setup
     - the PHY to ``u_lane2/cal_sample[6]``, a crossing bounded to one ``dsp_clk`` period
   * - shift SS hold
     - ``u_reg_engine.rsp_error`` to ``u_ahb_slave.hreadyout``
   * - shift FF hold
     - ``u_ahb_slave.hrdata[6]`` to ``hrdata[9]``

At the PHY's pins flat timing reads +239.5 ps of setup at SS and +23.1 ps of hold at FF
(Partition port budgets). The lane's worst hold at FF ends at the capture SRAM's data
input, so it rests on the SRAM's typical view. The top's worst hold at FF runs from
``u_lane1/ctx_data[4]`` to ``u_correlator.context_data[12]`` and its worst shift setup
from the PHY's ``pd`` pins into a lane, so both rest on the lane's Liberty view (and the
second on the PHY's views). Flat timing, which reads the same lane paths flat, finds no
hold under 10.1 ps.

Clock and cells
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Run
   * - Insertion from the PHY's ``dsp_clk`` pin, SS, latest register
     - 600 ps
     - 416.3 ps over 19,625 registers (``u_sequencer.cap_window[17]``)
     - make flat-timing
   * - Mean register arrival after the PHY's pin, SS
     -
     - lanes 321.9 ps (313.6 to 332.4), top 340.8 ps (279.4 to 384.3)
     - make flat-timing
   * - Lane port registers from the lanes' mean, SS
     - 45 ps
     - 10.2 ps over 4,080 registers, spread 17.2 ps
     - make flat-timing
   * - Lane port registers from their mean, SS, TT, FF
     - 45.2 ps
     - 8.9, 7.3 and 7.9 ps
     - lane whole sign-off
   * - Top port registers from their mean, SS, TT, FF (``dsp_clk``)
     - 45.2 ps
     - 23.0, 16.4 and 13.6 ps
     - top whole sign-off
   * - Mean ``dsp_clk`` arrival at the top's registers after the ``phy_refclk`` port,
       SS, TT, FF
     -
     - 449.9, 365.0 and 318.7 ps
     - top whole sign-off
   * - Clock transition at the top's registers, TT
     - 60 ps
     - 36.5 ps
     - top whole sign-off
   * - SLVT share, both levels
     - 25%
     - 0.55% (570 of 103,343 standard cells)
     - make flat-timing
   * - SLVT share, top's own cells
     - 25%
     - 5.2% (570 of 10,859)
     - top flow report
   * - SLVT share, lane
     - 25%
     - 0 of 23,121 (the lane's layout reads no SLVT library)
     - lane flow, routed netlist

Insertion and SLVT share are counted over flops of both levels, without tap, fill and
decap cells, and each lane instance counts once.

IR drop
-------

The limit is 3% of the supply per rail at 0.7 V, shared as 1% inside a partition and 2%
at the top, since the two levels' drops add (plan, IR drop). The PHY draws 60 mW, a
sixteenth of it through each segment driver's VDD and VSS pins (PHY views, Supply). Each
SRAM counts its Liberty power, 3.09 mW, plus the 3 mW that the specification gives it,
as sign-off counts it.

.. list-table::
   :header-rows: 1

   * - Rail
     - Lane own (1%)
     - Top worst (2%)
     - Top at the lane pins
     - Summed at a lane (3%)
   * - VDD
     - 0.275% (1.93 mV)
     - 1.697% (11.88 mV)
     - 0.421% (``u_lane1``)
     - 0.697%
   * - VSS
     - 0.256% (1.79 mV)
     - 1.504% (10.53 mV)
     - 0.439% (``u_lane1``)
     - 0.695%

The lane's own drop is from the lane whole sign-off. The top's figures and the sums are
from ``make ir-levels``, which feeds the top at the bumps of the plan, spreads each PHY
pin's share over its M8 pieces and lets each lane draw its own sign-off power, 27.3 mW,
over its supply pins. The sum adds the top's worst drop at any lane's pins to the lane's
own worst drop.

The top's worst VDD drop is at the clock buffer of the sample buffer SRAM, at
(213.408, 261.09) um, and its worst VSS drop beside it in the SRAM strip, at
(227.178, 231.66) um. At the PHY's pins the top reads 1.24% and 1.31%. The analysis drew
203.3 mW in all: 3.7 mW in the top's cells, 30.5 mW in its five SRAMs, 60 mW in the PHY
and 27.3 mW in each lane.

The top's whole sign-off reads 1.70% (11.9 mV) on VDD and 1.50% (10.5 mV) on VSS, at the
same two places, and passes. Its analysis puts each PHY pin's current on one node at the
pin's centre and each lane's on one node, so it reads about 1% at the lanes where ``make
ir-levels`` reads 0.43% (IR drop of the top with a supply pin pair for each PHY segment
driver, commit cd92ded). AVDD and AVSS carry no load in that analysis. The same run gives
203.3 mW on the workload at TT, 199.7 mW of it in macros, which is an estimate, since the
SRAMs and the PHY count with fixed figures.

Not run
-------

- Flat timing at TT.
- One IR analysis with the cells of both levels in it. The sum adds two analyses, the
  top's with each lane as loads on its pins and the lane's own.
- Timing against the analog team's own PHY views and against SRAM views of the slow
  and fast corners, neither of which exists yet. Every figure that rests on the views
  used instead is marked as an estimate above.
