Top hold by path class, commits 7089d80 and 25166f4
===================================================

The top's clock-tree stage inserted 8,295 hold buffers, 46% of the top's 18,004 routed cells. We broke
the hold ends down by mode and path class on the database of the tree stage just before its repair
(``cts_built.odb``), at FF with the estimate of placement, with ``flow/top_hold_classes.tcl``, and
followed each buffer to the ends that it delays with ``flow/top_hold_buffers.tcl``.

Causes
------

- The flow timed with ``sta::set_crpr_enabled 0``, in the belief that sign-off removes no
  reconvergence pessimism. Sign-off does remove it: its shift reports credit 48 ps on paths on
  scan_clk. In func it credited 0.0 ps, because the clock came from the port through the PHY, and the
  timer ends the common part of every path at the PHY's ``ref_clk`` pin, which is also the reference of
  the PHY's own checks. So 1,686 scan-chain ends and 678 ends inside the dsp_clk tree each took the
  5% derates of some 300 to 400 ps of shared tree.
- Defining dsp_clk at the PHY's ``ref_clk`` pin, as flat timing did, gave the credit, but sign-off
  refused it: ``target/phy_refclk: no mode defines a clock on it`` and the port without a buffer. The
  constraints now define a clock on ``phy_refclk``, which times the PHY's checks, and generate dsp_clk
  from it at the PHY's ``dsp_clk`` pin. Sign-off takes that (slack, clocks, sdc, constrained and
  exceptions pass), and credits 33 to 38 ps on the same func FF paths. ``phy_refclk`` carries dsp_clk's
  period and uncertainty in signoff/dpd_top.toml.
- In test mode the hclk tree reached its registers about 260 ps before the dsp_clk tree. The 50 paths
  between the trees needed up to 140 ps each, and the tester's port timing, against the mean of both
  trees, up to 147 ps. Buffers ahead of the hclk mux's scan_clk input now balance the trees in test
  mode (12 to 13 of about 25 ps).
- The functional paths on scan_clk that only the flow's merged mode times are, with the trees balanced,
  the same paths that shift times: sign-off's shift mode times every D input, since the scan flops'
  checks do not depend on ``scan_en``. The scan capture that the specification implies needs hold
  inside each tree, which the repair covers in both modes. Across the trees the paths are the
  domain crossings, whose hold the repair now also meets in test mode (4 ends, 31 ps).
- The input ports remain. Their budgets count from the mean clock arrival at a reference register,
  and the timer gives no credit for the tree that the reference register and the capturing one share,
  so each ingress bit needs 35 to 55 ps. This is the sign-off's rule for port budgets, and the ports
  keep their buffers. The kit's delay cells (HB1 to HB4), barred elsewhere with the other small cells,
  now do this at about a third of the count.
- Flat timing reads the ports against the mean of every register, lanes included, whose nearest
  register is reached up to about 30 ps earlier than the top's own. The input ports are repaired once
  more as if their data came 25 ps earlier on dsp_clk and 35 ps on scan_clk (444 more delay cells),
  so that flat timing keeps the flow's 10 ps of hold.

Ends under the 10 ps margin before repair
-----------------------------------------

Each cell gives ends / ps of hold delay needed to reach the margin, with pessimism of the shared tree
removed except where the column says otherwise. In the flow mode every end is listed once, with its
worst clock, so its functional ends inside the top show under scan_clk. The last column is the part of
the flow's need that was derate on shared tree.

Before, on the layout of commit 7089d80 (dsp_clk defined at ``phy_refclk``). The layout's timer removes
the pessimism below the PHY's ``ref_clk`` pin where sign-off did not, so the func column is lower
than what sign-off read then:

.. list-table::
   :header-rows: 1

   * - Class
     - func
     - shift
     - flow, pessimism kept
     - flow
     - Shared-tree derate (flow)
   * - Scan chains (SI)
     - 105 / 1,336
     - 106 / 1,371
     - 1686 / 51,679
     - 106 / 1,372
     - 50,306
   * - Input and output ports
     - 433 / 10,626
     - 423 / 31,999
     - 470 / 33,318
     - 470 / 32,757
     - 561
   * - Inside the top, dsp_clk
     - 51 / 290
     - 0
     - 0
     - 0
     - 0
   * - Inside the dsp_clk tree, scan_clk
     - 0
     - 51 / 290
     - 678 / 12,368
     - 51 / 290
     - 12,078
   * - Inside the hclk tree, scan_clk
     - 0
     - 0
     - 39 / 175
     - 0
     - 175
   * - Across the trees, scan_clk
     - 0
     - 48 / 5,107
     - 50 / 5,959
     - 48 / 5,156
     - 803
   * - Lane to top
     - 45 / 208
     - 45 / 208
     - 99 / 1,844
     - 45 / 208
     - 1,636
   * - Top to lane
     - 0
     - 2 / 13
     - 2 / 15
     - 2 / 15
     - 0


After, on the layout of commit 25166f4:

.. list-table::
   :header-rows: 1

   * - Class
     - func
     - shift
     - flow, pessimism kept
     - flow
     - Shared-tree derate (flow)
   * - Scan chains (SI)
     - 105 / 1,178
     - 106 / 1,188
     - 1695 / 51,193
     - 106 / 1,189
     - 50,004
   * - Input and output ports
     - 433 / 15,558
     - 469 / 19,828
     - 469 / 20,762
     - 469 / 20,274
     - 487
   * - Inside the top, dsp_clk
     - 54 / 502
     - 0
     - 0
     - 0
     - 0
   * - Inside the dsp_clk tree, scan_clk
     - 0
     - 54 / 502
     - 605 / 10,456
     - 54 / 502
     - 9,954
   * - Inside the hclk tree, scan_clk
     - 0
     - 0
     - 58 / 878
     - 0
     - 878
   * - Across the trees, scan_clk
     - 0
     - 4 / 28
     - 38 / 309
     - 4 / 31
     - 279
   * - Lane to top
     - 32 / 197
     - 32 / 197
     - 65 / 1,249
     - 32 / 197
     - 1,052


Hold buffers by the class of the ends that they delay
-----------------------------------------------------

Buffers placed on logic shared by several ends (mostly ahead of repair's own rebuffers) are counted
apart.

.. list-table::
   :header-rows: 1

   * - Class
     - Before (7089d80)
     - After (25166f4)
   * - Scan chains
     - 4,362
     - 104
   * - Input and output ports
     - 2,127
     - 1,158
   * - Inside the dsp_clk tree
     - 612
     - 50
   * - Lane to top
     - 176
     - 32
   * - Across the trees, scan_clk
     - 55
     - 5
   * - Inside the hclk tree, scan_clk
     - 8
     - 0
   * - Top to lane
     - 2
     - 0
   * - On shared logic
     - 953
     - 32
   * - Total
     - 8,295 (4,874 BUFx2, 3,421 BUFx4)
     - 1,381 (1,375 HB1 to HB4 delay cells)

Before and after
----------------

From the whole sign-off runs of the top (runs/top-signoff-8cca0d0.rst, runs/top-signoff-ef934e4.rst)
and the flow's stage reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 8cca0d0
     - Commit ef934e4
   * - Hold buffers at the tree stage
     - 8,295
     - 1,381
   * - Top cells, placed / routed
     - 7,100 / 18,004
     - 6,899 / 10,858
   * - Sign-off hold, func SS / TT / FF
     - +43.0 / +21.9 / +12.4 ps
     - +33.2 / +17.5 / +7.6 ps
   * - Sign-off hold, shift SS / TT / FF
     - +51.1 / +27.2 / +9.3 ps
     - +31.2 / +17.5 / +7.6 ps
   * - Flat hold at FF, func / shift
     - +9.5 / +0.9 ps
     - +10.1 / +10.1 ps
   * - Sign-off setup, func SS
     - +35.4 ps
     - +103.8 ps
   * - Power (workload, TT), top's own cells
     - 204.4 mW, 4.8 mW
     - 203.3 mW, 3.7 mW

The plan's count of the top's cells is restated from the routed result (plan, Levels).
