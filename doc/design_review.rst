Design review
=============

The plan was checked before design work by working concrete cases through it, against
the requirements alone. Every fault below was shown with its failing case and is fixed
in the plan and the interface specification. No target was relaxed. Rows R1 to R13 come
from the first reading, and rows S1 to S6 from a second reading of the fixed plan. Rows
L1 and L2 come from the crossings check of the first whole sign-off of the routed top.
Rows E1 to E5 come from a reading of the release 1.3 change (a functional ECO in metal only),
against the sign-off command's own description and the project's scripts, before that work; the
make targets that cover them are those of its release commit a9afd08. Rows P1 to P9 come from the
release 1.4 change (revision 2 in the sources and the lane's power recovery, plan, Power recovery
of release 1.4). Rows G1 to G5 come from a reading of the release 1.5 change (the 1.171875 GHz
speed grade, plan, Speed grade of release 1.5) before that work. Rows R29 to R33 come from a reading of
the derivative with 256 map sets a lane (plan, Derivative with 256 map sets a lane) before its
RTL, and rows D1 onwards from a second reading of its plan by a reviewer who had no part in it.
Rows H1 to H3 come from a reading of the AHB-Lite slave and the register engine against the
interface specification (Resets), after release 1.5 and the derivative's first pass; their fix
is in both designs.

Bench runs are named as in the testbench (workload, swap, delays, calibration,
conflicts, saturation, ahb_errors, dsp_reset, dsp_pulse and hclk_reset). The CI
floorplan check is the one that ``make lane-check`` runs on the placed and the routed
lane. Sign-off checks are named as the sign-off command names them. A cover that does
not exist yet is marked as not yet run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With segment delays (0, 2, 4, 7) and a swap at a frame boundary, delaying the
       symbols before the lookup codes the last 7 symbols of the old frame with the new
       set on segment 3 and the old set on segment 0, 13 wrong codes at every swap.
     - high
     - Index and look up on the undelayed symbols, then delay the 4-bit codes per
       segment with 7 codes of history. Latency stays 6.
     - swap
   * - R2
     - The PHY gives all four lanes' samples in one cycle, and the single-port sample
       buffer takes one write a cycle, so three samples are lost and stale words are
       correlated again.
     - high
     - A holding register per lane, drained one word a cycle. Only words stored in the
       current window are correlated.
     - calibration
   * - R3
     - A delay register covering the pipeline and the PHY misses the window start's
       transport, the lane's sample register and the path to the buffer, so every
       sample lands two or more cycles late in an unrelated context.
     - medium
     - ``CAL_DELAY`` covers the PHY and optics alone. The sequencer adds a fixed term of
       9 edges, counted in the RTL and equal in every lane.
     - calibration, with a PHY model of known delay
   * - R4
     - A window takes about 400 cycles while firmware needs over 1.6 us to read 128
       words, so window N + 2 overwrites the half being read, and nothing tells which
       window a word came from.
     - medium
     - A hold flag per half, set when its window completes and cleared by firmware. The
       sequencer waits before overwriting a held half. Each word carries its window
       number.
     - conflicts (a held half read during the next window, and a window that waits for
       a held half), calibration
   * - R5
     - The two words of a 64-bit accumulator are read about 14 cycles apart while the
       correlator adds to it, so the low word can come from before a carry and the high
       word from after it.
     - medium
     - Reading the low word latches the entry, and the high word is read from the
       latch.
     - conflicts, with a preloaded entry that carries across bit 32
   * - R6
     - With ``dsp_rst_n`` low and ``hresetn`` high, the slave waits for an acknowledge
       that never comes, and a commit acknowledged just before the reset is replayed
       after it, writing zeros over a map set.
     - high
     - The ``dsp_clk`` reset state is synchronized into ``hclk`` (``dsp_ready``).
       Transfers get ERROR while it is low, and one in flight ends with ERROR. The engine
       acts only on a request that rises after its reset. Synchronizers use flops with an
       asynchronous reset and stay out of the chains.
     - dsp_reset
   * - R7
     - ``hresetn`` pulses while the engine holds a long capture read, and the first write
       after the reset is acknowledged by the old read's acknowledge and never happens.
     - high
     - A four-phase handshake. ``hresetn`` synchronized into ``dsp_clk`` ends the
       engine's service, and the slave holds its first transfer until the acknowledge is
       low and the engine idle. A transfer in flight may or may not take effect, as the
       interface specification says.
     - hclk_reset
   * - R8
     - A byte store drives one byte lane, and with no byte enables the other three bytes
       of a register or map word take undefined data. Some sizes and writes to capture
       had no stated response.
     - medium
     - Writes must be 32 bits. Other write sizes, sizes above 32 bits and writes to
       read-only registers and regions get ERROR.
     - ahb_errors
   * - R9
     - A context that receives every sample wraps its 24-bit count after 524,288 windows
       while its 40-bit sum keeps adding. ``CAL_POS`` of 48 to 63 selects symbols outside
       the captured word.
     - medium
     - Sum and count saturate together, leaving the entry unchanged, with a sticky flag
       per lane. ``CAL_POS`` above 47 gets ERROR.
     - saturation (preloaded entries driven into saturation), ahb_errors (``CAL_POS``
       of 48 to 63)
   * - R10
     - An ingress delay of 360 ps counted from ``phy_refclk``, while the ingress flops see
       the clock about 0.5 ns later, fails hold on all 389 ingress bits by about 175 ps.
     - high
     - Port budgets count from the mean clock arrival at the port registers, and the
       encoder is clocked with a matched insertion (``enc_clk``, row S1).
     - sign-off sdc and constrained on ``dpd_top`` (early run on the synthesized netlist
       in CI). Slack on the routed top and flat timing not yet run.
   * - R11
     - 105 um is 2,187.5 M5 pitches, so lanes 1 and 3 at a 105 um pitch sit half a track
       off the die's grid, and their 805 south pins cannot drop straight onto the PHY.
     - high
     - Partition and macro origins snapped, x to 0.432 um and y to 8.64 um. The PHY's
       pin groups follow the lanes, and their offsets are listed in PHY views and
       assumptions.
     - CI floorplan check (pins on tracks, every ``phy_*`` pin over its PHY pin in all
       four lane groups). Sign-off routing on ``dpd_top`` not yet run.
   * - R12
     - At 52% utilization the partition is about 130 um tall, so the 84 um capture SRAM
       cannot sit in its north half.
     - medium
     - Capture SRAM in the north-east corner over its full height, with the column widths
       stated. The bottom band holds the lookup, delay and drive registers.
     - Lane placement at 12 map entries and Lane at 16 map entries, placement to GDS
       (run records), CI floorplan check (utilization, macros)
   * - R13
     - The top SRAMs' M4 supply pins, joined by M5 straps, cannot reach M7 because both
       are vertical, and a lane's M6 strap covers reserved M6 tracks.
     - medium
     - M6 straps over and around the top SRAMs. The lanes may cover free tracks with
       their M6 straps, and their LEF shows which tracks stay free.
     - sign-off grid and ir on ``dpd_lane`` (Lane at 16 map entries, placement to GDS),
       CI floorplan check (free M6 tracks against the LEF). Grid and ir on ``dpd_top``
       not yet run.
   * - S1
     - The encoder had no way to receive the clock that the ingress budget is timed to,
       so the 360 ps budget could not be met at the chip.
     - high
     - ``enc_clk`` output, a branch of the ``dsp_clk`` tree after the mux whose edge
       leaves with the ingress registers' mean arrival. The integration notes state the
       encoder's share.
     - generated clock on ``enc_clk`` in the top's constraints. Slack on the routed top
       and flat timing not yet run.
   * - S2
     - In a zero-delay simulation a PHY model that samples the codes on the same edge as
       the drive register loads them sees the new value, so a latency one cycle short
       passes and calibration is aligned one cycle wrong.
     - medium
     - The PHY model takes the codes present just before each edge, and the bench
       requires a latency of exactly 6 with no spread.
     - workload, calibration
   * - S3
     - A ``dsp_rst_n`` pulse shorter than an ``hclk`` cycle is missed by a plain
       synchronizer, and the slave then waits for an acknowledge that the reset has
       dropped, hanging the bus.
     - high
     - ``dsp_ready`` is an ``hclk`` reset synchronizer that the ``dsp_clk`` domain's reset
       clears asynchronously, so every reset is seen.
     - dsp_pulse
   * - S4
     - Clearing an accumulator during a run as two word writes lets the correlator update
       between them, leaving a sum and a count that belong to no state.
     - medium
     - The low word is staged and the high word writes the whole entry in one access,
       never between a correlator read and its write-back.
     - conflicts
   * - S5
     - A reset of one domain changed the handshake's held address and data while the
       other domain was sampling them.
     - medium
     - The held registers have no reset and change only while the handshake is idle.
     - dsp_reset, dsp_pulse, hclk_reset
   * - S6
     - Held samples could outlive their captured symbols, since the next window rewrites
       the capture, and a capture read during a window returned a mix of two windows.
     - medium
     - A capture hold flag, the window number in every capture entry, and ERROR on a
       capture read while a window is active.
     - conflicts, calibration
   * - L1
     - ``hresetn`` falls just before a ``dsp_clk`` edge while the engine acknowledges a
       transfer. Its synchronizer clears at once, so the engine's state flops and
       acknowledge decide on the abort at different edges, and the engine can stop with
       nothing issued and never report idle, holding every later transfer.
     - high
     - The engine sees the synchronized ``hresetn`` through two more ``dsp_clk`` stages.
       Only its idle output is still cleared at once.
     - crossings, hclk_reset
   * - L2
     - The ``dsp_clk`` domain enters reset while the slave waits for an acknowledge.
       ``dsp_ready`` falls asynchronously to ``hclk`` and the slave's registers decide on
       it apart, so a transfer can end OKAY with part of its read data, or the state
       register can take an illegal value.
     - high
     - The slave sees ``dsp_ready`` through two more ``hclk`` stages after the reset
       synchronizer, which still catches a reset of any length.
     - crossings, dsp_reset, dsp_pulse
   * - E1
     - An incremental detailed route of the routed top reroutes neighbours and clock trunks
       that the patch never touched. The frozen clock tree compares cells and sinks, not
       wires, so hold slack of under 10 ps moves unseen and nearly every mask changes.
     - high
     - Only the nets of the netlist difference are routed, every other net held as special
       wiring in a scratch session and the routes spliced into the patched DEF (plan,
       Functional ECO of release 1.3). The ECO configuration bounds nets_rerouted to the
       plan's count and [frozen] layers names the layers left unchanged.
     - ECO sign-off: frozen (nets_rerouted, layer items), goals; runs/release-1.3.rst, masks
   * - E2
     - Stitching the used spare flops into the nearest chain fails the top scan check, which
       counts spare flops apart. DFFASRHQNx1 has no scan input, and the nearest chain may
       be the ``hclk`` chain.
     - medium
     - The used spares stay off the chains, SE and SI tied low, listed as unscanned (plan,
       Scan). Each flop's synchronous reset is gated into its D.
     - ``make eco-top-scan-sim``; ECO sign-off: equiv, rtl (resets)
   * - E3
     - ``make spare-list`` reads the base database, so an edited doc/spares/dpd_top.csv fails
       spare-list-check, and the used spares never appear in any list.
     - medium
     - A list of the ECO's own, doc/spares/dpd_top_eco.csv, generated from its database and
       held to it. A used spare counts as free no longer, even where all its nets stay in its
       group. The base list and the spread check stay on the base.
     - ``make spare-list-check`` in ``make signoff``
   * - E4
     - Every own check (flat timing, summed IR drop, scan and reset simulations, hand-off)
       reads the base top or the unpatched RTL, so release 1.3 would ship unchecked.
     - high
     - ``make signoff`` also runs them on the ECO's layout and the patched RTL, with the bad
       cases of flat timing and IR drop, and release 1.3 is handed off from the ECO's
       database (``make eco-handoff``).
     - ``make signoff`` of the release commit
   * - E5
     - The ECO configuration's first run fails record, having no row in runs/signoff.csv, and
       a listed timing miss would make ``--release`` impossible.
     - medium
     - A ``--record`` run of the ECO configuration first, committed with the other rows
       unchanged, then the clean ``make signoff`` and ``--release`` at that commit. A miss
       that survived three attempts would stay pending and the README would say that release
       1.3 is not signed off.
     - ECO ``--record`` run, then ``--release`` (runs/release-1.3.rst)
   * - P1
     - With 23 clock gates holding 1,952 flops behind them, a gate whose test enable is not
       joined to ``scan_en`` stops every chain that crosses its registers in shift, and a
       chain that ends behind a closed gate reads a constant.
     - high
     - The flow joins every gate's SE to ``scan_en`` as before, and the chains are stitched
       by location through gated and free flops alike (4 chains of 1,001 to 1,002 flops).
     - ``make lane-scan-sim`` and its bad cases on the routed netlist; the floorplan check
       (chains); sign-off timing in shift mode
   * - P2
     - The lookup works a stage later, so the copies load a cycle after the swap is decided.
       A ``MAP_NEXT`` fetch that lands in the swap cycle has replaced the shadow map by then,
       and the frame would start on the set armed next, not the one that was due.
     - high
     - The map store keeps the replaced shadow map (``shadow_prev``, behind its own gate)
       and the copies load from it when a fetch landed in the swap cycle.
     - lane swap bench (fetch swept across the swap edge, a swap at every frame) and its bad
       copies; locked bench swap and conflicts runs
   * - P3
     - A gate's enable arrives from the registers through the gate's own tree position, and
       an enable that is late at SS or changes during the clock's high phase at FF corrupts
       every register behind the gate.
     - high
     - Sign-off times the gates' enable checks in every mode at SS and FF, and flat timing
       holds the test enables at 0 in shift so that the gated registers and their enables
       are timed there too.
     - sign-off slack (func and shift, SS and FF) of both levels; ``make flat-timing``
   * - P4
     - A gated register with a synchronous reset (the map copies, the shadow map and its
       copy, the staging words, the delay settings) keeps its value through reset if its
       gate stays closed while the reset is low.
     - high
     - Synthesis folds the reset into each gate's enable, so the gate opens for the reset.
     - lane swap bench (reset in traffic: default map, zero delays and staging after it);
       ``make reset-x-check``; sign-off equiv and rtl; locked bench dsp_reset and dsp_pulse
   * - P5
     - New enables (the late swap, the shadow copy's load, its select, the sampled delay
       setting) that no run exercises leave their gate or select untested.
     - medium
     - The locked bench reaches each of them, and the one mutant that it leaves in the new
       logic (the late-fetch select held at the shadow map) is killed by the lane swap bench.
     - sign-off coverage and mutants of the lane; ``make lane-swap-check``
   * - P6
     - The kit's SRAM views charge every clock edge whatever the enable, so gating an SRAM's
       clock would save power only in the model, and a goal on the lane's whole power would
       count it.
     - medium
     - The SRAMs' clocks stay ungated, and the goal is on sign-off's power_mw less
       macro_power_mw, which leaves the SRAMs out.
     - sign-off goals (lane_cell_power_mw); plan, Power recovery of release 1.4
   * - P7
     - A measure judged only on the final layout hides which one saved what, and the stage
       estimate reads combinational logic 41% high, so a logic measure judged on it would be
       misjudged.
     - medium
     - Register measures are judged at placement, gate and tree measures after the tree, on
       the stage estimate, and the logic measure on sign-off power of a routed lane.
     - plan, Power recovery of release 1.4 (Judged); runs/release-1.4.rst
   * - P8
     - Moving an SRAM or its region to shorten data wires changes the floorplan that the
       checks and the top's views assume.
     - low
     - No cause in the breakdown pointed to a long wire, so neither SRAM nor region moved.
       Only the utilization band follows the smaller lane.
     - ``make lane-check`` (macros at the same places and orientations, utilization)
   * - P9
     - Release 1.3 and earlier carry the bench of their day in tb/, so beside today's lock,
       which holds the bench, their lock check fails and they cannot be rebuilt and signed
       off as released.
     - medium
     - The README says to check such a commit out beside a lock of the two limits files
       alone.
     - a9afd08 rebuilt beside such a lock: lock, design and bench pass for all three
       configurations and the lane, top and ECO DEF and GDS equal release 1.3's recorded
       sha256; beside today's lock its lock check fails on tb/
   * - G1
     - Only the constraints move to 853.3 ps. The bench takes its clock from the design file
       (0.9033 ns), so the workload runs 5.9% slower than the mode that power signs off: power
       fails at both levels, and the lane's goal is read at 1.107 GHz activity, about 0.7 mW
       low.
     - high
     - The design files, the bench's clock, the synthesis workload dump (whose stamp now holds
       the bench's period) and the constraints all run at the grade's period. The 1.107 GHz run
       takes copies of the design files made by ``flow/grade_design.py``, chosen by the
       configurations' ``[vars]``, and the top's run takes the lanes' power from the lane's run at
       that grade.
     - whole sign-off of both levels at 853.3 ps (power's period items pass); ``make
       signoff-base-grade`` of dba4cea, whose bench reads 0.9033 ns and whose top counts the lanes
       from the lane's run at 903.3 ps (runs/release-1.5.rst)
   * - G2
     - The lane's own ``*`` port entry asks for 0.45 ns, but half of 853.3 ps is 426.65 ps, so
       every north and west port fails its input and output delay and the lane cannot pass.
     - high
     - The entry is 50% of the period (``input_pct``, ``output_pct``), which holds at both
       grades and in shift; the partition budgets document says how far each budget moved.
     - lane sign-off's sdc check at 853.3 ps (release run of dba4cea) and at 903.3 ps
       (``make signoff-base-grade`` of dba4cea), 20 of 20 items each
   * - G3
     - A first look that runs ``make flat-timing`` after the period edit lays both levels out
       again, since the stage stamps hash the constraints, and reports on new layouts instead of
       release 1.4's.
     - medium
     - The first look ran the flat timing script and sign-off's timing directly on release 1.4's
       databases, and recorded the sha256 of both final DEF files before and after (unchanged).
     - runs/release-1.5.rst, First look
   * - G4
     - A 1.107 GHz run with ``--record`` writes period 0.9033 over 0.8533 in runs/signoff.csv, and
       the clean make signoff and ``--release`` then fail the record check at both levels.
     - medium
     - ``make signoff-base-grade`` runs without ``--record``; runs/signoff.csv keeps the whole runs
       at 853.3 ps, recorded before ``--release``.
     - ``make signoff-base-grade`` in the release build of dba4cea, after its clean make signoff
       and both ``--release`` runs, whose record checks passed (18 of 18 each); runs/signoff.csv
       unchanged since 7c8c109 (runs/release-1.5.rst)
   * - G5
     - Scaling ``CAL_DELAY`` by 903.3/853.3 treats the PHY's latency, which is whole edges at
       either grade, as a fixed time: with 30 edges in the PHY and 2 ns of optics the setting
       stays 32 at both grades, and scaling gives 34, so every sample is stamped two window
       cycles early and added into the wrong context (the fault of R3).
     - medium
     - The setting is the PHY's latency in edges plus the optics delay divided by the period,
       rounded to an edge; the PHY's latency in edges is an assumption for the analog team.
     - integration notes, CAL_DELAY at each speed grade; PHY views, assumptions
   * - R29
     - The lane's floorplan script places the west scan pins at fixed heights up to 73.45 um. In a
       lane about 155 um tall the 84 um map SRAM snaps down to y = 69.12 um, so ``scan_out[3]``
       lies 4.3 um under the SRAM's M4 obstruction, chain 3 is open in every lane and the
       floorplan check fails.
     - high
     - The floorplan script and the floorplan check derive the west pin rows from the map SRAM's
       place, the last pin at least 2 um below it.
     - ``make lane-m256-check`` (placed and routed, with the bad case of a scan pin under the
       SRAM failing) and ``make lane-m256-scan-sim``, 4 chains, in the build of ec8be09
   * - R30
     - A hardened block is instantiated with no parameter override, and a design file can set
       only defines. With ``MAP_SETS`` set by a define alone, both designs keep the cell names
       ``dpd_lane`` and ``dpd_top``, the derivative top's macro entry ``dpd_lane_m256`` matches
       no instance, and the two lane cells cannot sit in one library.
     - medium
     - ``dpd_lane_m256`` and ``dpd_top_m256`` are one-module files that set ``MAP_SETS`` to 256
       inside themselves, and the derivative's top instantiates ``dpd_lane_m256`` with no
       override.
     - the derivative top's levels check in its whole sign-off run (1 of 1 item), with the cells
       ``dpd_lane_m256`` and ``dpd_top_m256``
   * - R31
     - CI runs only lock, design, bench and early checks of the derivative. The 17-bit decode,
       the old window's ERROR, the capture entry's new fields and the 256x256 wrapper are switched
       off in the base, so no landing counts their coverage or mutants.
     - medium
     - Once the derivative's bench passes, CI runs its coverage and mutants with an output
       folder of their own, and the README gives CI's time.
     - CI's ``function-check-m256`` (lock, design, bench, coverage, mutants)
   * - R32
     - Sets n and n + 64 catch a lost bit 6 of the set number but not a lost bit 7: with bit 7
       lost, set 255 becomes 127, which is self-consistent, and no n / n + 64 pair collides.
     - medium
     - Sets n, n + 64, n + 128 and n + 192 (63, 127, 191 and 255) are each written with their
       own contents before any of them is read back or swapped in.
     - the bench run ``map_sets`` of the derivative
   * - R33
     - The specification's lock gains the derivative's two limits files and loses the bench.
       Release 1.4 or 1.5 checked out from its commit then fails the lock check against today's
       lock, as release 1.3 already does, so rebuilding those releases from their commits is not
       possible as the README states it.
     - medium
     - The README's release table names the lock of each release's day: for 1.4 and 1.5, the
       two base limits files and tb/.
     - README, Earlier releases
   * - D1
     - The workload swaps over all 256 sets, each committed first since contents are undefined
       at power-up. With 8 writes a set that is 8,192 writes, about 360 us of simulated time at
       44 ns an access, some 65 s of simulation against the bench's limit of 40 s for all runs.
     - high
     - Each swap of the workload commits its set first, and the swaps step through the 256 sets
       by a stride of 97, so a run's swaps spread over the whole range without committing every
       set. The directed cases share one run (``map_sets``).
     - derivative's bench in the whole sign-off runs of both levels (17 of 17 items at the top)
   * - D2
     - The added hierarchy level breaks every lookup by a bare name: ``u_phy/dsp_clk`` in the
       top's constraints matches nothing, so ``dsp_clk`` is never defined, the PHY's supply pins
       are left unconnected by ``-inst_pattern {^u_phy$}``, and the crossings, spare lists,
       clock-tree script and the bench's lane instance name nothing.
     - medium
     - Scripts, constraints and configurations find objects by master or through a hierarchy
       prefix that is empty in the base; placement fails on a constraint that matches nothing.
     - ``make lane-m256-place`` in CI, and the derivative top's sdc (22 of 22) and crossings
       (11 of 11) checks in its whole sign-off run
   * - D3
     - The floorplan check's band (49.9 to 50.9% routed) rejects the plan's own outline (52.0%
       routed, about 51.3% placed), and it looks for the map SRAM by the base's master.
     - medium
     - The derivative has its own band around 52%, set with its outline, and the SRAM is found
       by its role.
     - ``make lane-m256-check``: routed 51.7% in the band 51.2 to 52.8%
   * - D4
     - Only the layout folders are apart: flat timing, the summed IR drop and the scan shift read
       the base's parasitics and reports and write the base's folders, so a run for the
       derivative would time the base and pass.
     - medium
     - Each own check takes the design, which sets its inputs and its output folder; CI adds the
       derivative's early runs, lane placement and floorplan check.
     - ``flat-timing-m256``, ``ir-levels-m256``, ``top-m256-scan-sim`` and their bad cases; CI's
       early runs of both derivative levels
   * - D5
     - The derivative's unmapped list read "as in the base, and also ...", but the base's list
       includes everything from 0xA400 up, which covers the new map sets at 0x10000.
     - low
     - The interface specification lists the derivative's unmapped ranges in full.
     - interface specification, Derivative with 256 map sets
   * - H1
     - A ``dsp_rst_n`` pulse shorter than about 3 ns just after the address phase of a write.
       The slave raises req on ``dsp_ready`` and the engine's idle from before the reset,
       which reach ``hclk`` two edges late, and the engine, already out of its short reset,
       takes the rise and serves the write, although the transfer ends with ERROR. A register
       or ``MAP_NEXT`` keeps the written value after the reset, and an accumulator low read
       loads the shared latch.
     - high
     - The slave records with each request whether either domain had entered reset, from
       the undelayed reset synchronizer outputs (``held_valid``), and the engine takes a
       request rise only with it set. The slave decides nothing on it, so row L2 stays
       closed.
     - dsp_pulse (short pulses after a write of each register kind and a map commit);
       ``make reset-race-check`` and its bad copies
   * - H2
     - ``hresetn`` sets the engine's request synchronizer and edge register between
       ``dsp_clk`` edges, so state, ack and the transfer capture decide on it apart. A split
       at the edge that leaves E_ACK (state idle, ack 1) holds every later transfer for ever,
       and a split at the edge that takes a request writes mixed data to a mixed address.
     - high
     - ``hresetn`` reaches the engine only through its two-flop synchronizer, apart from the
       idle output. The one-cycle request that the slave can raise at the edge where its own
       reset begins is marked by ``held_valid`` and left unanswered. The held registers'
       enable reads no signal that the reset changes between edges, and ``held_busy`` keeps
       them until the engine is idle again, so a request that the engine does take is whole.
     - crossings; ``make reset-race-check`` (splits forced at the ``dsp_clk`` and ``hclk``
       edges where ``hresetn`` falls) and its bad copies
   * - H3
     - Power-up, then an ``hresetn`` pulse that spans no ``hclk`` edge. The slave's state and
       hold count in reset depend on their own earlier values, so a power-up state can leave
       the reset waiting, drive ``hreadyout`` 0 and an ERROR on an idle bus, or send a
       request that nobody made. A four-state run leaves ``hreadyout`` and ``hresp`` unknown.
     - medium
     - A transfer held in reset is recorded in one flop that ``hresetn`` clears directly
       (``reset_hold``), and in reset state, ``hreadyout`` and ``hresp`` follow only the
       transfer at that edge, that flop and an ERROR's first cycle on the bus (row H4).
     - ``make reset-race-check`` (bad power-up states), ``make reset-x-netlist`` (four-state, on
       a gate netlist) and their bad copies; hclk_reset
   * - H4
     - A write of ``SLAVE_STATUS`` taken at a later edge of an ``hresetn`` reset, with
       ``hresetn`` still low. The slave drives the first ERROR cycle and then ``hreadyout`` 1
       with ``hresp`` 0, an OKAY after one ERROR cycle, because the second cycle was given
       only with ``reset_hold`` set, which ``hresetn`` holds clear. An ERROR in its first cycle
       when ``hresetn`` falls is cut short the same way.
     - high
     - In reset the slave gives the second cycle wherever the bus shows the first (``hready``
       0, ``hreadyout`` 0, ``hresp`` 1), and ``reset_hold`` records held transfers only. No flop
       can record the take while ``hresetn`` holds the clear, and a flop without it has its
       power-up value at a pulse between two edges, so the bus itself is read. A power-up
       state that drives the first ERROR cycle on a waiting bus now gets the second cycle, and
       any other gets OKAY from the first edge. With ``hready`` following ``hreadyout``, a
       four-state run of a gate netlist therefore sees ``hresp`` unknown for one cycle after
       the first reset edge. The four-state checks hold ``hready`` at 1, as a bus in reset
       gives, and see it known from that edge.
     - hclk_reset (ERROR takes at later reset edges, ERROR in flight, protocol monitor in
       reset); ``make reset-race-check`` (power-up states)
   * - H5
     - ``hresetn`` falls within the setup time of the edge at which an ERROR starts.
       ``hreadyout`` can take its reset value (1) while ``hresp`` takes its next value (1), so
       the bus shows an ERROR's second cycle without its first. A reset that meets the edge
       that ends a wait with ERROR does the same.
     - low
     - The response is coded in two flops, ``hresp`` and ``ready_code``, and ``hreadyout`` is
       their XNOR. OKAY, the reset value, differs from a wait and from an ERROR's first cycle
       in one flop each. An ERROR's second cycle differs in both, and it is next only where
       the bus shows the first, where the reset gives it too. So the bus sees the response of
       the edge before the reset or that of its first edge, whatever master drives it.
     - ``make reset-race-check`` (an ERROR at once and a wait ended by ``dsp_ready`` 0, started
       at the edge that it splits, each checked cycle by cycle) and its bad copy

