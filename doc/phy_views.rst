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
specification and are the same at every corner.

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
than 1,008.3 ps after it at SS (903.3 + 180 - 45 - 30 ps).

Supply
------

- VDD and VSS are horizontal M8 bars, 1.6 um tall, from x = 0.5 to 419.5 um: VDD at
  y = 2.7 + 10.8 k um (six bars), VSS at y = 8.1 + 10.8 k um (five bars). The die's M8
  straps run at the same heights and are carried across the macro over these bars, so
  the core grid joins the PHY on M8. M9 straps over the macro add vias to the bars.
- The macro draws 60 mW from VDD, spread evenly along its VDD bars. The sign-off
  configuration adds this figure as the macro's power, so the Liberty views give no
  leakage of their own.
- AVDD and AVSS are vertical M9 bars, 1.6 um wide, from y = 0.5 to 59.5 um, midway
  between the die's M9 straps, at die x = 10.8 m um: AVDD for m = 2, 6, ... 38 (ten
  bars) and AVSS for m = 4, 8, ... 36 (nine bars). They are brought out unchanged as
  the block's own AVDD and AVSS pins and never touch the core grid.

Assumptions for the analog team
-------------------------------

- The outline is 420 x 60 um, and the macro is placed R0 with its origin at die
  (9.936, 0) um.
- The signal pins lie exactly where the tables above put them, each with a shape on M5
  and on M6, all on the die's track grid, with the lane groups offset by 0, -24, -48
  and -72 nm from a strict 105 um pitch.
- ``dsp_clk`` leaves on M5 at the middle of the north face, and ``ref_clk`` enters on
  M6 on the west face at y = 30.032 um.
- Nothing inside the macro needs signal routing over it, and it needs no M8 or M9 of
  ours other than the supply straps.
- The delay from ``ref_clk`` to ``dsp_clk`` is 100 ps, fixed, at every corner.
- Every ``drv`` and ``trim`` bit is captured on the rising ``dsp_clk`` edge, 180 ps
  after it reaches the pin, with 45 ps setup and 20 ps hold, at every corner.
- ``pd`` and ``pd_valid`` change 150 ps after the rising ``dsp_clk`` edge at the pin,
  at every corner. A new sample comes every 8 cycles for all four lanes in the same
  cycle, and ``pd_valid`` is high for that cycle only.
- Output drivers weaken towards SS as the timing table gives, and the pin timing above
  holds at no load.
- Inputs load 1 fF each (2 fF on ``ref_clk``), accept transitions up to 100 ps, and
  outputs drive up to 20 fF.
- ``dsp_clk`` keeps running while ``dsp_rst_n`` is low and during scan shift, for as
  long as ``ref_clk`` runs.
- Codes that change during scan shift do the macro no harm. What it takes then has no
  meaning.
- The macro draws 60 mW from VDD, spread evenly along its M8 bars, and no other
  current from the core grid.
- AVDD and AVSS are fed from bumps above their M9 bars and stay apart from VDD and VSS.
- The pins carry no antenna figures. Any protection the inputs need is inside the
  macro.
