PHY pin transition from the lane
================================

A timing run of sign-off on the routed top (slack, clocks and electrical limits) failed its slew items.
91 PHY pins were over the PHY's 100 ps limit at SS, the worst at the trim pins::

   slew/func/SS fail 91 pins over; worst u_phy/trim_l3[2] 0.2309 ns (at most 0.1)
   slew/func/FF fail 41 pins over; worst u_phy/trim_l3[2] 0.1764 ns (at most 0.1)

The top wire from the lane's south edge to the PHY pin is short (about 2.4 fF and 340 ohm in the top's
parasitics), so the slow edge came from inside the lane, whose constraints set a load on these ports
but no transition limit. The lane's constraints now hold phy_drv and phy_trim to 70 ps, and the lane's
repair sizes their drivers.

.. list-table::
   :header-rows: 1

   * - Lane, routed
     - Before (layout of 188a55f)
     - After (765fe0d)
   * - Setup slack SS (flow)
     - +53.9 ps (sign-off)
     - +32.4 ps (flow), +33.9 ps (sign-off)
   * - Hold slack FF
     - +8.8 ps (sign-off)
     - +10.0 ps (flow), +6.3 ps (sign-off)
   * - Cells
     - 22,545
     - 23,466

The lane's own electrical check passes with the new limit. The top has been rerouted on the new views
but its PHY pin transitions have not been read again by sign-off.
