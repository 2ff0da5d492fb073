Integration notes
=================

Zastrugi-DPD is delivered as one hard block, 440 x 264 um, with the transmit PHY on its
south edge. The height is confirmed at RTL freeze, which has not been declared yet. The
FEC encoder sits beside its north edge, where the ingress pins stand over each lane, and
the fabric reaches its AHB-Lite slave at the middle of the same edge. The plan gives the
pin positions, and the interface specification gives the behaviour at every port.

Encoder clock
-------------

The block's clock comes from the PHY, so the encoder must run on it too. ``enc_clk``
carries ``dsp_clk`` out of the block at the middle of the north edge. Its edge leaves
the pin at the mean time at which our ingress registers see the same edge, within
30 ps.

The ingress budget counts from that same time. It allows 360 ps at most (setup, at SS)
and 0 ps at least (hold, at FF) for everything on the encoder's side:

- the encoder's own clock tree from the ``enc_clk`` pin to the registers that drive
  ``in_l<l>_data``, ``in_l<l>_valid`` and ``in_sof``,
- their clock-to-output,
- the wire to our pins.

The encoder's launching registers should therefore sit close to the ``enc_clk`` pin
with a short, balanced tree of their own. Matching is what the budget assumes, so an
encoder whose tree is long would need an earlier tap of the clock, which the block does
not offer. The flat timing of the chip, with ``enc_clk`` defined as a generated clock on
the port, checks the result.

In shift mode ``enc_clk`` carries ``scan_clk``.

Other clocks
------------

- ``phy_refclk`` enters on the west edge at the PHY's height and goes straight to the
  PHY's ``ref_clk``. It must run whenever the block is in use or in reset, because
  ``dsp_clk`` comes from it.
- ``hclk`` is the fabric clock, 400 MHz and asynchronous to ``dsp_clk``. The AHB-Lite
  budgets are 1.35 ns of input and output delay, counted from the mean clock arrival at
  the slave's registers.
- ``scan_clk`` runs at 100 MHz in shift mode only.

Supplies
--------

- VDD and VSS are the core supply, joined on the block's M9 straps at
  x = 5.4 + 10.8 k um, alternately VDD and VSS. The block meets its IR drop limit of 3%
  a rail with bumps on the lattice that the plan states, 43.2 um a rail. A chip grid that
  feeds it more sparsely must make up the difference above M9.
- The PHY draws 60 mW from VDD through its M8 bars, and each of the 13 SRAMs is taken
  at 3 mW. The PHY's figure is counted once, as its macro power in sign-off, since its
  Liberty views carry no leakage. The rest of the block's power comes from the
  workload's activity and is in the sign-off report.
- AVDD and AVSS are the PHY's analog supply. They are the PHY's M9 bars, brought out
  unchanged as pins of the block, 1.6 um wide and running the PHY's full height at
  die x = 10.8 m um (AVDD for m = 2, 6, ... 38, AVSS for m = 4, 8, ... 36). They must be
  fed from the chip's analog bumps above them and never joined to VDD or VSS, on the
  block or anywhere on the chip.

Resets
------

- ``dsp_rst_n`` and ``hresetn`` are asynchronous and active low, and each resets only
  its domain. They may be applied in any order and alone, and a pulse of any length
  resets the whole domain. The interface specification states what each does alone.
- ``dsp_rst_n`` acts only while ``dsp_clk`` runs, so ``phy_refclk`` must run during it.
  The block takes ingress words again from the fourth ``dsp_clk`` edge after the
  release, and words before it are dropped.
- ``hresetn`` should be released synchronously to ``hclk``, as AHB-Lite expects. A master
  may start a transfer in the first cycle after the release. The slave holds it with
  wait states until its own reset has ended and then serves it. A transfer in flight
  when ``hresetn`` falls may or may not take effect.
- After ``dsp_rst_n``, firmware should poll ``SLAVE_STATUS`` until ``dsp_ready`` is 1.
  Every other access gets ERROR until then.
- In ``test_mode`` the reset synchronizers pass both ports straight through.

Scan
----

- Shift mode holds ``test_mode`` and ``scan_en`` at 1 and shifts all 20 chains at
  100 MHz on ``scan_clk``, between ``scan_in[c]`` and ``scan_out[c]``. Chains 0 to 15 run
  through the lanes, 16 to 18 through the top's ``dsp_clk`` registers and 19 through its
  ``hclk`` registers.
- Functional and shift are the only modes that the block is timed in.
- The synchronizer flops are not scanned.
- The kit's scan flop has only an inverted output, so a chain may invert. Each chain's
  length and polarity come from the stitched netlist.
- ``phy_refclk`` may keep running during shift. The PHY then takes whatever the drive
  registers hold, which does it no harm.

Hand-off views
--------------

The block is handed off with the views below. The make target that gathers them into
one folder is not written yet. Today ``make lane-views`` builds the lane's LEF and its
Liberty at SS, TT and FF, and ``make top-gds`` the merged GDS.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - the block with both levels merged, ``dpd_top.gds``
   * - LEF
     - the block's abstract with its pins, supply pins and obstructions, ``dpd_top.lef``
   * - Liberty
     - boundary timing at SS, TT and FF, ``dpd_top_ss.lib``, ``dpd_top_tt.lib`` and
       ``dpd_top_ff.lib``
   * - netlist
     - the routed netlists of the top and of the lane, ``dpd_top.v`` and ``dpd_lane.v``
   * - SPEF
     - extracted parasitics of the top and of the lane, ``dpd_top.spef`` and
       ``dpd_lane.spef``, the lane's read once for each of ``u_lane0`` to ``u_lane3``
   * - SDC
     - the block's constraints, one file a mode, ``dpd_top_func.sdc`` and
       ``dpd_top_shift.sdc``

The PHY's LEF and Liberty, which the views above were built against, are in
``views/``, and PHY views and assumptions lists what the analog team must confirm.
