Transmit PHY views
==================

The transmit PHY (``dpd_txphy``) is the analog team's hard macro. We write its abstract
and its timing views ourselves, so that the partitions and the top can be placed, routed
and timed against it before the analog team's own views exist. A script in ``views/``
writes the LEF and the Liberty files for the SS, TT and FF corners from the figures in
this note, and the list at the end is what the analog team must confirm or correct.

Outline
-------

The macro is 420 x 60 um, class BLOCK, and is placed R0 on the south edge of the die
with its origin at (9.936, 0) um. That origin is 23 steps of 0.432 um, so the macro's
own M5 and M6 track grid coincides with the die's. Obstructions cover M1 to M7 over the
whole outline, so no signal is routed over the macro. M8 and M9 above it carry supply
straps only.

Signal pins
-----------

Every signal pin of a lane group lies on the north face, on an M5 track of the die, one
pin on every second track (96 nm). Each pin has a shape 400 nm deep on M5 and another on
M6, both centred on that track, so the partition's pin right above it reaches it by a
straight vertical wire. The M6 shape is 32 nm wide, the least that M6 allows, which
leaves 64 nm between neighbours.

=================  ======  ====================================  ==========================
Pin                Layers  Shape                                 Place (PHY coordinates)
=================  ======  ====================================  ==========================
``drv_l<l>``       M5, M6  24 nm (M5), 32 nm (M6) x 400 nm       north face, see below
``trim_l<l>``      M5, M6  24 nm (M5), 32 nm (M6) x 400 nm       north face, see below
``pd_l<l>``        M5, M6  24 nm (M5), 32 nm (M6) x 400 nm       north face, see below
``pd_valid_l<l>``  M5, M6  24 nm (M5), 32 nm (M6) x 400 nm       north face, see below
``dsp_clk``        M5      24 nm x 400 nm                        x = 210.012 um (middle)
``ref_clk``        M6      32 nm x 400 nm                        west face, y = 30.032 um
=================  ======  ====================================  ==========================

Inside group l the pins are placed from a reference x_l = 3.456 + 104.976 l um (PHY
coordinates), which is the origin of partition ``u_lane<l>`` less the PHY origin. Bit b
of each bus sits at:

=================  ====================================
Pin                x - x_l (um)
=================  ====================================
``trim_l<l>[b]``   8.988 + 0.096 b
``drv_l<l>[b]``    11.292 + 0.096 b, for b below 384
``drv_l<l>[b]``    49.980 + 0.096 (b - 384), from 384
``pd_l<l>[b]``     86.844 + 0.096 b
``pd_valid_l<l>``  87.996
=================  ====================================

The gap of 1.92 um between bits 383 and 384 is left for the partition's clock pin, which
enters from the south at x_l + 49.02 um.

Lane groups
-----------

The lane groups cannot stand exactly 105 um apart, since 105 um is 2,187.5 M5 pitches.
Each group follows its partition, whose origin is snapped to 0.432 um, so groups stand
104.976 um apart and drift by 24 nm a lane from a strict 105 um pitch.

====  ================  ================  ========  ======  ========================
Lane  drv bit 0 x (um)  drv bit 767 x     Pitch     Layers  Offset from 105 um pitch
====  ================  ================  ========  ======  ========================
0     14.748            90.204            0.096 um  M5, M6  0 nm
1     119.724           195.180           0.096 um  M5, M6  -24 nm
2     224.700           300.156           0.096 um  M5, M6  -48 nm
3     329.676           405.132           0.096 um  M5, M6  -72 nm
====  ================  ================  ========  ======  ========================

In die coordinates each figure is 9.936 um larger, so group l is centred near
x = 62.4 + 104.976 l um.

Timing
------

All timing is given against ``ref_clk``, with the fixed delay from ``ref_clk`` to
``dsp_clk`` that the table states. The windows at the ``dsp_clk`` pin are those of the
specification and are the same at every corner. They are also the same at both speed
grades, 1.107 GHz (903.3 ps, 53.1 GBd a lane) and 1.171875 GHz (853.3 ps, 56.25 GBd),
because the views give every figure in ps and none of them as a share of the period.

=================================  ==================================================
Item                               Value
=================================  ==================================================
``ref_clk`` to ``dsp_clk``         100 ps at no load, at every corner
Output drive (``dsp_clk``, pd)     1.0, 0.8 and 0.6 ps a fF at SS, TT and FF
Output transition                  20 ps at no load, plus 2.0, 1.6 and 1.2 ps a fF
Capture of ``drv`` and ``trim``    rising edge, 180 ps after the ``dsp_clk`` pin
Setup, hold                        45 ps, 20 ps around the capture
Same, against ``ref_clk``          setup -235 ps, hold 300 ps
``pd`` and ``pd_valid`` switch     150 ps after the ``dsp_clk`` pin (250 ps after
                                   ``ref_clk``) at no load
Input capacitance                  1 fF (``drv``, ``trim``), 2 fF (``ref_clk``)
Limits                             100 ps transition at inputs, 20 fF load at outputs
=================================  ==================================================

For our drive registers this means that data must reach a PHY pin no earlier than
210 ps after the ``dsp_clk`` edge at FF (hold and 10 ps of uncertainty), and no later
than 1,008.3 ps after it at SS (903.3 + 180 - 45 - 30 ps), or 958.3 ps at 853.3 ps.

Margins at both grades
~~~~~~~~~~~~~~~~~~~~~~

The lane's constraints count the PHY ports from the lane's ``clk`` pin, which the
pre-tree reaches 60 ps (FF) to 150 ps (SS) after the PHY's ``dsp_clk`` pin. With T the
period:

- A drive code launched on edge N must reach the PHY pin no later than
  T + 180 - 45 - 30 - 150 = T - 45 ps after edge N at the lane's ``clk`` pin (SS, late
  pre-tree). This covers the lane's own tree to the drive register, its clock to output
  and the wire across the halo.
- It must change no earlier than 180 + 20 + 10 - 60 = 150 ps after that edge (FF, early
  pre-tree).
- A photodiode sample switches 150 - 150 = 0 ps (late pre-tree) to 150 - 60 = 90 ps
  (early pre-tree) after the lane's ``clk`` pin. For setup, the lane's input path to its
  sample register has T - 90 - 30 = T - 120 ps plus that register's own clock arrival.
- For hold, the sample may switch 0 ps after the ``clk`` pin, so the input path must be
  longer than the sample register's clock arrival plus 10 ps and the register's hold
  time. Hold therefore does not depend on the period, and it is repaired in the lane's
  input path.

.. list-table::
   :header-rows: 1

   * - Margin, from the lane's ``clk`` pin
     - At 903.3 ps
     - At 853.3 ps
     - Moved
     - Slack at 903.3 ps
     - Slack at 853.3 ps
   * - drive codes, latest arrival at the PHY pin (setup, SS)
     - 858.3 ps
     - 808.3 ps
     - -50.0 ps
     - 245.0 ps
     - 195.0 ps
   * - drive codes, earliest change at the PHY pin (hold, FF)
     - 150 ps
     - 150 ps
     - 0
     - 36.5 ps
     - 36.5 ps
   * - photodiode samples, input path to the sample register (setup, SS)
     - 783.3 ps
     - 733.3 ps
     - -50.0 ps
     - 464.2 ps
     - 414.2 ps
   * - photodiode samples, earliest switching (hold, FF)
     - 0 ps
     - 0 ps
     - 0
     - 27.7 ps
     - 27.7 ps

Counted from the PHY's own pin, a drive code must arrive between 210 ps and T + 105 ps
after the edge that launched it, a span of T - 105 ps, that is 798.3 ps at 903.3 ps and
748.3 ps at 853.3 ps. The PHY's capture window itself (45 ps setup, 20 ps hold) is the
same at both grades, so the faster grade takes all of its 50.0 ps from our setup side.
The slacks are the worst at the PHY ports of the layout built at 853.3 ps (release 1.5), read by
``flow/phy_margins.sh`` from the lane's whole sign-off run at 853.3 ps and from its run at
903.3 ps (``make signoff-base-grade``), setup at SS and hold at FF.

Latency
-------

The PHY's own latency is counted as ``CAL_DELAY`` counts (interface specification,
Stamping): ``dsp_clk`` edges from the edge at which the PHY takes a cycle's drive codes
to the edge after which it drives the photodiode sample that measured them, less the
optics delay between the modulator and the tap photodiode. We take it to be a whole
number of edges, N_PHY, the same at both speed grades, because we assume that the PHY
registers the codes, converts the sample and presents it on ``dsp_clk``. The optics
delay, in contrast, is a time, and its share of ``CAL_DELAY`` changes with the period
(Integration notes, CAL_DELAY at each speed grade).

The specification gives no figure for N_PHY. The testbench's model of the PHY delays
each sample by a whole number of edges that every calibration run sets equal to its
``CAL_DELAY`` (runs use 0 to 37), with no optics delay. We plan with N_PHY = 30 edges,
and the analog team must give the true count.

Supply
------

The core supply feeds the PHY's sixteen segment drivers, four in each lane group, one for
each electrode segment of that lane's modulator. A driver takes the 48 codes of its segment
every cycle, 192 drive pins, and sends them to its segment at the symbol rate, so the core
current is drawn where the drivers are. The clock, trim and photodiode circuits are small
beside them and are counted into the drivers' shares.

- Each driver has a VDD pin and a VSS pin of its own, 16 of each, named
  ``VDD_L<l>_S<s>`` and ``VSS_L<l>_S<s>`` for lane group l and segment s. Each pin draws an
  equal share of the 60 mW, 3.75 mW (5.36 mA at 0.70 V), which is how we read the
  specification's core supply pins that draw 60 mW evenly.
- A driver lies under its own drive pins, so that the 192 inputs of a segment reach it
  without passing another driver. Segment s takes ``drv_l<l>`` bits 192 s to 192 s + 191,
  which stand in one field of the north face 18.432 um wide (table below). Its supply pins
  are the pieces of the M8 bars over that field, 0.1 um in from each end of it.
- The bars are broken between drivers inside the macro. Each driver's supply, with its
  decoupling, meets the others only through the die's grid, so that one segment's switching
  current does not run under its neighbour. Pins of one net that touched inside the macro
  would also be one pin in the abstract. Between lane groups, across the clock gap in the
  middle of each group and over the trim and photodiode pins, the abstract has no core
  supply metal.
- The bars keep their heights: VDD at y = 2.7 + 10.8 k um (six pieces a pin), VSS at
  y = 8.1 + 10.8 k um (five pieces a pin), 1.6 um tall. The die's M8 straps run at the same
  heights across the whole macro over these pieces, so every pin joins the core grid on M8,
  and M9 straps over the macro add vias to the straps.
- The sign-off configuration adds the 60 mW as the macro's power, so the Liberty views give
  no leakage of their own. Each view lists the 32 pins as supply pins of VDD and VSS.

=========  =====================================  ==========================
Segment s  Drive bits of the segment              Pin pieces, x - x_l (um)
=========  =====================================  ==========================
0          ``drv_l<l>[191:0]``                    11.344 to 29.576
1          ``drv_l<l>[383:192]``                  29.776 to 48.008
2          ``drv_l<l>[575:384]``                  50.032 to 68.264
3          ``drv_l<l>[767:576]``                  68.464 to 86.696
=========  =====================================  ==========================

The analog supply is separate:

- AVDD and AVSS are vertical M9 bars, 1.6 um wide, from y = 0.5 to 59.5 um, midway
  between the die's M9 straps, at die x = 10.8 m um: AVDD for m = 2, 6, ... 38 (ten
  bars) and AVSS for m = 4, 8, ... 36 (nine bars). They are brought out unchanged as
  the block's own AVDD and AVSS pins and never touch the core grid.

Assumptions for the analog team
-------------------------------

Every figure that the views rest on is listed below, with its source. A figure given by
the specification must be confirmed. A figure assumed by us is our choice for the views,
and the analog team may correct it, after which the views and the layouts that use them
are made again.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Item
     - Figure
     - Source
   * - Outline
     - 420 x 60 um on the south edge of the block
     - given by the specification
   * - Placement
     - R0, origin at die (9.936, 0) um
     - assumed by us
   * - Lane groups
     - four groups on the north face at a nominal pitch of 105 um, pins on M5 and M6
     - given by the specification
   * - Group positions
     - 104.976 um apart, so 0, -24, -48 and -72 nm from a strict 105 um pitch (24 nm a
       lane)
     - assumed by us
   * - Pin places and shapes
     - one pin on every second M5 track (96 nm), bits placed as the tables above give,
       each with a 24 nm M5 shape and a 32 nm M6 shape, 400 nm deep
     - assumed by us
   * - ``dsp_clk`` pin
     - at the middle of the north face
     - given by the specification
   * - ``dsp_clk`` pin place
     - x = 210.012 um (PHY coordinates), on M5
     - assumed by us
   * - ``ref_clk`` pin
     - on the west face
     - given by the specification
   * - ``ref_clk`` pin place
     - y = 30.032 um, on M6
     - assumed by us
   * - Clock arc
     - ``ref_clk`` to ``dsp_clk`` 100 ps at no load, the same at SS, TT and FF
     - assumed by us
   * - Clock drive
     - 1.0, 0.8 and 0.6 ps a fF at SS, TT and FF, transition 20 ps at no load plus 2.0,
       1.6 and 1.2 ps a fF
     - assumed by us
   * - Corners
     - SS at 0.63 V and 100 C
     - given by the specification
   * - Corners
     - TT at 0.70 V and 25 C, FF at 0.77 V and 0 C
     - assumed by us
   * - Capture
     - ``drv`` and ``trim`` taken on the rising edge, 180 ps after the ``dsp_clk`` pin
     - given by the specification
   * - Setup and hold
     - 45 ps and 20 ps around the capture
     - given by the specification
   * - Capture at every corner
     - the capture time, setup and hold are the same at SS, TT and FF
     - assumed by us
   * - Photodiode switching
     - ``pd`` and ``pd_valid`` switch 150 ps after the ``dsp_clk`` pin
     - given by the specification
   * - Switching at every corner
     - 150 ps holds at no load at SS, TT and FF, with the output drive of the clock arc
     - assumed by us
   * - Samples
     - a 12-bit sample every 8 cycles, all four lanes in the same cycle, ``pd_valid``
       high for that cycle only
     - given by the specification
   * - Timing at 56.25 GBd
     - at 853.3 ps (1.171875 GHz) the PHY captures 180 ps after its ``dsp_clk`` pin
       with 45 ps setup and 20 ps hold, ``pd`` and ``pd_valid`` switch 150 ps after it,
       and ``ref_clk`` to ``dsp_clk`` is 100 ps, all as at 903.3 ps. No figure scales
       with the period
     - assumed by us
   * - Latency
     - N_PHY whole ``dsp_clk`` edges from taking a cycle's drive codes to the edge after
       which the sample that measured them is driven, optics excluded, the same count
       at 903.3 and 853.3 ps. We plan with 30 edges. To confirm: that the count is whole
       and does not change with the period, and its value
     - assumed by us
   * - Input loads
     - 1 fF on each ``drv`` and ``trim`` pin, 2 fF on ``ref_clk``
     - assumed by us
   * - Input transitions
     - at most 100 ps
     - assumed by us
   * - Output loads
     - at most 20 fF on ``dsp_clk``, ``pd`` and ``pd_valid``
     - assumed by us
   * - Clock in reset
     - ``dsp_clk`` runs while ``dsp_rst_n`` is low, as long as ``ref_clk`` runs
     - given by the specification
   * - Clock in scan shift
     - ``dsp_clk`` runs during scan shift, and codes that change then do the macro no
       harm
     - assumed by us
   * - Core supply
     - 60 mW drawn evenly from the M8 core supply pins
     - given by the specification
   * - Core supply pins
     - one VDD and one VSS pin for each of the 16 segment drivers, named
       ``VDD_L<l>_S<s>`` and ``VSS_L<l>_S<s>``, each drawing 3.75 mW (5.36 mA at
       0.70 V), and the clock, trim and photodiode circuits counted into those shares.
       To confirm: the names, the number of pins and the current of each
     - assumed by us
   * - Core supply pin places
     - each driver under its own segment's drive pins, its pins the M8 pieces over that
       field (table above), the bars broken between drivers inside the macro. To confirm:
       the x range of each pin and whether the pins are joined inside the macro
     - assumed by us
   * - M8 bars
     - VDD pieces at y = 2.7 + 10.8 k um (six a pin), VSS pieces at y = 8.1 + 10.8 k um
       (five a pin), 1.6 um tall, no other current from the core grid and no leakage in
       the Liberty views
     - assumed by us
   * - Analog supply
     - AVDD and AVSS on M9, fed from bumps above, never joined to the core grid on the
       block or on the chip
     - given by the specification
   * - Analog bars
     - 1.6 um wide, y = 0.5 to 59.5 um, at die x = 10.8 m um, AVDD for m = 2, 6, ... 38
       and AVSS for m = 4, 8, ... 36
     - assumed by us
   * - Halo
     - 8 um with no cells. The floorplan cuts the rows 8 um around the macro and blocks
       placement over it and 8 um past its west, east and north faces.
     - given by the specification
   * - No routing over the macro
     - no signal wire crosses the macro (driver noise)
     - given by the specification
   * - Obstructions
     - M1 to M7 over the whole outline in the LEF, with M8 and M9 above it carrying
       supply straps only, and no signal routing needed inside the macro
     - assumed by us
   * - Antenna
     - the pins carry no antenna figures, and any protection that the inputs need is
       inside the macro
     - assumed by us
