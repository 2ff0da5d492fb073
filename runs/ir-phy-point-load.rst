IR drop of the top with the PHY at one node, commit ef934e4
===========================================================

Sign-off's IR check of the top reads 5.2% on VDD and 6.6% on VSS, against 2%, and both sit at the
PHY. Its analysis takes each macro's power as one load on one node for each supply pin, at the mean of
the pin's shapes, joined to the middle of each of its M8 bars. Its own output shows it (build/signoff/
dpd_top/ir, whole run of commit ef934e4). The PHY's VDD and VSS loads are one node each, at its
centre:

::

   Instance,Terminal,Layer,X location,Y location,Voltage
   u_phy,VDD,M1,219.9360,29.7000,0.663498
   u_phy,VSS,M1,219.9360,29.7000,0.045956

and all the PHY's VDD current enters its bars at x = 219.936 um, the largest segments of the current
file being those that end there, about 7.3 mA on each bar from the west and the rest from the east:

::

   Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current
   M8,219.9360,56.7000,M8,220.6590,56.8710,1.361e-02
   M8,200.4270,14.1270,M8,219.9360,13.5000,7.334e-03
   M8,200.4270,57.3270,M8,219.9360,56.7000,7.332e-03
   M8,200.4270,3.3270,M8,219.9360,2.7000,7.332e-03
   M8,200.4270,46.5270,M8,219.9360,45.9000,7.318e-03
   M8,219.9360,45.9000,M8,220.6590,46.0710,7.073e-03

The specification and the PHY's views have the PHY draw its 60 mW evenly along its M8 bars. The
project's own check, ``make ir-levels``, loads each bar at 80 points and each lane at its supply pins
with its own run's power, and feeds the grid at the plan's bumps. On the same layout:

.. list-table::
   :header-rows: 1

   * - Rail
     - Top worst (2%)
     - Top at the lanes' pins
     - Lane's own (1%)
     - Summed (3%)
   * - VDD
     - 1.25%
     - 0.38%
     - 0.28%
     - 0.65%
   * - VSS
     - 1.33%
     - 0.43%
     - 0.26%
     - 0.69%

The row in signoff/pending stayed while the PHY's views gave one supply pin a rail. It was tried
again with sign-off 1.6d on this layout and gave the same point load, and no grid within the kit's M8
rules brought the point load under 2% (runs/top-signoff-8cca0d0.rst). With one supply pin pair for
each segment driver the top passes IR, and the row is gone (runs/ir-phy-pins.rst).
