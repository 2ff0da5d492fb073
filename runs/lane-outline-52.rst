Lane at the 52% outline, commit cde5f25
=======================================

The lane was laid out again at 98 x 133.65 um, the height that 52% utilization gives at RTL freeze.
Two runs failed on the way.

- With the rows ending one row height below the north edge, as at 130 um, the core's top fell exactly
  on a row boundary (133.38 um) and the route stage stopped with 9 router markers, all M5 spacing
  between a north pin and the VDD strap's end below it:

  ::

     violation type: Metal Spacing
         srcs: net:sym_data[12] net:VDD
         bbox = (38.3040, 133.4020) - (38.3280, 133.4580) on Layer M5

  The strap ended 0.056 um from the pins, as it had at the south edge before the rows there were
  moved up. The rows now end two row heights below the north edge.
- The floorplan then stopped at the map SRAM (MPL-0034, outside the core at y 86.4 to 133.2 um),
  because the SRAMs were snapped against the die's height, not the core's. They are now snapped to
  the highest 8.64 um step inside the core, where they stood before (77.76 and 43.2 um), and the
  floorplan check measures the north edge the same way.

.. list-table::
   :header-rows: 1

   * - Figure
     - 98 x 130 um (765fe0d)
     - 98 x 133.65 um (cde5f25)
   * - Core
     - 12,616 um2
     - 12,960 um2
   * - Utilization, placed / routed
     - 52.4% / 53.4%
     - 51.3% / 52.0%
   * - Setup / hold at the route stage (SS / FF)
     - +32.4 / +10.0 ps
     - +43.5 / +10.1 ps
   * - Router markers
     - 0
     - 0

The whole run took under a minute a stage; the lane's whole sign-off at commit ef934e4 gave SIGNOFF
PASS.
