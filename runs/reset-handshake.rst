Register handshake across resets
================================

Three faults in the AHB-Lite slave and the register engine were found against the interface
specification (Resets), after release 1.5 and the derivative's first pass. All three are in the top's
RTL that both designs share, so both tops were synthesized and laid out again from the mended RTL
(commit fe6349c) in a new run of the flow, not by an ECO. The lanes are untouched. This record holds
the failing cases, the mend, the tests and the runs of both designs. The review rows are H1 to H3.

Faults and causes
-----------------

1. A ``dsp_rst_n`` pulse shorter than about 3 ns, within a nanosecond of the edge that starts a
   write's address phase, served the write after the reset although the transfer ended with ERROR.
   The slave raised req on ``dsp_ready`` and the engine's idle, which reach ``hclk`` two edges late,
   and the engine, already out of so short a reset, took the rise as a new transfer. CAL_WINDOWS read
   0x1234, CAL_DELAY 0x2A5 and MAP_ACTIVE 0x10 after the reset, and an accumulator low read loaded
   the shared latch.
2. ``hresetn`` set the engine's request synchronizer and edge register asynchronously
   (``req_clear_n``), so state, ack and the transfer capture decided on a signal that changed
   between ``dsp_clk`` edges. Split one way at the edge that leaves E_ACK, every later transfer
   waited for ever; split at the edge that takes a request, the engine wrote mixed data to a mixed
   address. The crossing entry for ``hresetn``, the comment above ``u_bus_rst_sync`` and review row
   L1 said that the state machine saw ``hresetn`` only through that synchronizer.
3. In reset the slave's state and its two-bit hold count depended on their own earlier values, so
   a power-up state survived an ``hresetn`` pulse that spans no ``hclk`` edge: wait states and an
   ERROR on an idle bus, or a request that no transfer made. The RTL four-state check passed only
   because an ``if`` on an unknown condition takes its else branch in RTL simulation.

Mend
----

- The slave loads ``held_valid`` with the held registers: whether either domain had entered reset,
  from the ``dsp_ready`` reset synchronizer's output and the slave's own reset, both undelayed. The
  engine takes a request rise only with it set. The slave decides nothing on it, so review row L2
  stays closed.
- ``hresetn`` no longer sets the engine's request synchronizer or edge register. The held registers'
  enable reads only ``state``, ``req`` and ``held_busy``, none of which a reset changes between
  edges. ``held_busy`` is set while req is high and clears at the acknowledge, or when the engine is
  seen idle after a request that ended without one, so the registers stay until the engine has
  taken them. The one-cycle request that the slave can raise at the edge where its reset begins is
  marked by ``held_valid`` and left unanswered.
- The hold count is replaced by ``reset_hold``, one flop that ``hresetn`` clears directly, set when
  a transfer is taken in reset. In reset, state, ``hreadyout`` and ``hresp`` follow only the
  transfer at that edge and that flop.

An independent reading of the first version of the mend found three faults, each fixed before
layout: ``hresp`` in reset still read the power-up state and ``rst_n_previous`` (``reset_hold`` now
records an ERROR taken in reset too); the held registers could be reloaded after a one-cycle request
before a slow ``dsp_clk`` engine had taken them (hence ``held_busy``); and three crossing entries
stated what the RTL no longer did. The first version's enable, which read the acknowledge and idle
synchronizers that the slave's reset clears at once, was replaced before that reading ended.

Tests
-----

Each test was run on the RTL of commit df261da (before the mend) and of fe6349c, for both designs.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Test
     - df261da
     - fe6349c
   * - bench run ``dsp_pulse``: seven writes and reads each cut by a pulse of 0.2 to 1.5 ns
     - 51 failures, e.g. ``CAL_WINDOWS after a write cut by a pulse: read 0008 = 00001234``
     - BENCH PASS, base and derivative
   * - ``make reset-race-check``: every flop that a falling ``hresetn`` meets forced to either
       outcome at 56 edges, alone, all but it and all together
     - 155 failures in 252 trials, e.g. ``bus hung`` after the edge that leaves E_ACK, and
       ``the engine served a write of 000002a5 to 0000c that no transfer made``
     - pass, 160 trials (4 skipped with an edge of the other clock in the window), both designs
   * - ``make reset-race-check``: 256 power-up control states with the ``dsp_clk`` domain in reset,
       128 with ``dsp_ready`` at 1, each with an ``hresetn`` pulse between two edges
     - 88 and 44 states failed
     - pass, both designs
   * - ``make reset-x-netlist``: the four-state reset run on a generic gate netlist of the top
     - the slave's old reset branch leaves ``hreadyout`` unknown from ``hclk`` edge 1 (the RTL run
       of the same copy passes)
     - pass

``make reset-race-check-bad`` and ``make reset-x-netlist-bad`` bring each fault back by a patch and
pass only if every copy fails with its line. The race bench names some 70 registers of the slave and
the engine, so a rename breaks its compile. It does not split multi-bit registers bit by bit, and it
also fails a read that no transfer made, which the specification does not forbid in so many words.
The four-state netlist is Yosys's generic cells, not the flow's netlist.

The bench's other eleven runs print what they printed before, and the workload's activity dump of
lane 3 (the lane's synthesis input) is byte for byte the same (sha256 c5352075...), so the lane was
not synthesized again.

Layouts
-------

Both lanes are byte for byte those of before (base lane ``synth.v`` 21bc1702..., ``final.def``
b36fd3dd..., ``final.gds`` b862f511..., release 1.5's; derivative lane ``final.def`` 265ece18...,
``final.gds`` d5c0ea16...). ``make base-equiv-1.5`` still proves the base lane equal to release
1.5's RTL. Both tops were synthesized and laid out again (each in about two minutes).

.. list-table:: Stage reports of the new tops (SS setup, FF hold, ps)
   :header-rows: 1

   * - Level
     - Stage
     - Setup
     - Hold
     - Cells
   * - dpd_top
     - clock tree, repaired
     - +31.4
     - +10.1
     - 8,645
   * - dpd_top
     - global route, repaired
     - +49.5
     - +10.1
     -
   * - dpd_top
     - ECO
     - +48.5
     - +10.0
     - 10,916 (6.0% SLVT), 911 spares
   * - dpd_top_m256
     - clock tree, repaired
     - +18.6
     - +10.0
     - 9,044
   * - dpd_top_m256
     - global route, repaired
     - +21.0
     - +10.1
     -
   * - dpd_top_m256
     - ECO
     - +22.3
     - +10.1
     - 11,283 (5.7% SLVT), 1,033 spares

Sign-off
--------

Whole runs, both modes, the tops with ``--record``; the lanes' records were compared and matched.

.. list-table::
   :header-rows: 1

   * - Figure
     - dpd_lane
     - dpd_top (release 1.5)
     - dpd_top
     - dpd_lane_m256
     - dpd_top_m256 (first pass)
     - dpd_top_m256
   * - Verdict
     - PASS, 29
     - PASS, 29
     - PASS, 29
     - PASS, 29
     - PASS, 29
     - PASS, 29
   * - Setup / hold
     - +33.8 / +6.6 ps
     - +52.6 / +8.2 ps
     - +54.7 / +5.2 ps
     - +31.9 / +9.0 ps
     - +39.6 / +8.7 ps
     - +43.0 / +8.6 ps
   * - Synthesized cells
     - 20,743
     - 4,625
     - 4,577
     - 18,871
     - 4,632
     - 4,587
   * - Power (TT, workload)
     - 24.59 mW
     - 193.8 mW
     - 193.7 mW
     - 25.97 mW
     - 199.26 mW
     - 199.29 mW
   * - IR drop VDD / VSS
     - 0.259% / 0.291%
     - 1.555% / 1.534%
     - 1.546% / 1.529%
     - 0.389% / 0.381%
     - 1.529% / 1.736%
     - 1.239% / 1.739%
   * - Mutants, all / control
     - 100% / 95%
     - 96.7% / 95%
     - 96.7% / 100%
     - 100% / 95%
     - 93.3% / 95%
     - 93.3% / 95%

Lines from the reports of the two top runs::

    SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    setup/func/SS 0.054697 ns (at least 0), in_l0_data[47] to u_ingress0.sym_data[47]$_DFF_P_/D
    hold/func/FF 0.005191 ns (at least 0), u_sequencer.cap_start[2]$_SDFF_PP0_/QN to u_sequencer.cap_window[29]$_SDFFE_PP0P_/SI
    PASS  crossings    12 of 12 items passed
            note: listed with a reason, and not verified: other/top_rst_n, other/scan_in, other/hresetn
    all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
    control 100 % (at least 70), 20 of 20 caught (4 others proved equivalent)
    drop/VDD 1.5457 % (at most 2), 10.8 mV at u_correlator.u_sample_buffer.u_ram (220.18, 240.816)
    SIGNOFF PASS dpd_top_m256: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    setup/func/SS 0.042987 ns (at least 0), in_l0_data[86] to u_top.u_ingress0.sym_data[86]$_DFF_P_/D
    hold/func/FF 0.008568 ns (at least 0), u_top.u_correlator.hold_cycle[31]$_DFFE_PP_/QN to u_top.u_correlator.stamp[6]$_SDFFE_PP0P_/SI

The base top's worst hold, +5.2 ps at FF, is a scan input (``u_sequencer.cap_start[2]`` to
``cap_window[29]`` SI), and its worst setup an ingress port. Its only surviving mutant is #8 (bit 13
of the window count, killed by ``make bench-long``); release 1.5's #92, in the hold count, went with
the count. The derivative top's worst hold, +8.6 ps at FF, is also a scan input, and its survivors
are those of its first pass (#12 and #17 in test mode, #98); the lanes' are #95 and #99 as before.
Lines and branches: 99.6% and 99.3% at both tops. Each bench took 48 to 61 s in these runs, beside
other work, against the bench check's 40 s, which is a note and not a failure.

``make signoff`` on a clean clone of commit c599414 exited 0 in 83.8 minutes. It rebuilt both base
levels, gave SIGNOFF PASS for dpd_lane (28 checks, the lock not compared since no lock stood beside
the clone) and dpd_top (29), with records 18 of 18 at both, and every own check and bad input of the
list below passed, as did the long bench runs (window_limit 199 s, window_wrap 1,772 s). The top's
final.def and final.gds were byte for byte the working build's (sha256 1e64364d... and 7e45bd5a...).

Own checks
----------

In the same build, after the whole runs (``make`` targets; each passed):

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Derivative
   * - flat timing, 4 sessions
     - setup +68.5 ps (func), +30.4 ps (shift); hold +10.1 ps; insertion 497.0 ps; lane port
       registers 10.3 ps against 42.66 ps (5% of 853.3 ps); SLVT 0.59%
     - setup +49.7 ps (func), +74.8 ps (shift); hold +10.2 ps; insertion 441.3 ps; lane port
       registers 4.4 ps against 42.66 ps; SLVT 0.60%
   * - flat timing, bad inputs
     - 7 of 7 failed as they must (port registers against 1 ps among them)
     - 7 of 7
   * - summed IR drop, VDD / VSS
     - 0.665% / 0.700%; 4 bad cases
     - 0.709% / 0.869%; 4 bad cases
   * - scan shift of the top, all 20 chains
     - pass
     - pass
   * - four-state reset, RTL and gate netlist, with bad copies
     - pass; 2 and 3 bad copies failed
     -
   * - reset race bench, with bad copies
     - pass at both designs; 3 bad copies failed
     -
   * - hand-off and its check, bad inputs
     - 13, 16 and 3 x 4 items; 9 bad inputs
     - not run
   * - spare list, spread and nearest, with bad inputs
     - the list rewritten from the new top (911 spares, doc/spares/dpd_top.csv); 0 of 107 spread
       checks failed
     -
   * - long bench runs
     - window_limit 199 s, window_wrap 1,775 s, both BENCH PASS
     - not run

The lane checks (floorplan with 17 bad copies, scan shift, swap bench, power breakdown, decap cells)
ran on the unchanged lanes and passed as before. At 903.3 ps (``DSP_PERIOD_PS``) the slow functional
session of flat timing gave the lane port registers a limit of 45.16 ps, 5% of that period.

``make handoff`` had stopped at the lane's abstract since the lane flow became a template for both
designs (commit ec8be09), because the hand-off did not pass the cell's name. It was mended (commit
1133771) and then passed. Release 1.5's hand-off had been made before that change.

Not run
-------

- ``signoff run --release`` on the new tops: the base is not released again.
- ``make signoff-base-grade`` (903.3 ps) on the new base top.
- A simulation that races ``dsp_rst_n`` against the hclk edge that raises a request, where
  ``held_valid`` may resolve late. The reasoning in the crossing entry for ``held_valid`` stands in
  for it.
- The derivative's hand-off, base grade and long bench runs, and ``make signoff-m256`` on a clean
  clone.
