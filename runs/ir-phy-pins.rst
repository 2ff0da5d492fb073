IR drop of the top with a supply pin pair for each PHY segment driver, commit cd92ded
=====================================================================================

The PHY's views gave its core supply as one VDD and one VSS pin, each made of bars 419 um long,
and sign-off's analysis put the whole 60 mW on one node at the macro's centre (5.2% on VDD, 6.6%
on VSS, runs/ir-phy-point-load.rst). The views now give one VDD and one VSS pin to each of the 16
segment drivers, the M8 pieces over the driver's own drive pins, broken between drivers. That
division was written into the PHY views document (Supply, and the assumptions for the analog team)
before any analysis was run on it. The top's grid, its straps and its bumps are unchanged. Every
pin is joined to VDD or VSS, and the M8 straps still cross the macro at the bar heights.

Sign-off's own output
---------------------

Whole sign-off of the top on this layout (build/signoff/dpd_top, working tree equal to cd92ded):

::

   PASS  grid         11 of 11 items passed, 290 s
   PASS  lvs          7 of 7 items passed, 346 s
   PASS  macros       19 of 19 items passed, 509 s
   PASS  ir           4 of 4 items passed, 517 s
   SIGNOFF PASS dpd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   drop/VDD | 1.6997 % (at most 2), 11.9 mV at clkbuf_sram_u_correlator_u_sample_buffer_u_ram (213.408, 261.09)
   drop/VSS | 1.499 % (at most 2), 10.5 mV at clkbuf_0__05518_ (227.232, 231.66)
   supply/dpd_txphy | 0 faults

The analysis now has one load node for each pin, at the mean of the pin's shapes, joined to each of
its M8 pieces at that x (ir/VDD.voltage.csv, four of the sixteen):

::

   Instance,Terminal,Layer,X location,Y location,Voltage
   u_phy,VDD_L0_S0,M1,33.8520,29.7000,0.697833
   u_phy,VDD_L1_S1,M1,157.2600,29.7000,0.699794
   u_phy,VDD_L2_S2,M1,282.4920,29.7000,0.698589
   u_phy,VDD_L3_S3,M1,405.9000,29.7000,0.691291

The lowest PHY node on VDD is VDD_L3_S3 at 8.7 mV (1.24%), and the highest on VSS is VSS_L2_S0 at
9.7 mV (1.38%). The PHY is no longer the worst place on either net. Both worst points now lie in the
top's SRAM strip, where each SRAM draws 6.09 mW (see Power below).

Current per pin
~~~~~~~~~~~~~~~

Sign-off's IR script gives u_phy 0.0600094 W on each net, and its report counts it in the net's
total (``Total power : 2.03e-01 W``, the run's 203.3 mW). The analysis shares an instance's current
equally among the instance's terminal nodes, which here gives 60.009 mW / 0.70 V / 16 = 5.358 mA
(3.75 mW) a pin. The current file lists magnitudes only. Where the pins' own voltages fix the
direction of a piece, it gives the same figure:

- VDD_L2_S1 takes 0.573 mA on each of its six pieces from VDD_L2_S0's node (0.6998 V against
  0.6971 V), 3.438 mA in all, and 1.920 mA from the strap on its east side, 5.358 mA together.
- VDD_L0_S2 takes 9.492 mA from the strap on its west side, which carries a bump column, and passes
  0.689 mA on each piece to VDD_L0_S3's node (0.6988 V against 0.6956 V), 4.134 mA, which leaves
  5.358 mA.

Sixteen pins of 5.358 mA at 0.70 V make the PHY's 60.0 mW, on each net.

Beside the project's own check
------------------------------

``make ir-levels`` on the same layout loads each PHY pin with a sixteenth of 60 mW, spread over 24
equal loads along its six VDD pieces (20 along its five VSS pieces), and each lane over the V6 vias
of the top grid on its M6 pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off, VDD / VSS
     - make ir-levels, VDD / VSS
   * - Top worst (2%)
     - 1.70% / 1.50%
     - 1.697% / 1.504%
   * - At the PHY's pins
     - 1.24% / 1.38%
     - 1.242% / 1.305%
   * - At the lanes' pins
     - 1.00% / 1.16%
     - 0.421% / 0.439%
   * - Summed with the lane's own drop (3%)
     - not figured
     - 0.697% / 0.695%

The two models differ only in where the loads of the PHY and of the lanes enter the grid. Sign-off
puts each pin's current on one node, at the pin's mean, joined to its pieces at that one x. A PHY
pin is 18.2 um wide, so that node is close to the spread load, and the two readings at the PHY agree
within 0.08 points. A lane has one VDD and one VSS pin, so sign-off puts its 27.3 mW on a single
node 3.5 um inside the lane's west edge (x = 16.9 um for u_lane0, y = 126.3 um), where the project's check spreads it
over the vias that feed the lane's straps. That is why sign-off reads about 1% at the lanes and the
project's check 0.43%. The worst points, in the SRAM strip, carry only cells and SRAMs, which both
models load alike.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit ef934e4 (one pin a rail)
     - Commit cd92ded (16 pins a rail)
   * - Sign-off IR, VDD / VSS (2%)
     - 5.21% / 6.57% at the PHY's centre
     - 1.70% / 1.50% in the SRAM strip
   * - Sign-off drop at the PHY, VDD / VSS
     - 36.5 / 46.0 mV
     - 8.7 / 9.7 mV
   * - make ir-levels, top worst
     - 1.25% / 1.33%
     - 1.697% / 1.504%
   * - make ir-levels, summed
     - 0.65% / 0.69%
     - 0.697% / 0.695%
   * - Power loaded by make ir-levels
     - 184.2 mW
     - 203.3 mW
   * - Whole sign-off of the top
     - SIGNOFF OPEN (IR on a tool row)
     - SIGNOFF PASS

Power
-----

Sign-off reports 199.7 mW of macro power at the top and 12.19 mW in the lane. Its power table
(power/instances.tsv) gives each SRAM 3.09 mW from its own Liberty view (1.345 pJ a clock edge at
1.107 GHz, plus 0.129 mW of leakage), and the limits' 3 mW is added to that, so each SRAM counts
6.09 mW. The lane's 12.19 mW is its two SRAMs. The top's 199.7 mW is 4 x 27.30 mW of lanes, 60 mW of
PHY and 5 x 6.09 mW of SRAMs. ``make ir-levels`` loaded 184.2 mW because it took each top SRAM at the
limits' 3 mW alone. It now loads what sign-off loads, 203.3 mW with the top's cells. The
specification takes each SRAM at 3 mW, so both checks count the SRAMs at about twice that, and the
top's worst drop, beside its SRAMs, is figured on that stricter load.

Not run here: the lane's own analysis, which this change does not touch (0.28% and 0.26% from its
last whole sign-off).
