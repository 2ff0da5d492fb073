Zastrugi-DPD plan
=================

Zastrugi-DPD is the transmit predistorter of a 400G-DR4 optical transmitter. Each of
its four lanes drives a traveling-wave modulator with four electrode segments. Every
cycle a lane takes 48 PAM4 symbols from the FEC encoder and gives the transmit PHY one
4-bit drive code per symbol per segment, 768 bits a lane and 3,072 in all. The PHY is
part of the block. It sources the DSP clock, 1.107 GHz (903.3 ps), and the block is
built in ASAP7. A calibration correlator measures the modulator's response in the
background and never stalls the symbols.

This plan gives the structure, the floorplan and the clocking. The behaviour at the
ports and registers is specified in the interface specification, and the PHY's pins
and timing in PHY views and assumptions.

Levels
------

We harden one lane partition and place it four times under a flat top that also holds
the PHY.

.. list-table::
   :header-rows: 1
   :widths: 10 12 16 14 48

   * - Level
     - Module
     - Instances
     - Own cells, routed
     - Macros
   * - top
     - ``dpd_top``
     - 1
     - 10,858 (4,603 synthesized)
     - four accumulator SRAMs (``fakeram_256x64``), the sample buffer
       (``fakeram7_256x32``) and the PHY ``u_phy`` (``dpd_txphy``)
   * - partition
     - ``dpd_lane``
     - ``u_lane0`` to ``u_lane3``
     - 23,121 each (19,568 synthesized)
     - map-set SRAM (``fakeram7_64x256``) and capture SRAM (``fakeram_256x128``)

The function is complete, so the figures are those of the routed layout (Top hold by path
class). The first estimate of the top, 13,000 cells, assumed more logic than the top
synthesized to; about 1,400 of its routed cells are hold delay, most of it on the input
ports. In all 103,342 standard cells, 13 SRAMs and the PHY are placed (flat timing's
count).

The number of map entries per segment (``MAP_ENTRIES``) moves the partition's size most.
The requirements planned 12 and allow 8 to 16, so we synthesized the lane at each
allowed value at the slow corner, with registers kept (Lane trial synthesis and the
number of map entries):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``MAP_ENTRIES``
     - Cells
     - Registers
     - Area (um2)
   * - 8
     - 15,343
     - 3,810
     - 5,195
   * - 12
     - 17,509
     - 4,178
     - 5,559
   * - 16
     - 19,568
     - 4,498
     - 5,896

Sixteen entries come nearest the partition estimate of 23,000 cells, so ``MAP_ENTRIES``
is 16. Each code is then indexed by its symbol and the previous symbol itself, as
index = 4 x symbol + previous symbol. Synthesis must keep registers, because the four
copies of the active map are equal from reset and would otherwise be merged into one
that feeds all 48 lookups.

Symbol pipeline
---------------

Every stage is one register and nothing stalls. We count rising ``dsp_clk`` edges from
the edge E0 at which the top's ingress register takes a word.

.. list-table::
   :header-rows: 1
   :widths: 8 22 10 60

   * - Edge
     - Register
     - Level
     - Work in front of it
   * - E0
     - ingress
     - top
     - none, one group of registers over each lane
   * - E1
     - lane input
     - lane
     - a cycle without valid enters as 48 zero symbols
   * - E2
     - index
     - lane
     - none; the 48 symbols and the last symbol of the cycle before (98 bits)
   * - E3
     - lookup input
     - lane
     - none, the same 98 bits a cycle later
   * - E4
     - codes
     - lane
     - index of each of the 48 positions from its symbol and the one before, and 192 lookups
       in the active map, held in four copies of 12 positions each
   * - E5
     - drive
     - lane
     - each segment's codes delayed by 0 to 7 symbols; placed in the partition's bottom rows
   * - E6
     - PHY capture
     - PHY
     - the PHY takes the codes launched at E5

The PHY takes the codes that are present just before each ``dsp_clk`` edge, that is the
value that the drive register launched on the edge before. The latency from ingress to
PHY is therefore exactly 6 edges in every lane, against a limit of 7 and with no spread
between lanes. The behavioural PHY model follows the same rule, so that a
zero-delay simulation counts the same edges as the silicon. Calibration aligns samples
to symbols by this latency, which is fixed by construction.

We look up before delaying, so every symbol of a frame is coded with one map set on all
four segments, whatever their delays. The delay keeps the last 7 codes of each segment from
the previous cycle.

Up to release 1.3 the index, the codes and the delayed codes each had a register (E2 to E4:
192, 768 and 768 bits). An index takes twice the bits of its symbol, and the codes were held
twice, so release 1.4 carries the symbols to the lookup instead and delays the codes straight
into the drive register: 764 fewer registers, which load in nearly every cycle (Power recovery
of release 1.4). The edges at the ports are unchanged. The lookup now works a stage later, so the
active copies load the new set a cycle after the swap is decided, from the shadow map as it stood
then, and the map store keeps the shadow map that a fetch in the swap cycle replaces.

Each map bit feeds 48 lookups. Holding the active map in four copies cuts that to 12
lookups a copy, and lets each copy sit beside the positions it serves.

Lane ports
----------

The top drives every lane control port from a register and takes every answer into a
register. The lane's own behaviour at these ports is as follows.

- ``cfg_req`` is a one-cycle strobe with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``.
  The lane answers each request with a one-cycle ``cfg_ack`` and ``cfg_rdata`` (0 for a
  write), and the top sends one request at a time. ``cfg_addr[11:10]`` selects the lane
  registers (00, index in [3:0]), the map-set words (01, set x 8 + word in [8:0]) or the
  capture words (1x, entry x 4 + word in [9:0]).
- Lane register indexes 5 to 15 read 0 and ignore writes, and a capture write is
  acknowledged and has no effect. ``MAP_ACTIVE`` reads 0x100 after reset. A ``MAP_NEXT``
  write is acknowledged once the shadow register holds the set.
- An armed swap is decided as the ``sym_sof`` cycle enters the index stage (E2), from the
  shadow register as it stands then, so the lookup of that cycle uses the new set.
  ``SEG_DELAY`` is taken as the same cycle enters the lookup input (E3), and applies from
  that cycle's codes on.
- ``cap_start`` is a one-cycle pulse with ``cap_window``. Window cycle 0 is the word that
  the lane input register takes at the edge after the lane registers ``cap_start``, and
  the lane then writes 256 consecutive cycles. A ``cap_start`` during a window restarts
  it.
- ``ctx_req`` is a one-cycle pulse with ``ctx_addr`` and ``ctx_pos``. ``ctx_valid``
  follows it by 3 cycles, with ``ctx_data``. A request that meets a capture window, or
  whose ``ctx_pos`` is above 47, is answered with 0.
- The capture SRAM serves capture writes first and context reads next, and a capture
  read on the ``cfg`` bus waits for a free cycle.
- ``cal_sample`` and ``cal_valid`` are ``phy_pd`` and ``phy_pd_valid`` one register later.

Clocking
--------

Clock structure
~~~~~~~~~~~~~~~

- The PHY makes ``dsp_clk`` from ``ref_clk`` (top port ``phy_refclk``) and drives it from
  the middle of its north face, at die (219.948, 60) um. The constraints define a clock
  on ``phy_refclk``, which times the PHY's own checks, and generate ``dsp_clk`` from it at
  the PHY's ``dsp_clk`` pin through the PHY's fixed 100 ps arc. Our figures count from
  that pin. Carried through the PHY as one clock, the timer ended the common part of
  every ``dsp_clk`` path at ``ref_clk``, the reference of the PHY's checks, and removed no
  pessimism of the tree below it (Top hold by path class).
- ``u_dsp_clk_mux`` sits beside that pin, just above the halo. In ``test_mode`` it
  passes ``scan_clk``. Both clock muxes are built from fixed library cells, an inverter
  and an AO22, so that case analysis on ``test_mode`` blocks the unused clock. A mux
  that synthesis maps freely can come out with a consensus term that passes both
  clocks (Clock mux mapped with a consensus term).
- A balanced pre-tree, placed by hand in the 9.76 um strip between the halo and the
  partitions, runs from the mux to each lane's ``clk`` pin (middle of its south edge)
  and up the middle channel, between ``u_lane1`` and ``u_lane2``, to the top strip. The
  PHY's pin lies in line with that channel (219.948 against its centre at 219.856), so
  the trunk rises straight.
- Each lane's tree is built in the lane's run. The top's tree starts where the trunk
  enters the top strip and is balanced to the lanes' register arrivals as their timing
  views give them.
- ``enc_clk`` is a branch of the top tree after the mux, brought to the middle of the
  north edge. Its edge leaves the block when the ingress registers see theirs, so the
  FEC encoder runs on the same clock as our ingress (see the integration notes).
- ``hclk`` enters on the north edge, passes ``u_hclk_mux`` and clocks only the AHB slave
  and its synchronizers, in the middle of the top strip. It is asynchronous to
  ``dsp_clk``.
- ``scan_clk`` enters on the west edge and reaches both muxes. In shift mode it clocks
  every scanned register of both trees, and ``enc_clk`` carries it too. The ``dsp_clk``
  tree is some 260 ps longer than the ``hclk`` tree, so 12 to 13 buffers ahead of the
  ``hclk`` mux's ``scan_clk`` input bring the two trees within 10 ps of each other at SS
  in test mode. Paths between the trees and the tester's port timing then need no more
  hold delay than those inside one tree.

Clock latency targets, each measured at SS from the PHY's ``dsp_clk`` pin and met by the
flow's own feedback, so that a new placement does not move them:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Point
     - Target
     - How it is held
   * - each lane's ``clk`` pin
     - 60 ps (FF) to 150 ps (SS)
     - fixed SLVT pre-tree, placed by hand
   * - mean of the top's ``dsp_clk`` registers
     - the lanes' mean register arrival, within 12 ps
     - LVT tree, then 22 ps delay steps on the trunk until within 12 ps
   * - mean of the ingress registers
     - within 5% of the period (42.7 ps at 853.3 ps) of the top's mean
     - a delay buffer on each ingress leaf
   * - ``hclk`` tree in test mode
     - the top's ``dsp_clk`` registers, within 13 ps
     - 25 ps delay steps ahead of the ``hclk`` mux's ``scan_clk`` input

The tree under the trunk's head moved its mean by about 40 ps between placements
(341 to 417 ps). In the three placements built with these steps, the trunk took two delay
steps each and the top's registers ended 3.0 ps later to 6.9 ps earlier than the lanes'
mean at SS, and the hclk tree 7.7 ps later to 9.7 ps earlier than the dsp_clk registers
in test mode. The routed top of the committed layout has its registers 0.3 ps from the
lanes' mean at SS and 7.9 ps later at FF.

PHY window
~~~~~~~~~~

The PHY captures 180 ps after each edge at its pin, with 45 ps setup and 20 ps hold,
and we add our uncertainty of 30 ps for setup and 10 ps for hold. A drive code
launched on edge N must therefore:

- arrive at the PHY pin at most 903.3 + 180 - 45 - 30 = 1,008.3 ps after edge N, at SS,
- change no earlier than 180 + 20 + 10 = 210 ps after edge N, at FF.

The lane's constraints take the pre-tree to reach each lane's ``clk`` pin 60 ps (FF) to
150 ps (SS) after the PHY's ``dsp_clk`` pin. The lane's own tree reaches its drive
registers 227.5 to 237.3 ps after the ``clk`` pin at SS and 121.7 to 130.0 ps after it at FF
(Lane at 16 map entries, placement to GDS). The drive registers therefore see the edge
at most 150 + 237.3 = 387.3 ps after the PHY's pin at SS and at least 60 + 121.7 = 181.7 ps
after it at FF. The pre-tree's upper bound binds setup at SS and its lower bound binds
hold at FF. The lane's constraints turn this into output delays against its ``clk`` pin
(Partition port budgets), and the routed lane of commit ef934e4 meets them with +202.5 ps
of setup slack at SS and +24.2 ps of hold slack at FF at its PHY pins (lane whole sign-off).

The photodiode samples switch 150 ps after the PHY's pin, that is 0 to 90 ps after the
lane's ``clk`` pin, before the lane's sample registers see the same edge at either
corner. Their 13 inputs a lane are repaired for hold in the lane's input path, and
still have most of the cycle for setup.

Insertion budget
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - From the PHY's ``dsp_clk`` pin
     - SS
     - FF
   * - to each lane's ``clk`` pin (pre-tree)
     - at most 150 ps
     - at least 60 ps
   * - from a lane's ``clk`` pin to its drive registers (measured)
     - 227.5 to 237.3 ps
     - 121.7 to 130.0 ps
   * - to any ``dsp_clk`` register
     - at most 600 ps (limit)
     -

The drive registers' arrival of at most 387.3 ps at SS is well under the limit of 600 ps.
The pre-tree must keep to both of its bounds, because the lane's drive outputs were
closed against them and are not repaired at the top. Its upper bound leaves about 110 ps
for some 160 um of wire behind the mux, so the pre-tree buffers and the ``dsp_clk`` mux
are SLVT cells. The top's own tree is balanced to the lanes' mean register arrival, and
sign-off holds the registers at ports within 5% of the period (42.7 ps at 853.3 ps) of their level's
mean arrival.

Floorplan
---------

Placement grid
~~~~~~~~~~~~~~

Every partition and macro origin is snapped so that its tracks and sites coincide with
the die's:

- x on multiples of 0.432 um, the least common multiple of the site (0.054), M1 and M3
  (0.036) and M5 (0.048),
- y on multiples of 8.64 um, the least common multiple of the rows (0.27), M4 (0.048)
  and M6 (0.064).

The lanes stand over PHY lane groups that are nominally 105 um apart, but 105 um is
2,187.5 M5 pitches. A lane at 105 um from the last would sit half an M5 track off the
die's grid, and none of its 768 drive pins could drop straight onto the PHY. With the
snap, the lanes stand 243 x 0.432 = 104.976 um apart, and the PHY's pin groups follow
them, drifting by 24 nm a lane from the nominal pitch (PHY views and assumptions).

Sizes and origins
~~~~~~~~~~~~~~~~~

- The die is 440 um wide, to match the PHY's 420 um with 10 um at each side.
- The PHY is placed R0 at x = round(10 / 0.432) x 0.432 = 9.936 um, y = 0. Its 8 um halo
  takes no cells, so the halo ends at y = 68 um.
- The partitions' bottom edge is the first multiple of 8.64 um at least 4 um above the
  halo, 9 x 8.64 = 77.76 um. The 9.76 um strip below them (36 rows) holds the pre-tree
  buffers and the clock mux.
- A partition is 98 um wide. Its x origin is 13.5 + 105 l um snapped to the grid, which
  centres it over its PHY lane group. The channels between partitions are
  104.976 - 98 = 6.976 um, within the 12 um allowed, and the die's side margins are
  13.392 um (west) and 13.68 um (east).
- The partition's height is set at RTL freeze from 52% utilization of its core by cells,
  taps and SRAMs. At RTL freeze the routed lane, then 130 um tall, took 6,742 um2 of
  cells, taps and SRAMs (the two SRAMs 1,556 + 1,404 = 2,961 um2). At 52% its core is
  6,742 / 0.52 = 12,965 um2, which over the core's 97.86 um width is 132.49 um of rows,
  so the partition is 133.65 um tall (495 row heights of 0.27 um) and the die
  267.65 um at most.
- Its rows start three row heights above the south edge and end two below the north
  edge, so that the ends of the M5 supply straps stand clear of the pins on both edges
  (with one row at the north edge a strap end stood 0.056 um from the pins). That leaves
  490 rows, a core of 97.86 x 132.3 um = 12,947 um2 as the floorplan check counts it
  (12,960 um2 with the core's full width of 97.956 um).
- Laid out at 98 x 133.65 um, the routed lane of release 1.3 filled 52.0% of its core
  (6,734 um2) and the placed lane 51.3% (6,643 um2). Placement ends with 1.4% (at 133.65 um)
  to 2.0% (at 130 um) less cell area than routing.
- Release 1.4 keeps the outline. Its narrower pipeline (Power recovery of release 1.4) fills
  50.4% of the core routed (6,529 um2) and 49.5% placed (6,412 um2), so the floorplan check
  holds the routed lane to 49.9 to 50.9% and the placed lane to 50.9 / 1.014 = 50.2% down to
  49.9 / 1.020 = 48.9%.
- The top strip above the partitions holds SRAMs 42 um tall. The lanes end at
  211.41 um. The SRAM row stands 8.24 um above them, on the M4 pitch that its pins use,
  at 4,576 x 0.048 = 219.648 um, leaving the 8.24 um channel for the buses that run east
  and west, and ends at 261.648 um. A 6 um band to the north edge takes the pins. The
  die is therefore 267.648 um tall (117,765 um2), and the floorplan script derives it
  from the partition's height.

.. list-table:: Origins (die coordinates, um)
   :header-rows: 1
   :widths: 30 22 22 26

   * - Instance
     - Origin
     - Size
     - Orientation
   * - PHY ``u_phy``
     - (9.936, 0)
     - 420 x 60
     - R0
   * - ``u_lane0``
     - (13.392, 77.76)
     - 98 x 133.65
     - R0
   * - ``u_lane1``
     - (118.368, 77.76)
     - 98 x 133.65
     - R0
   * - ``u_lane2``
     - (223.344, 77.76)
     - 98 x 133.65
     - R0
   * - ``u_lane3``
     - (328.320, 77.76)
     - 98 x 133.65
     - R0
   * - accumulator SRAM, lane 0
     - (92.448, 219.648)
     - 16.72 x 42
     - MY
   * - accumulator SRAM, lane 1
     - (178.416, 219.648)
     - 16.72 x 42
     - MY
   * - accumulator SRAM, lane 2
     - (243.216, 219.648)
     - 16.72 x 42
     - R0
   * - accumulator SRAM, lane 3
     - (330.480, 219.648)
     - 16.72 x 42
     - R0
   * - sample buffer
     - (216.0, 219.648)
     - 8.36 x 42
     - R0

The top's SRAMs face their pins (M4, on the west edge in R0) towards the middle, where
the correlator sits. They stand clear of the columns over each lane's middle, where the
ingress wires come down.

Inside a partition
~~~~~~~~~~~~~~~~~~

.. list-table:: Lane macros (lane coordinates, um)
   :header-rows: 1
   :widths: 30 22 22 26

   * - Macro
     - Origin
     - Size
     - Orientation
   * - map-set SRAM, north-west
     - (0, 77.76)
     - 33.25 x 46.8
     - MY
   * - capture SRAM, north-east
     - (81.216, 43.2)
     - 16.72 x 84
     - R0

- Both SRAMs face their pins towards the middle. Between them is a column about 44 um
  wide. There are about 78 um of full width below the map SRAM and a band of about
  42 um below the capture SRAM.
- The datapath runs north to south down the middle. The lookup, segment delay and
  drive registers (768 flops each, about 2,400 with the delay history) fill the bottom
  band with their muxes.
- The drive registers take the bottom rows, each under its ``phy_drv`` pin.

Pins
~~~~

.. list-table:: Lane pins
   :header-rows: 1
   :widths: 10 8 40 42

   * - Edge
     - Layer
     - Ports
     - Place
   * - south
     - M5
     - ``phy_trim[23:0]``, ``phy_drv[767:0]``, ``phy_pd[11:0]``, ``phy_pd_valid``
     - one row, 0.096 um apart, each pin right over its PHY pin
   * - south
     - M5
     - ``clk``
     - x = 49.02 um, in the gap between drive bits 383 and 384
   * - north
     - M5
     - ``rst_n``, ``sym_*``, ``cfg_*``, ``cap_*``, ``ctx_*``, ``cal_*``
     - one row in that order from west to east, 0.192 um apart, centred in the column
       between the SRAMs
   * - west
     - M4
     - ``scan_in[3:0]``, ``scan_out[3:0]``, ``test_mode``, ``scan_en``
     - between 10 and 74 um above the bottom edge, below the map SRAM

.. list-table:: Top pins
   :header-rows: 1
   :widths: 10 8 40 42

   * - Edge
     - Layer
     - Ports
     - Place
   * - north
     - M5
     - ``in_l<l>_data``, ``in_l<l>_valid``
     - 0.192 um apart, centred over the middle of ``u_lane<l>``
   * - north
     - M5
     - ``enc_clk``
     - x = 219.948 um, over the PHY's clock pin
   * - north
     - M5
     - AHB-Lite inputs with ``hclk`` and ``hresetn``
     - west of ``enc_clk``, 0.192 um apart
   * - north
     - M5
     - ``hrdata``, ``hreadyout``, ``hresp``
     - east of ``enc_clk``, 0.192 um apart
   * - north
     - M5
     - ``in_sof``, ``dsp_rst_n``
     - west of the AHB-Lite inputs
   * - west
     - M6
     - ``phy_refclk``
     - level with the PHY's ``ref_clk`` pin (y = 30.032 um)
   * - west
     - M4
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - from y = 137.772 um up, 0.192 um apart

Every PHY signal pin has a shape on M5 and one on M6, centred on the same track (PHY
views and assumptions). The top's wire from each lane's M5 pin therefore drops straight
onto the PHY pin's M5 shape. The supplies VDD and VSS are the M9 grid under the bump
sites below, and AVDD and AVSS are the PHY's M9 bars.

Partition port budgets
----------------------

Every functional lane input but ``rst_n`` is registered in the lane, and every lane
output comes straight from a flop. ``rst_n`` reaches the synchronous reset of every flop
through a buffer tree. Ports between a lane and the top are therefore register to
register, and each side gets half the period (451.65 ps), counted from the mean clock
arrival at the lane's port registers. The PHY ports take the PHY window instead, counted
from the lane's ``clk`` pin with the pre-tree bounds of the insertion budget (60 ps
early, 150 ps late):

- ``phy_drv`` and ``phy_trim`` output delay, max 45 - 180 + 150 = 15 ps and
  min 60 - (180 + 20) = -140 ps,
- ``phy_pd`` and ``phy_pd_valid`` input delay, max 150 - 60 = 90 ps and
  min 150 - 150 = 0 ps.

Uncertainty (30 ps setup, 10 ps hold) comes on top of these in the constraints. The
lane's sign-off configuration holds the constraints to the same budgets, the PHY ports
against the ``clk`` pin and the others against the mean arrival. Flat timing across both
levels checks them again (Flat timing and IR drop).

.. list-table::
   :header-rows: 1
   :widths: 36 8 18 18 20

   * - Ports
     - Dir
     - Delay max, min
     - Counted from
     - Driver or load
   * - ``sym_data``, ``sym_valid``, ``sym_sof``, ``rst_n``
     - in
     - 451.65, 0 ps
     - mean arrival
     - ``BUFx4_ASAP7_75t_R``
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 451.65, 0 ps
     - mean arrival
     - ``BUFx4_ASAP7_75t_R``
   * - ``cap_start``, ``cap_window``, ``ctx_req``, ``ctx_addr``, ``ctx_pos``
     - in
     - 451.65, 0 ps
     - mean arrival
     - ``BUFx4_ASAP7_75t_R``
   * - ``cfg_ack``, ``cfg_rdata``, ``ctx_valid``, ``ctx_data``, ``cal_sample``,
       ``cal_valid``
     - out
     - 451.65, 0 ps
     - mean arrival
     - 10 fF
   * - ``phy_drv``, ``phy_trim``
     - out
     - 15, -140 ps
     - ``clk`` pin
     - 5 fF
   * - ``phy_pd``, ``phy_pd_valid``
     - in
     - 90, 0 ps
     - ``clk`` pin
     - ``BUFx4_ASAP7_75t_R``
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - in
     - half period, 0
     - mean arrival
     - ``BUFx4_ASAP7_75t_R``
   * - ``scan_out``
     - out
     - half period, 0
     - mean arrival
     - 10 fF
   * - ``clk``
     - in
     -
     -
     - ``BUFx4_ASAP7_75t_R``

The 5 fF on the PHY outputs is the PHY's 1 fF pin and 18 um of M5. The 10 fF on the other
outputs is a top wire of up to 50 um and one register or buffer. The top's ports
have the requirement's budgets (ingress 360 ps, AHB-Lite 1.35 ns, both from the mean
clock arrival), with ``BUFx4_ASAP7_75t_R`` drivers and 4 fF loads.

Routing and power
-----------------

Layers
~~~~~~

- Partitions route on M2 to M6 and the top on M2 to M7.
- The top crosses a partition only on M7 and on the M6 tracks that the partition leaves
  free. The free tracks are every third one of the die's M6 tracks, at
  y = 0.144 + 0.192 j um. Since 8.64 um is 45 of those steps, they fall at the same
  place in all lanes.
- A partition may cover a free track with its M6 supply straps. Its LEF abstract
  obstructs M6 everywhere except the free tracks that stay open, so the top sees them
  exactly.
- Nothing routes over the PHY. Its obstructions cover M1 to M7, and only supply straps
  run on M8 and M9 above it.

Power grid
~~~~~~~~~~

- Partitions have M1 and M2 rails, M5 straps that also join the map and capture SRAMs'
  M4 supply pins, and M6 straps, which are the partition's supply pins. The lanes are
  identical and their origins lie on the 8.64 um grid, so the straps cover the same
  free tracks in all four.
- The top has M1 and M2 rails in its rows, M5 straps over its SRAMs and M6 straps
  over and around them, because M5 reaches M7 only through M6 (both are vertical).
- M7 straps run over the whole die and join the partitions' M6 pins and the top's M6.
- M8 straps, 1.6 um wide, run at y = 2.7 + 10.8 k um (VDD) and y = 8.1 + 10.8 k um
  (VSS). They are carried across the PHY over the M8 pieces of its segment drivers'
  supply pins of the same net, which joins all 32 pins to the grid.
- M9 straps, 1.6 um wide, run at x = 5.4 + 10.8 k um, alternately VDD (5.4, 27.0, ...)
  and VSS (16.2, 37.8, ...), so each rail has a strap every 21.6 um. Over the PHY, each
  of its AVDD and AVSS bars (x = 10.8 m um, m even) stands midway between two of them
  and never joins the core grid.

IR drop
~~~~~~~

The limit is 3% of the supply per rail, analysed at the typical corner (0.7 V), so
21 mV. Drops at the two levels add, so we share it out:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Rail
     - Partition
     - Top
     - Total
   * - VDD
     - 1% (7 mV)
     - 2% (14 mV)
     - 3% (21 mV)
   * - VSS
     - 1% (7 mV)
     - 2% (14 mV)
     - 3% (21 mV)

Each SRAM is taken at 3 mW, which sign-off adds to the SRAM's own Liberty power (3.09 mW),
and the PHY at 60 mW, drawn evenly by its 16 pairs of supply pins, 3.75 mW a pin. The
PHY's 60 mW is counted once, as its macro power in the top's sign-off configuration, and
its Liberty views carry no leakage. The rest comes from the workload's activity. A
partition is fed at its M6 supply pins. The top is fed at bump sites on M9, one lattice
per rail with a pitch of 43.2 um (every other M9 strap of the rail) in each direction:

- VDD at (27.0 + 43.2 i, 10.8 + 43.2 j) um, i = 0 to 9, j = 0 to 5, 60 sites,
- VSS at (16.2 + 43.2 i, 32.4 + 43.2 j) um, i = 0 to 9, j = 0 to 5, 60 sites.

Each site stands on an M9 strap of its rail, and the two lattices interleave, so a VDD
and a VSS site are at least 24.1 um apart. M9 is thin in this kit, so a single
source point would overstate the drop. Each bump is taken as a 16 um square pad, fed at
points 2 um apart along the M9 strap under it. Over the PHY the source points lie on
our straps only, not on the AVDD and AVSS bars.

Threshold voltages
------------------

SLVT cells may be at most 25% of the cells, counted at each level and over the whole
block, without fill, decap and tap cells. Synthesis maps to LVT and RVT only. The lane's
layout reads no SLVT library, so the lane has no SLVT cell. At the top, SLVT is used for
the clock pre-tree and the ``dsp_clk`` mux and may be used in timing repair, and the
top's reports count the SLVT cells of its netlist. A level that goes over is repaired
with LVT instead.

Scan
----

Scan covers every flop except the synchronizers, whose flops have an asynchronous reset
(ASAP7's scan flops have none). Every other flop has a synchronous reset or none. Shift mode
holds ``test_mode`` and ``scan_en`` at 1, and shifts at 100 MHz on ``scan_clk``. The
clock muxes then drive both trees from ``scan_clk``, and the reset synchronizers pass
their ports through.

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 30

   * - Chains
     - Where
     - Tree
     - Flops a chain (routed)
   * - 0 to 15
     - ``u_lane<l>`` has chains 4l to 4l + 3
     - ``dsp_clk``
     - 1,124 or 1,125
   * - 16 to 18
     - top
     - ``dsp_clk``
     - 541, 541, 542
   * - 19
     - top
     - ``hclk``
     - 104

- Chains are stitched by location after a first global placement, and none mixes the
  two trees, so no lockup latch is needed.
- A lane's chains enter and leave on its west edge, and the top carries them to the
  die's west edge.
- The kit's scan flop has only an inverted output, so a chain may invert. The scan shift
  simulation (``make lane-scan-sim``, ``make top-scan-sim``) takes each chain's polarity
  from the stitched netlist and checks every chain end to end.
- The CI floorplan check (``make lane-check``) holds the placed and the routed lane to
  four chains that differ in length by at most two flops.
- Spare flops are on no chain. The four that the functional ECO of release 1.3 uses
  (spare_052_flop_0, spare_053_flop_0, spare_045_flop_0 and spare_039_flop_0, the flags
  ``capture_invalid[3:0]``) stay unscanned, with SE and SI tied low, and the top scan check
  counts them with the spares, apart from the chains.

Timing closure
--------------

Sign-off times both levels in both modes at SS and FF with extracted parasitics and 5%
OCV. The top is timed against the lanes' views, which leave out paths inside the lanes,
so a flat timing script must read both levels' netlists and parasitics together and
check every path across the boundary, the drive outputs against the PHY window above
included. That is ``make flat-timing`` (Flat timing and IR drop).

At commit ef934e4 the lane's whole sign-off gives setup slack of +41.5 ps and hold slack of
+9.1 ps over both modes and all corners, and the top's +103.8 ps and +7.6 ps. Flat timing keeps
+107.0 ps of setup and +10.1 ps of hold (runs/top-signoff-ef934e4.rst). At commit ce76f2b,
whose top differs only in its power grid over the PHY, the top gives +104.4 ps and +7.5 ps
and flat timing +106.7 ps and +10.1 ps (Flat timing and IR drop).

Spare cells
-----------

The next release of the block is to be a functional change made in metal only, on the base
layers of this one. Both levels therefore carry spare cells, placed now without knowing that
change. flow/spares.txt holds the mix, the spacing and the distances below, and
flow/spares.tcl places them in each level's placement stage, once the logic is legalized, in
free sites, so that no cell of the logic moves for them.

Mix
~~~

A spare group holds what a small registered fix would use in that level's own logic: a flop of
each kind that the level uses, the common two-input and complex gates, an inverter, a buffer,
an XOR, a 2:1 mux and the tie cells that drive their inputs. Sizes are the x1 cells that
synthesis picks for most of the design.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Lane group
     - Top group
   * - flop (no reset, scan cell as used throughout)
     - SDFHx1
     - 2 on clk
     - 1 on dsp_clk, in groups inside the register modules
   * - flop with asynchronous reset and set
     - DFFASRHQNx1
     - none used in the lane
     - 1 on dsp_clk, in groups inside the register modules
   * - flop of the AHB slave
     - SDFHx1
     - none
     - 2 on hclk, in groups inside the AHB slave
   * - NAND2, NOR2
     - NAND2x1, NOR2x1
     - 2 each
     - 2 each
   * - AOI22, OAI22
     - AOI22x1, OAI22x1
     - 1 each
     - 1 each
   * - INV, BUF
     - INVx1, BUFx2
     - 2, 1
     - 2, 1
   * - XOR2
     - XOR2x1
     - 1
     - 1
   * - MUX2
     - AO22x1
     - 1
     - 1
   * - tie low, tie high
     - TIELOx1, TIEHIx1
     - 1 each
     - 1 each

The kit has no 2:1 mux cell. Synthesis builds muxes from AO22 with an inverted select, so the
mux2 kind is an AO22x1 and a spare inverter of the same group gives the select's complement.
The lane's flops are all scan cells without reset (its resets are synchronous), so its groups
hold no reset flop. The top's registers all stand in its strip, in the AHB slave, the register
engine, the sequencer, the correlator and the four ingress blocks, so its flops are kept to
groups inside those modules. Its groups in the channels between the lanes and above the PHY,
where only buffers stand, hold gates alone. Spare flops are not stitched into scan chains, and a fix that uses one
leaves that flop outside the chains.

Form
~~~~

- The tie-low cell of a group drives every data input of the group, the tie-high cell every
  active-low set and reset. Outputs are left open.
- Every instance is named ``spare_<group>_<kind>_<n>`` and the tie nets ``spare_<group>_lo``
  and ``spare_<group>_hi``. The gates, ties and nets carry dont_touch from the start, and the
  flops from the clock tree stage on. Every spare is FIRM, so that no later placement moves it.
- A spare is free while no net joins it to a cell outside its group, apart from a flop's clock
  pin. ``make spare-list`` writes each level's list (name, kind, cell, place, clock, free) from
  its routed database, and doc/spares/ holds the lists of the release. ``make spare-nearest``
  gives the free spares of a kind nearest to a point, which is where a metal-only fix starts.

Spread
~~~~~~

Group centres are put on a regular grid over the core, kept where a sample point of the rows
lies within half a pitch, and then added at the farthest sample point until every point of the
rows is within one pitch of a centre. The same is done at a finer pitch over each module where a
change is likeliest, over the box that holds the middle 90% of that module's cells on each axis,
counting only the groups inside that box. Near each grid point the centre goes to the sample
point, within a quarter pitch, whose 4 um bin holds the least logic, and each cell of the group
then takes the free sites nearest the centre. A group spreads over a few um, and the centres are
judged on every eighth row height, so each stated distance is the pitch plus 8 um, measured
(Manhattan) from any point of the rows to the centre of the nearest free spare of each kind.

.. list-table::
   :header-rows: 1

   * - Level
     - Pitch, distance over the rows
     - Denser modules
     - Pitch, distance there
   * - dpd_lane
     - 20 um, 28 um
     - register slice (u_regs), map store (u_map_store), map index (u_index)
     - 14 um, 22 um
   * - dpd_top
     - 50 um, 58 um
     - AHB slave, register engine, sequencer, correlator
     - 20 um, 28 um

This gave 63 groups in the lane of release 1.2 (37 over the rows and 26 more in the modules, 945
cells, 3.9% of its standard cells with the spares) and 64 in the top (37 and 27, 896 cells, 7.6%,
most of the regular ones in the channels between the lanes and the band above the PHY). The same
rules, over the boxes that the modules' placed cells take in release 1.4, give 48 groups in its
lane (34 and 14, 720 cells) and 62 in the top (37 and 25, 864 cells). They take about 2% of
the lane's free rows and under 1% of the top's. ``make spare-spread`` checks every
kind against its distance on each level's routed layout.

Clocking of the spare flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare flops are sinks of the clock tree. A flop that a metal-only fix joins to the clock
later would hang on whatever clock net passes nearby, off the tree's balance by tens of
picoseconds, against hold slack of under 10 ps at both levels, and a metal-only change cannot
add a clock buffer. Left to the tree builder, the first trial gave the lane's scattered groups 159
clock buffers of their own and raised its clock power from 3.2 to 4.1 mW. Instead the spare flops
come off the clock before the tree is built (flow/spare_clocks.tcl), and afterwards each joins
the nearest leaf net of its own clock that no clock gate drives, so it is clocked with that leaf's
registers. The lane has ungated leaves all over its rows: release 1.2's 126 spare flops stood a
median of 11 um (at most 44 um) from their leaf buffer, and the top's 64 a median of 6 um (at most 23 um).
Their cost is their clock pins and wires, 0.48 fF a pin, some 60 fF in a lane. The flops get
dont_touch once they are joined.

Decoupling capacitance
----------------------

Without decap cells the only capacitance on either level's grid is the cells' own, while a lane
switches 768 drive bits and its map lookups every cycle at 1.107 GHz. Both levels therefore
place the kit's decap cells in their free rows, in the routing stage before detailed routing
(flow/decap.tcl), and the fillers go in after routing as before.

Amount
~~~~~~

The amount follows from the charge that a level's cells draw in a cycle and the droop that we
allow, taken for the first cycles after a step from idle to the workload (the data stream or a
calibration starting), before the supply outside the block responds.

- Charge per cycle. Sign-off's power at the workload (release 1.1, TT) is 27.3 mW for a lane, of
  which 12.19 mW is its two SRAMs, so its cells take 15.1 mW, 21.6 mA at 0.7 V, or 19.5 pC per
  cycle. The top's own cells take 3.6 mW of its 203.3 mW (the rest is the lanes, the PHY and the
  SRAMs), 4.65 pC per cycle. The SRAMs and the PHY are taken to carry their own capacitance.
- Droop allowed. Setup is timed at 0.63 V, 10% under nominal. Static drop may take 3% on each
  rail, 6% between them, which leaves 4%, or 28 mV, for the droop of a cycle.
- Capacitance needed, charge over droop: 697 pF for a lane and 166 pF for the top. In release 1.4
  a lane's cells take 11.87 mW at the workload (Power recovery of release 1.4), 17.0 mA or 15.3 pC
  a cycle, so a lane needs 547 pF. It holds 86.0 pF.
- The kit's decap cells. The Liberty files have no view of them, so flow/decap_cells.sh measures
  each cell in ngspice, from the kit's post-layout netlist and transistor models, at TT
  (flow/decap_cells.csv). DECAPx10 gives 5.36 fF in 0.32 um2 (16.7 fF/um2), DECAPx6 3.25 fF,
  DECAPx4 2.19 fF, DECAPx2 1.13 fF and DECAPx1 0.56 fF, with a series resistance of 345 ohm for
  DECAPx10 (1.8 ps, so the full value holds at 1.107 GHz). The same method gives INVx1's input
  0.475 fF against 0.620 fF in the Liberty, so the figures may be up to a fifth low.
- Leakage. Each cell is a cross-coupled pair with no drain-source voltage in its stable state, so
  it leaks only through its gates: 16 pW for a DECAPx10 at TT and 20 pW at SS, 100 C. The models
  give ordinary cells about 25% less leakage than the Liberty does, and we scale by that when we
  report it. It is not in sign-off's power, which has no view of the cells.

A lane's free rows hold about 5,500 um2, some 90 pF at DECAPx10's density, an eighth of what it
needs. We therefore fill every free span of the lane. The top needs less than its free rows hold,
and the rest of its rows stand beside the lanes, whose supply pins its grid joins, so the top fills
its free spans as well and its capacitance serves the lanes' step too. What neither level holds
has to come from the chip's supply network, and doc/integration.rst says so.

Placement
~~~~~~~~~

- The core is cut into bins (5 um in the lane, 10 um at the top), and each bin's power is
  estimated from the placed cells at an input activity of 0.5. Free spans are filled in order of
  their bin's power, so the capacitance goes first to the clock buffers, the map lookups and the
  drive registers by the PHY face, and at the top to the clock trunk and the register logic.
- Each span takes the widest cells that fit, from DECAPx10 down to DECAPx1.
- A halo of 1 um on each side of every spare, in its own row and the rows above and below, stays
  free, so that a later fix can reach the spares' pins.
- Fillers close the spans right after, as the ECO stage's repair expects to find them. Where it
  places or grows a cell it takes out the fill and decap there and lays new fill round it.
- The cells are FIRM and join the grid with global_connect. They have no signal pins, so the
  global routes do not change, and detailed routing takes them as obstructions on M1.

Power recovery of release 1.4
-----------------------------

Release 1.4 takes interface revision 2 into the sources and cuts the lane's cell power. The
goal is sign-off's power of the lane at the workload (TT) less its SRAMs, at most 90% of release
1.3's figure rounded down to 0.1 mW: release 1.3's lane gives 27.191 - 12.190 = 15.001 mW, so the
bound is 13.5 mW (signoff/dpd_lane.toml, lane_cell_power_mw). The SRAMs' clocks stay ungated.
The kit's SRAM views charge every clock edge whatever the enable, which a real macro does not, so
gating them would save power only in the model, and the goal leaves them out for the same reason.
The clock, the outline, the pins and the function stay as they are.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``make lane-power-breakdown`` splits sign-off's own power of each instance (its power report of
the final netlist, with the workload's activity and extracted parasitics) into groups and units.
The flops' clock-pin share comes from a second run on sign-off's database, parasitics and
activity, in which every flop pin but the clock keeps its duty and has no transitions. A logic
cell is charged in equal shares to the units that its fan-out reaches through logic. For release
1.3's lane the groups add up to sign-off's 27.191 mW exactly.

.. list-table:: Release 1.3's lane by group (mW, TT, workload)
   :header-rows: 1
   :widths: 50 25

   * - Group
     - Power
   * - Clock network
     - 6.567
   * - of it tree buffers, clock gates (289), flops' clock pins
     - 2.832, 0.141, 3.594
   * - Registers, less their clock pins
     - 3.416
   * - Combinational logic
     - 5.018
   * - of it repair and hold buffers
     - 1.514
   * - SRAMs (Liberty 6.190, and 3 mW a macro stated in the configuration)
     - 12.190
   * - Total
     - 27.191

.. list-table:: Release 1.3's lane by unit
   :header-rows: 1
   :widths: 22 12 12 12 10 12 10 10

   * - Unit
     - Registers, mW
     - Logic, mW
     - Clock pins, mW
     - Flops
     - Loads a cycle
     - Gated
     - Gates
   * - input
     - 0.135
     - 0.189
     - 0.138
     - 114
     - 55.4
     - 0
     - 0
   * - map index
     - 0.297
     - 0.178
     - 0.234
     - 193
     - 95.1
     - 0
     - 0
   * - map store and its copies
     - 0.002
     - 0.016
     - 0.010
     - 1528
     - 0.3
     - 1525
     - 260
   * - map lookup
     - 1.222
     - 2.186
     - 0.930
     - 768
     - 368.3
     - 0
     - 0
   * - segment delay
     - 0.984
     - 1.125
     - 1.067
     - 928
     - 421.9
     - 48
     - 8
   * - drive registers
     - 0.773
     - 1.196
     - 0.930
     - 768
     - 368.2
     - 0
     - 0
   * - capture
     - 0.003
     - 0.123
     - 0.071
     - 84
     - 1.2
     - 29
     - 7
   * - lane registers
     - 0.001
     - 0.007
     - 0.046
     - 115
     - 0.3
     - 81
     - 14
   * - spares
     - 0
     - 0
     - 0.167
     - 126
     - 0
     - 0
     - 0
   * - clock tree (buffers and gates)
     - 
     - 
     - 2.973
     - 
     - 
     - 
     - 

"Loads a cycle" is the sum over a unit's flops of their output transitions in a cycle, so a
flop that changes in every other cycle counts 0.5. The symbols are valid in 99% of cycles, so the
datapath's 2,815 ungated flops load in nearly every cycle, and each one's clock pin draws about
1.2 uW whether its value changes or not. The map copies, the shadow map and the staging words load
only at a frame boundary or a register write and sit behind gates. Their gates were synthesis's:
at most six registers to a gate, so 20 enables had 289 gates, each with a clock pin on the free
tree.

Causes and measures
~~~~~~~~~~~~~~~~~~~

The first two measures below were chosen from the breakdown of release 1.3 before either was
laid out. The third came from judging the second, whose logic rose by 0.43 mW with another mapping
of the lookup, and was laid out and judged in the same way. Each has the first stage at which it
can be judged. The register and clock measures are judged on the stage
estimate (``make lane-power-estimate``): the workload's activity at every register, SRAM output
and input from the RTL bench, the rest propagated, at TT. On release 1.3's routed lane it agrees
with sign-off within 2% for the clock (3.04 against 2.97 mW) and the registers (7.06 against 7.01),
but reads the combinational logic 41% high (7.10 against 5.02), so a measure on logic is judged
on sign-off's power of a routed lane.

.. list-table::
   :header-rows: 1
   :widths: 16 26 14 26 18

   * - Measure
     - Cause in the breakdown
     - Expected
     - Cost
     - Judged at
   * - Narrower pipeline (RTL)
     - The index register holds each symbol twice (192 bits for 98), and the codes are held
       twice, at the lookup and again delayed (768 bits each). These 2,496 flops draw 4.47 mW.
     - -2.2 mW: -1.8 in these flops and their clock pins, -0.4 in the tree
     - 764 fewer flops, 256 gated flops to keep the shadow map at a swap. No stage gains logic:
       the lookup keeps its path, and the delay select moves in front of the drive register,
       whose input path had 638 ps to spare.
     - placement
   * - Clock gates with a tree behind them (synthesis, ``gate_bits``)
     - 289 gates of six registers on the free tree: their clock pins and about 42 leaf buffers
       run every cycle (0.14 and 0.72 mW)
     - -0.35 mW (gates merged by hand on release 1.3's placement: -0.40 in the clock, +0.04 in
       200 more hold buffers)
     - about 100 more hold buffers, and skew between gated and free branches
     - clock tree
   * - Synthesis priced by the workload's activity (``power=1``)
     - The lookup and delay logic draws 4.5 to 5.0 mW of switching, and synthesis mapped it
       without knowing what toggles.
     - not known in advance
     - cells and area as synthesis chooses; the synthesized lane must still prove equal to the RTL
     - sign-off power of the routed lane

Examined and not taken:

- Tree buffers and leaf wire. Six settings of the tree stage on release 1.3's placement (leaf
  buffers of BUFx6f, clustering size and diameter, slew targets) each gave 0.03 to 1.44 mW more
  clock power at the stage estimate than release 1.3's. The kit's buffers spend about the same
  energy per fF of load at any size, so smaller leaves only add buffers above them.
- Downsizing by slack after routing. A scripted stage on release 1.3's routed lane resized
  3,185 cells and rerouted 3,712 nets for 0.18 mW (1.2%). Most of it came from the buffers that
  drive ``phy_drv``, whose slew rose from 39 to 56 ps and whose setup at the PHY pins fell by
  4.5 ps, and the incremental route moved 14 clock nets by up to 0.9 um. The saving does not
  pay for a stage that reroutes a sixth of the nets and touches the clock wiring.
- Hold buffers. The 490 hold buffers drew 0.10 mW.
- The capture path outside its window. The capture unit draws 0.20 mW in all.
- Long data wires. The switching sits in the lookup and delay logic between neighbouring
  registers, and no unit's power points to a long wire, so the SRAMs keep their places and
  regions and the floorplan check is unchanged but for utilization.
- The spare flops. Their 126 clock pins drew 0.17 mW, but release 1.2 put them on the tree's
  leaves so that a fix in metal needs no clock wiring (Clocking of the spare flops).
- The synchronous reset of the datapath registers. The drive codes are 0 in reset by the
  interface specification, and the registers in front of them keep the codes defined after a
  reset.

Function
~~~~~~~~

The pipeline change keeps every edge at the ports (Symbol pipeline). The locked bench passes at
both levels with latency 6 in every lane and 48 symbols a cycle, and its long runs pass. The lane
swap bench (``make lane-swap-check``) sweeps ``MAP_NEXT`` fetches across the swap edge and
``SEG_DELAY`` writes across a frame start, and passes on the RTL of release 1.3 and of release 1.4;
seven bad copies of the RTL each fail it. It kills the one mutant of the new logic that the
locked bench leaves, the late-fetch select held at the shadow map.

Judged
~~~~~~

Each measure was laid out on top of the ones before it, with the same flow. The stage estimates
are at the measure's judging stage, the sign-off figures from ``--only power`` runs of the routed
lanes (runs/release-1.4.rst).

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Lane
     - Stage estimate at TT (mW)
     - Cells at sign-off (mW)
     - Change (mW)
   * - Release 1.3
     - placed: registers 7.29, cells 14.42; after the tree: tree 2.93, gates 0.14
     - 15.00
     -
   * - Narrower pipeline
     - placed: registers 5.42, cells 12.41
     - 13.13
     - -1.87
   * - and gates of up to 24 registers with a tree behind them (92 gates)
     - after the tree: tree 2.87 to 2.27, gates 0.15 to 0.06, registers 5.39 to 5.25, logic
       7.01 to 7.67 (a different mapping of the lookup)
     - 12.74
     - -0.40
   * - and synthesis priced by the workload, trees behind gates free (23 gates)
     - not judged there (logic)
     - 11.87
     - -0.87

The narrower pipeline saved what we expected in its flops, but the tree builder kept nearly as
many leaf buffers for the smaller sink count, so the tree fell by 0.06 mW instead of 0.4. The
power weight alone, with synthesis choosing its own gates (293 of them), gave 12.93 mW: its
mapping saved 0.85 mW of logic and its gates cost as much on the tree. All three measures are
kept. The lane's cells come to 11.87 mW, 79.1% of release 1.3's, against the goal of 13.5 mW, in
release 1.4's release runs (commit 39c899f, runs/release-1.4.rst).

Speed grade of release 1.5
--------------------------

Release 1.5 signs the block off with ``dsp_clk`` at 1.171875 GHz (853.3 ps, 56.25 GBd a lane at 48
symbols a cycle), 50 ps less than today's period, with one layout that serves both grades. The
outline, the partitions and their places, the pins, the PHY's views and alignment, the locked port
budgets, interface revision 2, the locked bench, latency 6 and the lane's power goal (now at the
faster clock) stay. The constraints take the period as a variable (``DSP_PERIOD_PS``, 853.3 by
default); each level's configuration holds the grade as a goal on its ``dsp_clk`` period figure
(``period_clk_ns`` in the lane, ``period_phy_refclk_ns`` at the top, dsp_clk's source), since the
locked limits give only the longest period.

First look
~~~~~~~~~~

Release 1.4's routed layouts were timed at 853.3 ps without being rebuilt: sign-off's timing
(``--only timing``, own output folders) of both levels and the flat timing script, run directly
and not through make, whose stamps hash the constraints into every stage. Both final DEF files
kept their sha256 (lane eeb65dd3..., top 2b45b486...). ``flow/timing_classes.sh`` groups every
endpoint's worst setup path by class from the two sign-off runs (slow corner, functional mode).

.. list-table:: Release 1.4's layouts at 853.3 ps (setup, slow corner)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - Worst slack
     - Failing endpoints, TNS
     - Worst class
   * - Lane (sign-off)
     - +22.7 ps (903.3 ps: +47.7)
     - 0, 0
     - reset fan-out from ``rst_n``
   * - Top (sign-off)
     - +40.7 ps (+90.7)
     - 0, 0
     - sequencer's window counter
   * - Flat (flow's extraction)
     - +28.8 ps (+78.8)
     - 0, 0
     - sequencer's window counter

Hold did not move (lane +7.5 ps, top +8.7 ps, flat +10.1 ps at FF), nor did insertion (440.6 ps)
or SLVT (0.60%). The classes nearest to failing, each with its worst path (logic depth in cells,
cell and wire delay, capture less launch clock latency, repair buffers on the path):

.. list-table::
   :header-rows: 1
   :widths: 18 9 9 34 30

   * - Class (level)
     - Worst (ps)
     - Under 50 ps
     - Worst path
     - Depth, logic/wire (ps), skew (ps), repair
   * - Reset fan-out from ``rst_n`` (lane)
     - +23.4
     - 516 of 4,025
     - ``rst_n`` to drive register ``phy_drv[242]``; half the period of input budget (426.65 ps)
     - 10, 278/32, -40, 6
   * - Map lookup fan-out (lane)
     - +78.0
     - 0 of 1,794
     - ``u_index.symbols[62]`` to ``g_copy[2].u_lookup.code[31]``
     - 9, 679/14, -41, 1
   * - Drive registers to the PHY window (lane)
     - +136.7
     - 0 of 792
     - ``u_regs.phy_trim[21]`` to port ``phy_trim[21]``
     - 6, 437/15, -219, 3
   * - Sequencer's counters (top)
     - +40.7
     - 1 of 143
     - ``u_sequencer.window_count[0]`` to ``window_count[15]``
     - 18, 779/4, -1, 0
   * - Correlator's accumulate (top)
     - +50.8
     - 0 of 1,258
     - ``u_correlator.accum_read_entry[0]`` to ``sum_low[18]``
     - 26, 784/6, -4, 0
   * - Top reset register fan-out (top)
     - +73.5
     - 0 of 237
     - ``top_rst_n`` to ``u_ingress0.sym_valid``
     - 15, 717/13, -28, 9
   * - Ingress ports (top)
     - +64.7
     - 0 of 390
     - ``in_l0_data[10]`` to ``u_ingress0.sym_data[10]`` (360 ps input delay)
     - 0, -, -, 0
   * - Crossings, hclk and dsp_clk (top)
     - +574.0
     - 0 of 84
     - ``u_reg_engine.rsp_data[1]`` to ``u_ahb_slave.hrdata[1]``
     - 5, 252/4, +97, 0

In the flat block the lane's reset comes from the top's ``lane_rst_n`` registers and is no worse
than +73.5 ps (the top reset class); its half-period port budget is what makes the lane's own class
the worst there. The lookup and drive classes keep at least +78 ps in the flat block.

Causes and measures
~~~~~~~~~~~~~~~~~~~

No endpoint fails at 853.3 ps. Every class loses about the 50 ps of period, and the lane's port
classes 25 ps, since their budgets are half the period. Layout is rebuilt in any case, because the
constraints that every stage reads change. So the plan is the smallest change that restores the
flow's own margins at the new period, with two measures held back for a class that misses.

.. list-table::
   :header-rows: 1
   :widths: 16 22 20 20 22

   * - Measure
     - Cause it answers
     - Expected gain
     - Cost
     - Judged at
   * - 1. The period through the flow: synthesis, repair at the tree, global route and ECO stages
       at 853.3 ps, with the same settings (setup repair margins 30/25/25 ps) and floorplan
     - Every class was repaired against 903.3 ps; the lane's reset class lost 25 ps of budget
     - Repair brings the classes under 25 ps back to at least the flow's margins: lane >= +20 ps
       at sign-off (flow's extraction reads 2 to 3 ps worse on the lane), top and flat >= +25 ps
     - Lane cells' power 11.87 x 903.3/853.3 = 12.57 mW from the clock alone, plus repair of at
       most 0.2 mW (12.8 mW against the 13.5 mW goal); under 1% more cells; SLVT under 2%; hold
       buffers about as before (hold does not follow the period)
     - Synthesis (cells), placement (setup estimate by class), after the tree and at global route
       (slack by class); routed only after that
   * - 2. Held back: the lane's reset fan-out. Let repair see the class with a path group of its
       own weighted first, or move the port buffer tree toward the middle of the lane's west edge
     - 4,025 synchronous-reset endpoints behind one port with half the period of budget
     - +20 to +40 ps on the class
     - Buffers only; no function change
     - After the tree
   * - 3. Held back: the sequencer's window counter (18 cells deep, 16-bit compare). Restructure
       the compare in RTL, a class that the reports show, without changing latency
     - Long carry and compare chain in one cycle
     - +100 ps on the class
     - A few cells; RTL change with the locked bench, lane swap bench and mutants run again
     - Synthesis and placement

Not taken: Vt swaps beyond what repair chooses (SLVT stays under 1%, the limit is 25%, and nothing
points to cell speed), SRAM moves (no class ends or starts at an SRAM within 200 ps of failing) and
tree settings (skew on the worst paths is under 45 ps).

Base grade
~~~~~~~~~~

The layouts signed off at 853.3 ps are also timed and their power measured at 903.3 ps, in their
own sign-off runs: the constraints by ``DSP_PERIOD_PS=903.3``, the bench and its workload by a copy
of the design file with the first clock at 0.9033 ns (``flow/grade_design.py``), chosen by the
configurations' ``[vars]``. The top's run reads the lanes' power from the lane's base-grade report.
These runs never record. Expected: setup as at release 1.4 or better, cells' power about 5.5% lower
than at 853.3 ps.

Functional ECO of release 1.3
-----------------------------

Release 1.3 added the capture-without-valid flags (``CAL_SAT[7:4]``) and ``ID`` 0x4450_0002,
interface revision 2, as a fix in metal only on release 1.2's routed top: 51 free spares were
rewired and 96 nets routed again on M2 to M5, and no cell was added, removed, moved or resized.
Its plan, its patch of the sources and the stages that made it are those of its release commit
a9afd08. From release 1.4 on, revision 2 is in rtl/ and tb/, and both levels are built from them.

Derivative with 256 map sets a lane
-----------------------------------

Some transmitters keep a map set for every temperature and bias point, so we derive a
block that holds 256 map sets in each lane (``dpd_top_m256`` with ``dpd_lane_m256``).
In every other way it is the block of release 1.5: the PHY and its views, clocks, modes,
pipeline, latency 6 in every lane, 48 symbols a lane a cycle, calibration and port names.
Its function is in the interface specification (Derivative with 256 map sets). The base
stays in the repository, built and signed off as before, and its function does not
change.

.. list-table:: Levels of the derivative
   :header-rows: 1
   :widths: 14 26 18 42

   * - Level
     - Configuration
     - Cell
     - Macros
   * - partition
     - ``signoff/dpd_lane_m256.toml``
     - ``dpd_lane_m256``
     - ``fakeram7_256x256`` (map sets, 33.25 x 84 um), ``fakeram_256x128`` (capture)
   * - top
     - ``signoff/dpd_top_m256.toml``
     - ``dpd_top_m256``
     - four ``fakeram_256x64``, ``fakeram7_256x32``, ``dpd_txphy``, as the base

There are still 13 SRAMs. Each configuration includes the specification's limits file of
its own name, which holds the base's limits with the new SRAM's 3 mW and, until the
derivative's RTL freeze, no outline.

What changes
~~~~~~~~~~~~

- ``dpd_lane`` and ``dpd_top`` take the parameter ``MAP_SETS`` (64 or 256), and every
  field that holds a set number is 6 or 8 bits wide. ``MAP_ENTRIES`` stays 16.
- A hardened block is instantiated with no parameter override, and a design file can set
  only defines. ``dpd_lane_m256`` and ``dpd_top_m256`` are therefore modules of their own,
  one a file, each one instance of the base module with ``MAP_SETS`` at 256. Their
  hierarchy adds one level (``u_lane`` and ``u_top``) to every name inside them.
- The modules that differ between the designs, the lane cell in the top and the map
  SRAM's wrapper in the map store, are chosen by the define ``DPD_M256``, which every
  build of the derivative sets. A generate on ``MAP_SETS`` would rename the base's
  instances (``u_lane0`` to a generate scope) and change its netlist and layouts. Both
  modules check at elaboration that the define and ``MAP_SETS`` agree.
- The map store keeps one 256-bit word a set, read ahead into the shadow and swapped at
  a frame boundary as in the base. Only its address is wider (8 bits).
- ``haddr`` widens to [16:0] and the lane's ``cfg_addr`` to [12:0], one more pin each.
- The derivative is built in folders of its own (``build/dpd_lane_m256``,
  ``build/dpd_top_m256``), so that no stage of one design reuses the other's outputs. The
  project's own checks (floorplan check, scan shift, flat timing, summed IR drop) take the
  design as a setting that names both their inputs and their output folder.
- The constraints, layout scripts and sign-off configurations find the PHY, the lanes, the
  SRAMs and the ingress registers by their master or by a hierarchy prefix (empty in the
  base, ``u_top/`` or ``u_lane/`` in the derivative), never by a bare base name, and the
  derivative's placement fails on a constraint that matches nothing, as the base's does.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The die stays 440 um wide. The PHY, its place and halo, the partitions' x origins and
98 um width, their south-face pins over the PHY, the pre-tree strip below them and the
channels are the base's. Only heights change.

- In a lane the map SRAM stays in the north-west corner (MY, pins towards the centre)
  and the capture SRAM in the north-east. Both now take the top 84 um of the lane. The
  column of about 44 um between them and the full 98 um below them hold the datapath,
  which runs north to south as in the base, with the drive registers in the bottom rows.
- ``cfg_addr[12]`` joins the north row after the other ``cfg_addr`` pins.
- The map SRAM now reaches down to about 69 um, below the base's west scan pins (up to
  73.45 um). The floorplan script and the floorplan check therefore derive the west pin
  rows from the map SRAM's place, the last pin at least 2 um below it. In the base the
  rule gives the rows of release 1.5.
- At the top, the SRAM row stands 8.24 um above the lanes' north edge on the M4 pitch, as
  in the base, and the 6 um pin band above it. ``haddr[16]`` joins the AHB-Lite inputs.
  The bump lattices keep their 43.2 um pitch over the new height, so VDD gains a seventh
  row of sites (j = 6, y = 270.0 um) and VSS keeps six.

First outline estimate
~~~~~~~~~~~~~~~~~~~~~~

The partition's height follows the base's rule, 52% utilization of its core by cells,
taps and SRAMs, and is set at the derivative's RTL freeze. Until then we lay it out at an
estimate from release 1.5's routed lane, whose cells and taps took 3,618 um2
(floorplan check of release 1.5):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Estimate
   * - cells and taps (release 1.5's lane)
     - 3,618 um2
   * - ``fakeram7_256x256``, 33.25 x 84 um
     - 2,793 um2
   * - ``fakeram_256x128``, 16.72 x 84 um
     - 1,404 um2
   * - core at 52%
     - 7,816 / 0.52 = 15,031 um2
   * - rows over the core's 97.86 um width
     - 153.6 um, 569 rows of 0.27 um
   * - lane, with 3 rows south and 2 north
     - 574 rows, 154.98 um
   * - map SRAM origin (core top less 84 um, down to 8.64 um)
     - y = 69.12 um
   * - die height (lanes from 77.76 um, channel, SRAM row, pin band)
     - 77.76 + 154.98 = 232.74, SRAM row at 240.96, die 288.96 um
   * - die area
     - 440 x 288.96 = 127,142 um2

The extra set bits add a few tens of flops a lane, too few to move the estimate. The RTL
freeze replaces these figures with the first full pass's.

Verification and timing
~~~~~~~~~~~~~~~~~~~~~~~

- The reference model and the bench take ``MAP_SETS`` from the design. The base's bench
  keeps every run, check and seed of release 1.5's. The derivative adds directed cases
  for set numbers 63, 64 and 255, for sets n, n + 64, n + 128 and n + 192 each written
  with its own contents before any is read, for ``MAP_NEXT`` and ``MAP_ACTIVE`` at set 255
  across a swap, for the capture entry's new fields, for an ERROR in the old map window and
  in every new unmapped range, and for a reset in the middle of a commit to a high set.
  Its workload spreads swaps over all 256 sets. Since a set's contents are undefined at
  power-up, each swap commits its set first, and the swaps step through the sets by a stride
  of 97 (prime to 256) from set 255 on, so that a run's swaps spread over the whole range
  without committing all 256 sets, which would not fit the bench's time limit. The directed
  cases share one run (``map_sets``), within the design file's limit on runs.
- The floorplan check holds the derivative to a utilization band of its own around 52%,
  set with its outline, and finds the map SRAM by its role rather than by its master.
- The derivative is timed at release 1.5's grade (853.3 ps) from its first run. Its
  configurations hold the grade as a goal on the period, and the lane's cell power goal
  (13.5 mW), as the base's do.

RTL freeze of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We declare the derivative's RTL frozen at commit 0e54a19, after its first full pass (runs/,
Derivative with 256 map sets: first full pass to RTL freeze). The first pass laid both levels out at
the first estimate and gave SIGNOFF PASS at both levels, and its reports called for no RTL change. Later
RTL changes of the derivative need a reason from a report, a review or a failing test.

The routed lane of the first pass, 154.98 um tall, took 7,773 um2 of cells, taps and SRAMs (51.7% of
its core). By the base's rule its core at 52% is 7,773 / 0.52 = 14,948 um2, which over the core's
97.86 um width is 152.75 um, 566 rows. With 3 rows south and 2 north the lane is 571 rows.

.. list-table:: Outline of the derivative at RTL freeze
   :header-rows: 1
   :widths: 28 36 36

   * - Level
     - Outline
     - Die area
   * - ``dpd_lane_m256``
     - 98 x 154.17 um (map SRAM at y = 69.12 um)
     - 15,108.66 um2
   * - ``dpd_top_m256``
     - 440 x 288.192 um (lanes from 77.76 to 231.93 um, SRAM row at 240.192 um)
     - 126,804.48 um2

A trial of the lane at 154.17 um routed at 51.9% of its core with the floorplan check passing. The
outline joins the derivative's limits as a die-area goal, as the base's did, and the lane's settings
move to it then.
