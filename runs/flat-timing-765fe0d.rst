Flat timing of both levels, commit 765fe0d
==========================================

The routed top and the routed lane were read flat, each lane instance with its own parasitics, at SS and
FF in both modes (``make flat-timing``, 2 minutes).

.. list-table::
   :header-rows: 1

   * - Check
     - func
     - shift
   * - Setup SS, worst
     - +74.9 ps
     - +160.4 ps
   * - Hold FF, worst
     - -23.7 ps (total -178.9 ns)
     - -4.8 ps
   * - Unconstrained endpoints
     - 20
     - 9,634

The insertion from the PHY's dsp_clk pin is 461.8 ps at most (limit 600 ps), the lanes' port registers lie
within 6.0 ps of their mean (limit 45 ps) and SLVT cells are 0.57% of 112,441.

The worst functional hold path is a scan path inside a lane (``g_copy[2].u_lookup.active_map[75]`` to
``active_map[83]``), which reads +8.8 ps with the lane timed alone. The 20 functional endpoints are
scan-in pins of chain heads behind the false path from scan_in. Neither cause is settled, and both are
open.
