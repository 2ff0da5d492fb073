Integration notes
=================

Zastrugi-DPD is delivered as one hard block, 440 x 267.648 um, with the transmit PHY on
its south edge. The height was fixed at RTL freeze, declared at commit 4fc2a52, from 52%
utilization in the partitions (plan, Sizes and origins). The FEC encoder sits beside
the north edge, where the ingress pins stand over each lane, and the fabric reaches the
AHB-Lite slave at the middle of the same edge. The interface specification gives the
behaviour at every port, and the timing and IR figures are in Flat timing and IR drop.

Outline and pins
----------------

The block is a rectangle from (0, 0) to (440, 267.648) um, class BLOCK. Signal pins are
0.192 um deep and stand 0.192 um apart.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Place
   * - north
     - M5
     - ``in_l<l>_data[95:0]``, ``in_l<l>_valid``
     - centred over the middle of ``u_lane<l>``, lanes in order from west to east
   * - north
     - M5
     - ``enc_clk``
     - x = 219.948 um, over the PHY's clock pin
   * - north
     - M5
     - AHB-Lite inputs with ``hclk`` and ``hresetn``
     - west of ``enc_clk``
   * - north
     - M5
     - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - east of ``enc_clk``
   * - north
     - M5
     - ``dsp_rst_n``, ``in_sof``
     - west of the AHB-Lite inputs (x = 206.124 and 206.508 um)
   * - west
     - M6
     - ``phy_refclk``
     - y = 30.032 um, level with the PHY's ``ref_clk`` pin
   * - west
     - M4
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - from y = 137.772 um up
   * - south
     -
     - none
     - the PHY's outline, 420 x 60 um at (9.936, 0) um, with an 8 um halo that takes no
       cells
   * - whole area
     - M9
     - ``VDD``, ``VSS``, ``AVDD``, ``AVSS``
     - see Supplies

The block's abstract obstructs M1 to M8 over the whole die, except a strip 0.25 um deep
along each edge on the layers that carry pins there. M9 holds only the supply pins and
carries no obstruction. No signal may be routed over the PHY (driver noise), so the chip
must keep its own M9 signal wires off the PHY's outline, x = 9.936 to 429.936 um and
y = 0 to 60 um.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Notes
   * - ``phy_refclk``
     - ``phy_refclk`` (in)
     - 853.3 or 903.3 ps
     - the PHY's reference, from which it makes ``dsp_clk``
   * - ``dsp_clk``
     - the PHY's ``dsp_clk`` pin
     - 853.3 or 903.3 ps
     - 1.171875 or 1.107 GHz, sourced by the PHY inside the block
   * - ``enc_clk``
     - ``enc_clk`` (out)
     - 853.3 or 903.3 ps
     - ``dsp_clk`` forwarded to the encoder, ``scan_clk`` in shift mode
   * - ``hclk``
     - ``hclk`` (in)
     - 2,500 ps
     - fabric clock, 400 MHz or slower, asynchronous to ``dsp_clk``
   * - ``scan_clk``
     - ``scan_clk`` (in)
     - 10,000 ps
     - shift mode only

``phy_refclk`` must run whenever the block is in use or in reset, because ``dsp_clk``
comes from it. Every clock takes 30 ps of setup and 10 ps of hold uncertainty.

Speed grades
~~~~~~~~~~~~

One layout serves two speed grades. It is built and signed off at 1.171875 GHz
(853.3 ps, 56.25 GBd a lane), and the same layout is timed at 1.107 GHz (903.3 ps,
53.1 GBd). Only the period of ``phy_refclk``, ``dsp_clk`` and ``enc_clk`` differs.
The latency stays 6 cycles, the port budgets of ingress and AHB-Lite are the same, and
the PHY's windows are the same in ps. The block's constraints take the period in ps from
the environment variable ``DSP_PERIOD_PS`` and default to 853.3. Partition port budgets
gives every figure that follows the period at both grades, and ``CAL_DELAY`` needs its
own setting at each grade (CAL_DELAY at each speed grade).

.. list-table:: Power at the workload (TT), layout built at 853.3 ps (release 1.5, commit dba4cea)
   :header-rows: 1

   * - Grade
     - Block
     - Each lane
     - Top's own cells
   * - 1.171875 GHz (853.3 ps)
     - 193.8 mW
     - 24.59 mW
     - 4.066 mW
   * - 1.107 GHz (903.3 ps)
     - 189.3 mW
     - 23.74 mW
     - 3.854 mW

Both rows include the PHY's 60 mW, and each SRAM at its Liberty's own power plus the 3 mW that
the limits add to each. The 853.3 ps row is the release run of release 1.5's layouts; the 903.3 ps
row is ``make signoff-base-grade`` on the same layouts, whose top run counts each lane with the
power of the lane's own run at that grade. The IR drop of the top at 903.3 ps is 1.503% on VDD and
1.488% on VSS (1.555% and 1.534% at 853.3 ps). The figures of release 1.4 under Supplies are those
of its own layout at 1.107 GHz.

Constraints at chip level
~~~~~~~~~~~~~~~~~~~~~~~~~

The block's constraints define a clock ``phy_refclk`` on the port ``phy_refclk``, which
times the PHY's own checks (its views give them against ``ref_clk``). They generate
``dsp_clk`` from it, divided by 1, at ``u_phy/dsp_clk``, and ``enc_clk`` from ``dsp_clk``
at the port ``enc_clk``. A chip-level SDC should do the same:

- define the chip's reference clock where it is made and let it reach ``phy_refclk``,
- generate ``dsp_clk`` at the PHY's ``dsp_clk`` pin inside the block (``<block>/u_phy/dsp_clk``,
  master clock the reference, divided by 1),
- generate ``enc_clk`` at the block's ``enc_clk`` port from that ``dsp_clk``, and clock
  the encoder's registers from it.

A reference clock carried through the PHY's ``ref_clk`` to ``dsp_clk`` arc as one clock
would make the timer end the common part of every ``dsp_clk`` path at ``ref_clk``. It
would then remove no pessimism of the 300 to 450 ps of tree below the PHY's pin. With
``dsp_clk`` generated at the pin, sign-off credited 33 to 38 ps of hold on the same
functional paths at FF (Top hold by path class).

The block's input and output delays on the ingress and AHB-Lite ports stand in for the
encoder and the fabric. At chip level those paths are timed as they stand and the
block's port delays are dropped. ``hclk`` stays asynchronous to ``dsp_clk`` and
``phy_refclk``, and every crossing keeps the block's one-period bound.

Encoder clock
-------------

The block's clock comes from the PHY, so the encoder must run on it too. ``enc_clk`` is
a branch of the top's tree after the ``dsp_clk`` mux and leaves the block when the
ingress registers see the same edge. The constraints time its edge against an ingress
register near the middle of the die and hold it within 30 ps of that register beyond the
uncertainty.

.. list-table:: Edge times after the PHY's ``dsp_clk`` pin (top flow report, commit ef934e4)
   :header-rows: 1

   * - Corner
     - Ingress registers, mean
     - ``enc_clk`` at the port
   * - SS
     - 326.7 ps
     - 335.2 ps
   * - FF
     - 204.5 ps
     - 214.9 ps

The ingress budget counts from the mean arrival at the ingress registers. It allows at
most 360 ps at SS and at least 0 ps at FF for everything on the encoder's side:

- the encoder's own clock tree from the ``enc_clk`` pin to the registers that drive
  ``in_l<l>_data``, ``in_l<l>_valid`` and ``in_sof``,
- their clock-to-output,
- the wire to our pins.

Since ``enc_clk`` leaves 8.5 ps after the ingress mean at SS, these three must take at
most 351.5 ps together there. At FF it leaves 10.4 ps after the mean, so any real path
meets the hold side. The encoder's launching registers should sit close to the
``enc_clk`` pin with a short, balanced tree. An encoder whose tree is longer would need
an earlier tap of the clock, which the block does not offer. In shift mode ``enc_clk``
carries ``scan_clk``.

Supplies
--------

- VDD and VSS are the core supply, on the block's M9 straps, 1.6 um wide at
  x = 5.4 + 10.8 k um, alternately VDD (5.4, 27.0, ...) and VSS (16.2, 37.8, ...).
- The block was analysed fed from bumps on two lattices of 43.2 um, 60 sites a rail:
  VDD at (27.0 + 43.2 i, 10.8 + 43.2 j) um and VSS at (16.2 + 43.2 i, 32.4 + 43.2 j) um,
  i = 0 to 9 and j = 0 to 5. Each bump is a 16 um pad over an M9 strap of its rail. A
  chip grid that feeds the block more sparsely must make up the difference above M9.
- The PHY draws 60 mW from VDD, 3.75 mW through each of its 16 segment drivers' supply
  pins (PHY views, Supply), and each of the 13 SRAMs is taken at 3 mW on top of its own
  Liberty power. The rest comes from the workload. In release 1.4 (commit 39c899f) the block
  draws 190.5 mW at the workload (TT): 3.7 mW in the top's cells, 30.5 mW in its five SRAMs,
  60 mW in the PHY and 24.1 mW in each lane, of which 11.9 mW in its cells and 12.2 mW in its two
  SRAMs (release 1.3: 203.0 mW, 27.2 mW a lane). Flat timing and IR drop gives the figures of
  release 1.1. Sign-off's IR drop of the top is 1.50% on VDD and 1.49% on VSS, and the drop
  summed over both levels at a lane 0.64% and 0.62% (``make ir-levels``).
- AVDD and AVSS are the PHY's analog supply. They are the PHY's M9 bars, brought out
  unchanged as pins of the block, 1.6 um wide over the PHY's full height at die
  x = 10.8 m um (AVDD for m = 2, 6, ... 38, AVSS for m = 4, 8, ... 36). They must be fed
  from the chip's analog bumps above them and never joined to VDD or VSS, on the block or
  anywhere on the chip.

Resets
------

``dsp_rst_n`` and ``hresetn`` are asynchronous and active low, and each resets only its
own domain. They may be applied alone and in either order, and a low pulse of any length
resets the whole domain. The interface specification (Resets) gives the cycle counts.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it does
     - After release
   * - ``dsp_rst_n``
     - Drive codes go to 0, every lane codes with the default map, registers take their
       reset values, a calibration run stops. The map sets, capture entries,
       accumulators and sample buffer keep their contents. AHB-Lite transfers get ERROR,
       except reads of ``SLAVE_STATUS``.
     - The ``dsp_clk`` logic acts again from the fourth ``dsp_clk`` edge after release,
       in all lanes at once, and ingress words from that edge on are coded.
       ``dsp_ready`` rises four ``hclk`` edges later.
   * - ``hresetn``
     - The slave is reset and the engine abandons its service. A transfer in flight may or
       may not take effect. Nothing else in the ``dsp_clk`` domain is reset.
     - A transfer in the first cycle after release is held with wait states and then
       served.

``dsp_rst_n`` acts only while ``dsp_clk`` runs, so ``phy_refclk`` must run during it.
After ``dsp_rst_n`` firmware should poll ``SLAVE_STATUS`` until ``dsp_ready`` is 1.
``hresetn`` should be released synchronously to ``hclk``, as AHB-Lite expects. In
``test_mode`` the reset synchronizers pass both ports straight through.

Scan
----

Shift mode holds ``test_mode`` and ``scan_en`` at 1 and shifts all 20 chains at 100 MHz
on ``scan_clk``, chain c from ``scan_in[c]`` to ``scan_out[c]``. In functional mode
both are held at 0. Functional and shift are the only modes that the block is timed in.

.. list-table::
   :header-rows: 1

   * - Chains
     - Where
     - Tree
     - Flops a chain
   * - 4l to 4l + 3
     - ``u_lane<l>``
     - ``dsp_clk``
     - 1,124, 1,125, 1,124, 1,125
   * - 16, 17, 18
     - top
     - ``dsp_clk``
     - 541, 541, 542
   * - 19
     - top
     - ``hclk``
     - 104

- The synchronizer flops are not scanned.
- The kit's scan flop has only an inverted output, so a chain may invert. Each chain's
  polarity comes from the stitched netlist of the hand-off.
- In shift mode the tester drives and strobes every port on ``scan_clk``. The scan ports
  and the functional ports have 3.0 ns of input and output delay at most and 0 ns at
  least, counted from the mean arrival of ``scan_clk`` at the port registers, with
  ``BUFx4_ASAP7_75t_R`` drivers and 4 fF loads. ``dsp_rst_n`` and ``hresetn`` are bounded
  to one ``scan_clk`` period.
- In test mode both clock muxes pass ``scan_clk``. The ``dsp_clk`` tree is some 260 ps
  longer than the ``hclk`` tree, so 12 to 13 delay buffers ahead of the ``hclk`` mux's
  ``scan_clk`` input bring the two trees within 10 ps of each other at SS. Paths
  between the trees and the tester's port timing then need no more hold delay than paths
  inside one tree.
- ``phy_refclk`` may keep running during shift. The PHY then takes whatever the drive
  registers hold, which does it no harm.

Spare cells and decoupling capacitance
--------------------------------------

Both levels carry spare cells for a later fix made in metal only (plan, Spare cells). Each
group holds flops, NAND2, NOR2, AOI22, OAI22, inverters, a buffer, an XOR2, an AO22 as a 2:1
mux and the tie cells that drive the group's inputs. The instances are named
``spare_<group>_<kind>_<n>``, their outputs are open, and the spare flops are clocked from a leaf
of the level's tree. doc/spares/dpd_lane.csv and doc/spares/dpd_top.csv list every spare of the
release with its kind, cell, centre, orientation, clock net and whether it is free, as
``make spare-list`` writes them from the routed databases (release 1.4, 39c899f, whose
``make signoff`` found the lists equal to its databases: 720 spares in a lane and 864 at the top,
all free), and ``make spare-list-check`` fails
where a database no longer matches its list. In a lane the names are those of each instance of
``dpd_lane``. ``make spare-nearest SPARE_X=x SPARE_Y=y SPARE_KIND=kind`` prints the free spares
of a kind nearest a point at each level, which is where a fix starts.

Every free site of both levels, but for a 1 um halo round each spare, holds the kit's decap
cells, 86.0 pF in each lane and 438.6 pF at the top in release 1.4 (39c899f;
runs/release-1.4.rst). Release 1.4 cut a lane's cells to 11.9 mW at the workload, so a lane
would need about 550 pF to carry a step from idle to its workload by itself within 4% of droop,
and holds a sixth of that (plan, Decoupling capacitance). The rest of a step's first charge must come from the
chip's supply network and package.

Interface revision 2
--------------------

Release 1.3 made interface revision 2 in metal only on the top of release 1.2 (plan,
Functional ECO of release 1.3). From release 1.4 it is in the sources, and both levels are laid
out anew from them. Firmware tells the two revisions apart by ``ID``.

.. list-table::
   :header-rows: 1

   * - Register
     - Revision 1 (releases 1.0 to 1.2)
     - Revision 2 (release 1.3 on)
   * - ``ID`` (0x0000)
     - 0x4450_0001
     - 0x4450_0002
   * - ``CAL_SAT`` (0x001C)
     - [3:0] accumulator saturated, [7:4] read 0
     - [3:0] as before, [7:4] bit 4 + l set when lane l's capture wrote an entry without
       valid, RW1C

- A calibration window whose capture held a cycle without valid sets that lane's bit, since
  such a cycle enters the correlation as 48 zero symbols. Firmware that finds a bit set
  should clear it and repeat the windows of that run.
- The bit counts only the 256 captured cycles, and ``dsp_rst_n`` clears it
  (interface specification, Capture without valid).

CAL_DELAY at each speed grade
-----------------------------

``CAL_DELAY`` counts ``dsp_clk`` edges from the edge at which the PHY takes a cycle's
drive codes to the edge after which it drives the photodiode sample that measured them
(interface specification, Stamping). The sequencer adds its fixed term of 9 edges
(``STAMP_FIXED``) itself, so the setting holds only what lies outside the block, in two
parts that behave differently when the period changes:

- the PHY's own latency, N_PHY edges, a whole number at either grade (Transmit PHY
  views, Latency),
- the optics delay t_opt from the modulator to the tap photodiode, a fixed time.

At a period T the setting is therefore::

    CAL_DELAY = N_PHY + round(t_opt / T)

with t_opt / T rounded to the nearest edge. Firmware must compute the setting for the
grade in use and never scale the setting of one grade by the ratio of the periods.
Scaling treats N_PHY as a time. With 30 edges in the PHY and 2 ns of optics the setting
is 32 at both grades, while 32 x 903.3 / 853.3 = 33.9 rounds to 34, so every sample would
be stamped two window cycles early and added into an unrelated context (Design review, R3 and G5).

.. list-table:: ``CAL_DELAY`` for N_PHY = 30 edges
   :header-rows: 1

   * - t_opt
     - t_opt / T at 903.3 ps
     - ``CAL_DELAY`` at 903.3 ps
     - t_opt / T at 853.3 ps
     - ``CAL_DELAY`` at 853.3 ps
   * - 0 ns
     - 0
     - 30
     - 0
     - 30
   * - 0.5 ns
     - 0.554
     - 31
     - 0.586
     - 31
   * - 1.0 ns
     - 1.107
     - 31
     - 1.172
     - 31
   * - 1.5 ns
     - 1.661
     - 32
     - 1.758
     - 32
   * - 2.0 ns
     - 2.214
     - 32
     - 2.344
     - 32
   * - 2.5 ns
     - 2.768
     - 33
     - 2.930
     - 33
   * - 3.0 ns
     - 3.321
     - 33
     - 3.516
     - 34
   * - 3.5 ns
     - 3.875
     - 34
     - 4.102
     - 34
   * - 4.0 ns
     - 4.428
     - 34
     - 4.688
     - 35
   * - 4.5 ns
     - 4.982
     - 35
     - 5.274
     - 35
   * - 5.0 ns
     - 5.535
     - 36
     - 5.860
     - 36

For another N_PHY the settings shift by the difference. At 3.0 and 4.0 ns of optics the
two grades need settings one edge apart. Where t_opt / T lies close to a half edge, the
optics delay must be known more closely than its distance from that half edge before
the rounding can be trusted. For example, 3.0 ns at 853.3 ps is 3.516 edges, only
13.45 ps (3,000 - 3.5 x 853.3) past the half edge.

Hand-off views
--------------

``make handoff`` makes every view below from the last databases of both levels into
``build/handoff``, with ``MANIFEST.txt``, which records the commit, the hashes of the
databases and of their logs, and the hash and origin of every file. ``make
handoff-check`` holds the manifest against the folder and the databases, makes the
lane's abstract, both levels' SS timing models and the top's SS parasitics again to
compare, and checks the pin sides and obstructions of the top's abstract and the ports
of its timing models. The manifest gives the paths of the databases, logs and outputs
relative to its own folder, so the check also holds where the folder and the workspace
are copied together, and a line with an absolute path fails it.

.. list-table::
   :header-rows: 1

   * - Folder
     - Files
     - Contents
   * - ``dpd_top``
     - ``dpd_top.gds``
     - the block, with the lane's layout merged into each of ``u_lane0`` to ``u_lane3``
   * - ``dpd_top``
     - ``dpd_top.lef``
     - the block's abstract with its pins, supply pins and obstructions
   * - ``dpd_top``
     - ``dpd_top.v``
     - the top's routed netlist, with the lanes as instances of ``dpd_lane``
   * - ``dpd_top``
     - ``dpd_top_ss.lib``, ``dpd_top_tt.lib``, ``dpd_top_ff.lib``
     - boundary timing models of functional mode
   * - ``dpd_top``
     - ``dpd_top_ss.spef``, ``dpd_top_tt.spef``, ``dpd_top_ff.spef``
     - the top's extracted parasitics
   * - ``dpd_top``
     - ``dpd_top_func.sdc``, ``dpd_top_shift.sdc``
     - the constraints of each mode as the timer read them
   * - ``dpd_lane``
     - the same set, ``dpd_lane.*``
     - the lane's GDS, abstract, netlist, models, parasitics and constraints, the
       parasitics read once for each lane instance
   * - ``dpd_txphy``
     - ``dpd_txphy.lef``, ``dpd_txphy_ss.lib``, ``dpd_txphy_tt.lib``,
       ``dpd_txphy_ff.lib``
     - the PHY views that both levels were built and timed against

Notes on the views:

- The SRAMs and the PHY have no layout in the GDS. They stand as their cells, to be
  filled in from the macros' own GDS at chip level.
- The kit's extraction rules hold one model, so each corner's SPEF carries the same
  resistance and capacitance.
- The top's timing models give the timing at its ports as built, budget and slack
  together. The port budgets themselves travel in the SDC of each mode, with the
  reference register of each.
- The PHY views are ours, and Transmit PHY views (Assumptions for the analog team) lists
  what the analog team must confirm. Figures that rest on them are estimates until it
  does.
- Both levels are signed off: the whole sign-off of the lane and of the top each give
  SIGNOFF PASS on the layout of commit ce76f2b, with no pending row. The figures are in
  Flat timing and IR drop.
