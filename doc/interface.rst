Zastrugi-DPD interface
======================

The block takes four lanes of PAM4 symbols from the FEC encoder, codes every symbol for
each of the four electrode segments of its lane's modulator, and drives the codes into
the transmit PHY that it contains. A 32-bit AHB-Lite slave on the fabric clock reaches
the lanes' map sets, segment delays and PHY trims, and the calibration correlator that
measures the modulator's response in the background.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 10 46

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``phy_refclk``
     - in
     - 1
     -
     - reference clock of the PHY, which makes ``dsp_clk`` (1.107 GHz) from it
   * - ``dsp_rst_n``
     - in
     - 1
     - none
     - reset of the ``dsp_clk`` domain, active low
   * - ``in_l0_data`` to ``in_l3_data``
     - in
     - 96
     - ``dsp_clk``
     - 48 symbols of lane l, symbol p in bits [2p+1:2p], p = 0 the earliest
   * - ``in_l0_valid`` to ``in_l3_valid``
     - in
     - 1
     - ``dsp_clk``
     - the lane's word carries symbols
   * - ``in_sof``
     - in
     - 1
     - ``dsp_clk``
     - first cycle of an FEC frame, for all lanes
   * - ``enc_clk``
     - out
     - 1
     -
     - ``dsp_clk`` forwarded to the encoder (``scan_clk`` in shift mode)
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 400 MHz or slower, asynchronous to ``dsp_clk``
   * - ``hresetn``
     - in
     - 1
     - none
     - reset of the ``hclk`` domain, active low
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_clk``
     - in
     - 1
     -
     - shift clock, 100 MHz
   * - ``test_mode``
     - in
     - 1
     -
     - 1 selects ``scan_clk`` on both trees and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - 1 shifts the chains
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - 20
     - ``scan_clk``
     - chain c between bit c of each, chains 4l to 4l + 3 in lane l

In functional mode ``test_mode`` and ``scan_en`` are held at 0. The supplies VDD and VSS
(core) and AVDD and AVSS (the PHY's analog supply) appear only in the layout views.

Symbol coding
-------------

Each lane codes its symbols with its map and delays. A symbol is compared by its
value, so the encoder presents each symbol as its level, 0 (lowest) to 3 (highest).

For lane l and the word that the ingress register takes at edge t:

1. The symbols are sym[p] = ``in_l<l>_data[2p+1:2p]`` if ``in_l<l>_valid`` is 1, and
   48 zero symbols if it is 0. Cycles without valid are coded like any other.
2. Each position p has a predecessor, sym[p - 1], or for p = 0 the symbol at position 47
   of the lane's previous cycle, valid or not.
3. The index of position p is 4 v + q, from its symbol v and its predecessor q
   (``MAP_ENTRIES`` is 16 in this block).
4. The code of segment s at position p is entry index[p] of segment s in the map that
   codes this cycle.
5. Segment s is delayed by d_s symbols (0 to 7). With W[0..6] the codes of positions 41
   to 47 of segment s in the previous cycle and W[7..54] this cycle's 48 codes, the code
   sent at position p is W[7 + p - d_s].
6. The PHY takes the delayed codes at edge t + 6, code of segment s and position p in
   ``drv_l<l>[(48 s + p) * 4 + 3 : (48 s + p) * 4]``.

The latency is exactly 6 ``dsp_clk`` edges in every lane, and the block takes a word in
every cycle. ``in_sof`` is taken whether or not valid is set. It marks frame boundaries
for map swaps and delay changes in all four lanes, and has no other effect.

After a reset every lane codes with the linear default map, code = 5 x symbol for every
segment and predecessor, and every delay is 0.

AHB-Lite slave
--------------

Transfers
~~~~~~~~~

- The slave takes an address phase at a rising ``hclk`` edge where ``hsel``, ``hready``
  and ``htrans[1]`` are 1 (NONSEQ or SEQ). IDLE and BUSY transfers, and cycles with
  ``hsel`` at 0, get a zero-wait OKAY.
- Addresses are byte addresses, and ``haddr[1:0]`` is ignored. Reads of 8 and 16 bits
  (``hsize`` 0 and 1) return the whole addressed word on ``hrdata[31:0]``.
- ``hburst``, ``hprot`` and ``hmastlock`` are ignored. Each beat of a burst is a transfer
  of its own, with separate wait states.
- Every transfer except a read of ``SLAVE_STATUS`` and an ERROR that the slave decides
  alone crosses to ``dsp_clk`` through a four-phase request and acknowledge
  handshake. The number of wait states is therefore not fixed. It depends on the clock
  ratio and on what the transfer waits for in the ``dsp_clk`` domain, but with both
  clocks at their nominal frequencies and no reset, no transfer has more than 32 wait
  states.
- A read of ``SLAVE_STATUS`` completes with no wait state.

ERROR
~~~~~

An ERROR takes two cycles, the first with ``hreadyout`` 0 and ``hresp`` 1, the second
with both at 1. A transfer that ends with ERROR changes nothing, except where the
section on resets says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Cause
     - Decided
   * - a write whose ``hsize`` is not 2 (32 bits)
     - in the slave, at once
   * - any transfer whose ``hsize`` is above 2
     - in the slave, at once
   * - a write to a read-only register or region
     - in the slave, at once
   * - an address that the map below does not list
     - in the slave, at once
   * - any transfer but a read of ``SLAVE_STATUS`` while ``dsp_ready`` is 0
     - in the slave, at once
   * - a write of ``CAL_POS`` whose bits [5:0] are above 47 (the register keeps its value)
     - in the ``dsp_clk`` domain, after wait states
   * - a capture read while a capture window is active
     - in the ``dsp_clk`` domain, after wait states

Address map
-----------

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Byte address
     - Contents
     - Access
   * - 0x0000 to 0x001C
     - global and calibration registers
     - per register
   * - 0x00FC
     - ``SLAVE_STATUS`` (``hclk`` domain)
     - read only
   * - 0x0100 + 0x40 l
     - lane l registers, indexes 0 to 4 of 16
     - per register
   * - 0x1000 + 0x800 l + 32 n + 4 w
     - lane l, map set n (0 to 63), word w (0 to 7)
     - read and write
   * - 0x4000 + 0x1000 l + 16 c + 4 w
     - lane l, capture entry c (0 to 255), word w (0 to 3)
     - read only
   * - 0x8000 + 0x800 l + 8 x
     - lane l, accumulator x (0 to 255), low word
     - read and write
   * - 0x8000 + 0x800 l + 8 x + 4
     - lane l, accumulator x, high word
     - read and write
   * - 0xA000 + 4 j
     - sample buffer word j (0 to 255)
     - read only

Every other address is unmapped, including 0x0020 to 0x00F8, lane register indexes 5 to
15, 0x0200 to 0x0FFF, 0x3000 to 0x3FFF and everything from 0xA400 up.

Registers
---------

Unlisted bits read as 0 and ignore writes. RW1C bits clear where a 1 is written. The
reset values are those after ``dsp_rst_n``, except for ``SLAVE_STATUS``.

.. list-table:: Global registers
   :header-rows: 1
   :widths: 8 16 8 12 56

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4450_0002
     - block identification, 0x4450_0001 in revision 1 (see Revisions)
   * - 0x04
     - ``CAL_CTRL``
     - RW
     - 0
     - [0] START, writing 1 starts a run, reads 1 while a run is active.
       [1] STOP, writing 1 ends the run after its current window, reads 0.
       [2] CAPTURE_HOLD_EN, written by every write of this register
   * - 0x08
     - ``CAL_WINDOWS``
     - RW
     - 0
     - [15:0] windows in a run, 0 for a run that ends only by STOP
   * - 0x0C
     - ``CAL_DELAY``
     - RW
     - 0
     - [9:0] PHY and optics delay in ``dsp_clk`` cycles (see Stamping)
   * - 0x10
     - ``CAL_POS``
     - RW
     - 0
     - [5:0] context position, 0 to 47
   * - 0x14
     - ``CAL_STATUS``
     - RO
     - 0
     - [0] run active. [1] waiting before a window. [2] capture window active.
       [3] correlating. [15:8] windows of the current or last run whose
       correlation has finished, low 8 bits, cleared by START
   * - 0x18
     - ``CAL_HOLD``
     - RW1C
     - 0
     - [0] half 0 held. [1] half 1 held. [2] capture held
   * - 0x1C
     - ``CAL_SAT``
     - RW1C
     - 0
     - [3:0] lane l's accumulator saturated (sticky). [7:4] bit 4 + l, lane l's capture
       wrote an entry without valid (sticky, revision 2 only, see Capture without valid)
   * - 0xFC
     - ``SLAVE_STATUS``
     - RO
     - none
     - [0] ``dsp_ready``, the ``dsp_clk`` domain is out of reset (``hresetn`` leaves it
       unchanged)

.. list-table:: Lane registers, at 0x0100 + 0x40 l
   :header-rows: 1
   :widths: 8 16 8 12 56

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``SEG_DELAY``
     - RW
     - 0
     - [2:0] d0, [6:4] d1, [10:8] d2, [14:12] d3, delays in symbols, in force from the
       next frame boundary. Reads return the value last written
   * - 0x04
     - ``MAP_NEXT``
     - RW
     - 0
     - [5:0] map set, a write arms a swap
   * - 0x08
     - ``MAP_ACTIVE``
     - RO
     - 0x100
     - [5:0] active map set. [8] the default map is active. [9] a swap is armed
   * - 0x0C
     - ``PHY_TRIM``
     - RW
     - 0
     - [23:0] segment s trim in [6s+5:6s], driven to the PHY's ``trim_l<l>``
   * - 0x10
     - ``LANE_STATUS``
     - RO
     - 0
     - [0] the lane's capture is writing. [1] the lane's last cycle had valid

``PHY_TRIM`` reaches the PHY on the ``dsp_clk`` edge after the write is served and stays
until the next write or reset.

Map sets
--------

A lane holds 64 map sets of 256 bits. Entry e of segment s is bits 64 s + 4 e to
64 s + 4 e + 3 of its set, and word w of a set is bits 32 w to 32 w + 31. Word w therefore
holds segment w / 2 (rounded down), entries 8 (w mod 2) to 8 (w mod 2) + 7, so entry
4 v + q of a segment codes symbol v after predecessor q.

Writing a set
~~~~~~~~~~~~~

- Writes of words 0 to 6 go to the lane's staging register, one per lane and indexed by
  the word number alone.
- A write of word 7 of set n commits the set, writing its data with staged words
  0 to 6 to set n in one access. Word 7 goes nowhere else.
- Staged words keep their values after a commit, and are 0 after reset. A word 7 write
  commits to set n, whatever sets the staged words were addressed to.
- Reads of map-set words return what was committed, not the staging register. The
  sets' contents are undefined at power-up, and no reset changes them.

Swapping
~~~~~~~~

- Writing ``MAP_NEXT`` with set n reads set n into the lane's shadow register, and the
  write completes once the shadow holds it. The swap is then armed (``MAP_ACTIVE[9]``).
- It takes place at the first frame boundary that enters the lane after the shadow has
  been loaded. That ``in_sof`` cycle, on every segment and position, and every later
  cycle are coded with set n. Every earlier cycle is coded with the map before.
  ``MAP_ACTIVE`` then reads set n with bits 8 and 9 at 0.
- Seen at the ports, a frame whose ``in_sof`` the ingress register takes after the
  ``MAP_NEXT`` write has completed is coded with set n, unless an earlier frame took it.
  A frame boundary taken while the write is in progress may or may not take it.
- The delay comes after the lookup, so a symbol is coded with one set on all segments
  whatever the delays. Codes of the previous frame that a delay carries into the first
  cycle of the new frame keep the previous frame's map.
- The shadow is a copy. Committing set n again after the ``MAP_NEXT`` write changes
  neither the armed swap nor, after the swap, the active map. A new ``MAP_NEXT`` write
  takes the new contents.

Delays
~~~~~~

A ``SEG_DELAY`` write comes into force at the first frame boundary after it, in the
same way as a swap, so a frame is delayed uniformly. When the delay of a segment changes
from a to b at a boundary, the last b - a codes of the previous frame on that segment
are sent twice if b > a, and the last a - b are dropped if b < a.

Capture and context
-------------------

Each calibration window makes every lane write 256 consecutive lane cycles into its
capture SRAM, entry c for window cycle c. The sequencer starts all four lanes in the
same cycle. Counting from the edge S at which it launches the window, window cycle c is
the word that the ingress register took at edge S + 1 + c.

.. list-table:: Capture entry
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Contents
   * - [95:0]
     - the cycle's 48 symbols (0 for a cycle without valid)
   * - [111:96]
     - positions 40 to 47 of the lane's previous cycle, position 40 in [97:96]
   * - [112]
     - valid
   * - [113]
     - sof
   * - [119:114]
     - the map set that codes this cycle, 0 with the default map
   * - [120]
     - the default map codes this cycle
   * - [127:121]
     - window number, low 7 bits

- A capture read returns bits 32 w to 32 w + 31 of entry c.
- An entry keeps its contents until the next window, and no reset clears it.
- The capture window counts as active from the cycle in which the sequencer launches it
  until all lanes have written entry 255, 260 ``dsp_clk`` cycles in all
  (``CAL_STATUS[2]``). A capture read served in that time gets ERROR. A capture read
  never waits for a window, so a read that completes returns the entry of the last
  window that completed.
- The context of entry c at position p (``CAL_POS``) is the 8-bit value
  {sym[p - 3], sym[p - 2], sym[p - 1], sym[p]}, sym[p] in bits [1:0]. Positions below 0
  are taken from bits [111:96], position -1 being position 47 of the previous cycle.
  The context selects one of the lane's 256 accumulators.

Capture without valid
~~~~~~~~~~~~~~~~~~~~~

In revision 2, ``CAL_SAT[4 + l]`` tells firmware that lane l's last windows captured
cycles without valid, whose zero symbols bias the correlation.

- The bit is set when lane l's capture writes an entry whose valid bit (capture entry
  [112]) is 0, that is, when the ingress register took ``in_l<l>_valid`` at 0 at edge
  S + 1 + c for a window cycle c from 0 to 255. It is set at edge S + 2 + c.
- A cycle without valid just outside the window, taken at edge S (c = -1) or at edge
  S + 257 (c = 256), does not set it. Nor does a cycle outside any window.
- The bit is sticky. A write of ``CAL_SAT`` with bit 4 + l at 1 clears it at the edge that
  ends the engine's issue cycle for the write (the second ``dsp_clk`` edge after the
  engine takes the request), and a 0 there leaves it. If the capture sets the bit at that
  same edge, the set wins and the bit stays 1. Bits [3:0] keep their own meaning and
  are cleared in the same way one edge later.
- A read of ``CAL_SAT`` returns the register as it stands after the edge that begins
  the engine's issue cycle for the read. The first read to show the bit is therefore one
  whose issue cycle begins at edge S + 2 + c or later.
- ``dsp_rst_n`` clears the bit with the rest of the ``dsp_clk`` domain. A reset in
  mid-window also ends the window, so the window's later cycles set nothing, and no bit
  is set again before a run starts a new window after the reset.
- ``hresetn`` alone leaves the bit and the window alone. A clear in a write that the
  reset cuts off may or may not take effect, as for any other transfer.

Calibration
-----------

A run
~~~~~

Firmware sets ``CAL_DELAY``, ``CAL_POS`` and ``CAL_WINDOWS``, clears the accumulators if
it needs to, and writes ``CAL_CTRL`` with START. The run then repeats, for windows
k = 0, 1, 2 and so on:

1. Before window k, the run ends if STOP has been written, or if ``CAL_WINDOWS`` is not
   0 and k is ``CAL_WINDOWS`` or more. Otherwise the sequencer waits while half k mod 2 of
   the sample buffer is held (``CAL_HOLD[k mod 2]``), while capture is held
   (``CAPTURE_HOLD_EN`` and ``CAL_HOLD[2]`` both set), or while a capture read is being
   served. ``CAL_STATUS[1]`` shows the wait. The symbols do not wait.
2. The window starts. ``CAL_DELAY`` is sampled, and every lane captures 256 cycles
   with window number k (10 bits, wrapping).
3. Photodiode samples are stamped and stored in half k mod 2 of the sample buffer,
   exactly 32 a lane, since the PHY gives one sample every 8 cycles.
4. The window is complete once the stamps have passed 255 and every sample is stored.
   ``CAL_HOLD[k mod 2]`` is set, and ``CAL_HOLD[2]`` too if ``CAPTURE_HOLD_EN`` is set.
5. The window's 128 words are correlated in order, with ``CAL_POS`` sampled as the
   correlation starts. Then ``CAL_STATUS[15:8]`` counts the window.

The run ends after the correlation of its last window, and ``CAL_CTRL[0]`` then reads 0.
STOP written while the sequencer waits before a window ends the run at once. START
written while a run is active has no effect, and so has STOP while none is. A write
that sets both START and STOP starts a run that ends before its first window.
``CAL_WINDOWS`` is compared before every window, so a write during a run counts from
the next one.

The hold flags are set at the end of every window and only firmware clears them, so a
run stalls after two windows unless firmware reads and releases each half.

Stamping
~~~~~~~~

``CAL_DELAY`` is the number of ``dsp_clk`` edges from the edge at which the PHY takes a
cycle's drive codes to the edge after which it drives the photodiode sample that
measured them. A sample is stamped with window cycle c when the PHY took the codes of
window cycle c exactly ``CAL_DELAY`` edges before that edge. Only samples with
0 <= c <= 255 are stored.

Inside the block the correlator counts edges from S, the edge at which the sequencer
loads the top's ``cap_start`` register to launch the window. The fixed term is counted
edge by edge, the same in every lane:

- 2 edges from S to the lane input register taking window cycle 0 (the lane registers
  ``cap_start`` at S + 1 and takes cycle c at S + 2 + c),
- 5 edges from the lane input register to the PHY, which takes cycle c at S + 7 + c,
- 1 edge for the lane's sample register, which takes a sample that the PHY drives after
  edge S + 7 + c + ``CAL_DELAY``,
- 1 edge for the top's holding register.

The stamp is therefore c = A - ``CAL_DELAY`` - 9, where A is the number of edges from S
to the edge at which the holding register takes the sample. The term of 9 edges is
``STAMP_FIXED`` in the RTL.

Sample buffer
~~~~~~~~~~~~~

The four lanes' samples of one instant arrive in the same cycle. Each lane has a
holding register, and the registers are drained into the single-port buffer one word a
cycle, lanes in order 0 to 3. Word j of a half is the j-th sample stored in that window,
so lane l's i-th sample of a window in half h is buffer word 128 h + 4 i + l.

.. list-table:: Sample buffer word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Contents
   * - [11:0]
     - photodiode sample, unsigned
   * - [13:12]
     - lane
   * - [21:14]
     - window cycle c
   * - [31:22]
     - window number k (10 bits)

Correlation and accumulators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each word of the window's half in order, the correlator reads the word, asks its
lane for the context of capture entry c at ``CAL_POS``, and adds the sample into that
lane's accumulator for the context by a read, an add and a write-back.

An accumulator holds a 40-bit sum of samples and a 24-bit count. If adding a sample
would overflow either, the entry is left unchanged and the lane's ``CAL_SAT`` bit is set.
The count saturates first unless an entry was preloaded.

.. list-table:: Accumulator words
   :header-rows: 1
   :widths: 20 80

   * - Word
     - Contents
   * - low (+0)
     - sum[31:0]
   * - high (+4)
     - {count[23:0], sum[39:32]}, count in [31:8]

- Reading a low word reads the whole entry in one access and keeps its high word in a
  latch. Reading any high word returns the latch, whatever its address, without an
  access. A low and a high read in a row therefore return one consistent entry, even
  while the correlator updates it. The latch is shared by all lanes and entries, and is
  0 after ``dsp_rst_n``, and kept through ``hresetn``.
- Writing a low word only stages it. Writing a high word writes the high word with the
  staged low word to the addressed entry in one access. The staged word is shared by all
  lanes and entries, and is 0 after ``dsp_rst_n``, and kept through ``hresetn``. An entry is cleared by writing 0 to its low
  word and then to its high word.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - firmware and correlator on one accumulator SRAM
     - A firmware access (a low read or a high write) is one access, and is never
       granted between the correlator's read of an entry and its write-back. It waits at
       most for one read, add and write-back. Against a correlator update of the same
       entry the order is free, and the result is that of one order or the other.
   * - correlator update between a firmware low write and high write
     - The high write replaces the whole entry, so an update of that entry in between is
       lost. Updates after the high write add to the written value.
   * - firmware, drain and correlator on the sample buffer
     - Drain writes go first. Firmware and correlator reads wait, at most four cycles, and
       their order is free. A firmware read returns the word as stored when it is served.
   * - firmware capture read and a capture window
     - A read served while the window is active gets ERROR. A read that the engine takes
       while no window is active, even in the cycle in which a window would start,
       holds the window back until the read has been served.
   * - firmware capture read and context reads
     - The lane answers context reads first. The firmware read waits for a free cycle.
   * - map commit and swap read-ahead in a lane
     - They never overlap, since a lane serves one request at a time. The shadow keeps
       the set as it was read at the ``MAP_NEXT`` write.
   * - a second ``MAP_NEXT`` write before the swap
     - It replaces the armed set. If a frame boundary enters the lane before the second
       set is in the shadow, the first set takes that boundary and the second is armed
       for the next.
   * - ``MAP_NEXT`` or ``SEG_DELAY`` write and a frame boundary
     - A boundary during the transfer may or may not take the new setting. The first
       boundary taken after the transfer completes always does.
   * - firmware clear and hardware set of ``CAL_HOLD`` or ``CAL_SAT`` in one cycle
     - The set wins, and the flag stays 1.
   * - ``CAL_POS``, ``CAL_DELAY`` or ``CAL_WINDOWS`` written during a run
     - ``CAL_POS`` counts from the next correlation, ``CAL_DELAY`` from the next window
       and ``CAL_WINDOWS`` at the next check before a window.

Resets
------

The two clock domains are reset apart, each by its port. ``dsp_clk`` runs whenever
``phy_refclk`` runs, including while ``dsp_rst_n`` is low. A low pulse on either reset
port, however short, resets its whole domain, because the synchronizers assert at once
and release only after two edges of their clock.

``dsp_rst_n`` alone
~~~~~~~~~~~~~~~~~~~

- The ``dsp_clk`` logic is held in reset from the second ``dsp_clk`` edge after
  ``dsp_rst_n`` falls. ``dsp_ready`` falls at the second ``hclk`` edge after that, since
  the slave's registers see it only through two more stages.
- In reset the drive codes are 0, the active map is the default map with no swap armed,
  and every register above takes its reset value. A calibration run stops, and the
  hold and saturation flags clear. The map sets, capture entries, accumulators and
  sample buffer keep their contents.
- While ``dsp_ready`` is 0 every transfer but a read of ``SLAVE_STATUS`` gets ERROR, and
  a transfer that waits for its acknowledge ends with ERROR. A write that ends this way
  may or may not have reached a map set (commit) or an accumulator (high word), and
  changes nothing else. A transfer whose acknowledge the slave took before
  ``dsp_ready`` fell completes OKAY with correct data.
- The ``dsp_clk`` logic acts again from the fourth ``dsp_clk`` edge after ``dsp_rst_n``
  rises, all lanes and the top on the same edge. Ingress words taken from that edge on
  are coded and reach the PHY 6 edges later. The cycle before the first of them counts
  as a cycle without valid.
- ``dsp_ready`` rises four ``hclk`` edges after the ``dsp_clk`` logic leaves reset. The
  engine acts only on a request that it sees rise after its reset and that the slave
  raised while the ``dsp_clk`` domain was out of reset. The slave records that state
  with each request, taken undelayed from the synchronizer that the reset clears, two
  ``hclk`` edges ahead of ``dsp_ready``. So no transfer from before the reset is
  replayed, however short the reset, and a request that the engine leaves unanswered
  ends with ERROR once ``dsp_ready`` falls. A transfer started in the first cycle after ``dsp_ready`` rises
  is served normally.
- The ``hclk`` side is not reset, and ``SLAVE_STATUS`` can be polled throughout.

``hresetn`` alone
~~~~~~~~~~~~~~~~~

- The slave is in reset at every ``hclk`` edge from the first after ``hresetn`` falls to
  the second or third after it rises, as its synchronizer resolves the release.
- At the first edge of its reset the slave ends a transfer in flight and drops an
  address phase taken at that edge. Both complete at the next edge, with ``hreadyout`` 1
  and ``hresp`` 0. The dropped one has no effect, and the one in flight may or may not
  take effect. A transfer in the first cycle of its ERROR is not cut short but completes
  with the second.
- If ``hresetn`` falls within the setup time of an ``hclk`` edge, that edge is either the
  last before the reset or the first of it, and the bus sees the response of one or the
  other. An ERROR that would start at that edge is given with both cycles or, as at the
  first edge, not at all.
- After power-up the slave cannot tell the first edge of its first reset from a later
  one, so an address phase at that edge may be taken instead. A master held in reset by
  the same ``hresetn`` starts none there. If ``hready`` is 0 at that edge while the
  power-up state drives ``hreadyout`` 0 and ``hresp`` 1, the bus sees the first cycle of
  an ERROR, and the slave gives the second. Otherwise it drives ``hreadyout`` 1 and
  ``hresp`` 0 from that edge.
- An address phase taken at a later edge of the reset is decided as usual. It gets
  ERROR where the section on ERROR says so, with both cycles whether ``hresetn`` is low
  or high, and a read of ``SLAVE_STATUS`` is answered at once. Any other transfer is held
  with wait states and is served normally once the slave has left reset and the engine
  has dropped its acknowledge and reports idle. A transfer started in the first or second
  cycle after ``hresetn`` rises is therefore always served, unless its address phase
  falls on the first edge of the reset, as with a pulse between two edges; it is then
  dropped. A held transfer is dropped instead if ``hresetn`` is low at the edge that
  takes it, or falls again before the slave leaves reset. The slave then ends it at the
  next edge after the take or the fall, and it completes at the edge after that, with
  ``hreadyout`` 1 and ``hresp`` 0.
- ``hresetn`` also reaches the ``dsp_clk`` domain through a synchronizer of its own, and
  two ``dsp_clk`` edges later ends the engine's service of a transfer in flight. The
  engine's idle report clears at once. An access that the engine has begun
  is finished but not acknowledged, and a write takes effect whole or not at all.
- Nothing else in the ``dsp_clk`` domain is reset. The symbols, the maps and delays, the
  registers and a calibration run carry on, and ``dsp_ready`` keeps its value.

Ports in reset
~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. A transfer that the
slave holds during its reset is served only after the reset.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Port
     - In reset
     - Behaviour
   * - AHB-Lite
     - ``hclk`` domain
     - transfer in flight ended, later transfers held with wait states until the reset
       ends (see ``hresetn`` alone)
   * - AHB-Lite
     - ``dsp_clk`` domain
     - ERROR for every transfer but a read of ``SLAVE_STATUS``
   * - ingress
     - ``dsp_clk`` domain
     - words dropped, codes 0 at the PHY
   * - PHY photodiode
     - ``dsp_clk`` domain
     - samples ignored

Revisions
---------

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Revision
     - ``ID``
     - Change
   * - 1
     - 0x4450_0001
     - first release of the interface. ``CAL_SAT[7:4]`` read 0
   * - 2
     - 0x4450_0002
     - ``CAL_SAT[7:4]`` report capture entries without valid (see Capture without
       valid), made in metal only on the layout of revision 1

Derivative with 256 map sets
----------------------------

The derivative ``dpd_top_m256`` holds 256 map sets in each lane and is otherwise the
block above: the same ports, clocks, modes, PHY, pipeline, latency, throughput,
calibration and resets. Only the differences below apply to it. Every rule above that
names a set number holds for sets 0 to 255.

One RTL serves both designs. ``dpd_lane`` and ``dpd_top`` take the parameter
``MAP_SETS``, 64 in the base and 256 in the derivative, and a set number is 6 or 8 bits
wide. ``MAP_ENTRIES`` stays 16. A hardened block is instantiated with no parameter
override, so the derivative has cells of its own, ``dpd_lane_m256`` and
``dpd_top_m256``, each of which sets ``MAP_SETS`` to 256 inside itself. The derivative's
top instantiates ``dpd_lane_m256`` four times. Both lane cells can therefore sit in one
library.

.. list-table:: Differences of the derivative
   :header-rows: 1
   :widths: 26 32 42

   * - Item
     - Base
     - Derivative
   * - ``haddr``
     - [15:0]
     - [16:0]
   * - lane ``cfg_addr`` (inside the block)
     - [11:0]
     - [12:0]
   * - ``ID``
     - 0x4450_0002
     - 0x4450_0102
   * - ``MAP_NEXT``
     - [5:0] map set
     - [7:0] map set
   * - ``MAP_ACTIVE``
     - [5:0] active set, [8] default map, [9] swap armed
     - [7:0] active set, [8] default map, [9] swap armed
   * - capture entry, set (0 with the default map)
     - [119:114]
     - [121:114]
   * - capture entry, default map
     - [120]
     - [122]
   * - capture entry, window number
     - [127:121], low 7 bits
     - [127:123], low 5 bits
   * - map sets
     - 0x1000 + 0x800 l + 32 n + 4 w, n 0 to 63
     - 0x10000 + 0x2000 l + 32 n + 4 w, n 0 to 255, up to 0x17FFF
   * - unmapped
     - as listed under Address map
     - 0x0020 to 0x00F8, lane register indexes 5 to 15, 0x0200 to 0x3FFF, 0xA400 to
       0xFFFF and 0x18000 to 0x1FFFF

All other regions, registers and fields are the base's, at the same addresses below
0x10000. An unmapped address gets an ERROR decided in the slave at once, as in the base.
The map-set words keep their layout and their staging, commit and swap rules. The
capture entry has no spare bit, so the window number that it keeps is 2 bits shorter.
