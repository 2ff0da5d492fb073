An ERROR split by a falling hresetn
===================================

``hresetn`` falling within the setup time of the ``hclk`` edge at which the AHB-Lite slave starts an
ERROR could give the bus an ERROR's second cycle without its first. The synchronized reset is the
synchronous reset of the slave's state and response flops, and it falls as soon as ``hresetn`` does,
so at that edge each flop may take its reset value or its next one. ``hreadyout`` and ``hresp`` were
flops of their own, with reset values 1 and 0 and next values 0 and 1, and of their four mixes
``hreadyout`` 1 with ``hresp`` 1 is illegal. A master outside that reset samples it. Both causes did
this: an address phase that the ERROR table answers at once, and a wait that ``dsp_ready`` 0 ends.
Review row H5, in both designs, since the slave is in the top's RTL that they share.

Mend
----

The response is coded in two flops, ``hresp`` and ``ready_code``, and ``hreadyout`` is their XNOR
(commit c3fb6ba):

.. list-table::
   :header-rows: 1

   * - Response
     - ``ready_code``, ``hresp``
     - ``hreadyout``, ``hresp``
   * - OKAY (reset value)
     - 00
     - 1, 0
   * - ERROR, first cycle
     - 01
     - 0, 1
   * - wait state
     - 10
     - 0, 0
   * - ERROR, second cycle
     - 11
     - 1, 1

A wait state and an ERROR's first cycle each differ from OKAY in one flop, so a split gives that
response or OKAY. An ERROR's second cycle differs in both, and it is next only where the bus shows the
first, where the reset gives it too. So the bus sees the response of the edge before the reset or that
of its first edge, whatever master drives it. Synthesis keeps register names and polarity, so the
netlist stores the same code (``u_ahb_slave.ready_code`` and ``u_ahb_slave.hresp``, with an XNOR to the
port). The hresetn crossing's reason in both tops' sign-off configurations no longer rests on the AHB
master being held in the same reset, and also says what a transfer taken at the edge where
``hresetn`` rises gets.

Tests
-----

The race bench now starts an ERROR at the edge that it splits, for four causes (a write of
``SLAVE_STATUS``, an unmapped read of 0x00E0, a 16-bit write, a read of ``CAL_DELAY`` whose wait
``dsp_ready`` 0 ends as the ``dsp_clk`` domain is reset), with every plan of split flops and the master
outside the reset, and checks each sample from E+1 (commit 89883a2). A protocol monitor judges the
ERROR's two cycles at every ``hclk`` edge of every race trial.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Test
     - slave of f3a97ae
     - slave of c3fb6ba
   * - ``make reset-race-check``, new sections, base and derivative
     - 8 failures in each design, 2 in each section, e.g. ``hreadyout 1 hresp 1 at E+1 without an
       ERROR's first cycle before it`` with ``hreadyout`` alone left as it resolved, or ``hresp`` alone
       taken the other way; the 59 older sections pass
     - RESET RACE CHECK PASS in both designs, 192 trials, 1.0 s each; ERROR and OKAY with the reset
       each seen at every edge under test
   * - bench, 12 runs, base and derivative
     - not run again (passed in CI of f3a97ae)
     - pass
   * - ``make reset-x-check``, ``make reset-x-netlist``
     - not run again (passed in CI of f3a97ae)
     - pass, ``hreadyout`` and ``hresp`` known from ``hclk`` edge 1

The run on f3a97ae used a copy of the new bench that visits ``hreadyout`` instead of ``ready_code``.
``make reset-race-check-bad`` judges a new copy, ``error_split``, whose response is ``hreadyout`` and
``hresp`` as flops of their own (the slave of before, coded anew), and passes with 6 of 6 copies
failing. The bad copies of the four-state checks and of the race bench were brought to the mended
file, since the old patches no longer applied (``make reset-x-check-bad`` 2 of 2, ``make
reset-x-netlist-bad`` 3 of 3).

Weaknesses of the new section, not mended: a trial whose window holds a ``dsp_clk`` edge runs with
nothing put in and still counts in the tally of outcomes; the data of a read that the reset ends is
not checked, since the specification lets it take effect or not, and a read that ends with ERROR is
not checked for having been served; the monitor judges only the ERROR's two cycles, and an unknown
response only inside the new section's window.

Layouts
-------

The lanes are unchanged. Both tops were synthesized and laid out again by a new run of the flow, each
in about 80 seconds, rather than by an ECO: the netlist change is in the slave's response flops and
the flow is that fast.

.. list-table:: Stage reports (SS setup, FF hold, ps), build of c3fb6ba
   :header-rows: 1

   * - Level
     - Stage
     - Setup
     - Hold
     - Cells
   * - dpd_top
     - clock tree, repaired
     - +28.4
     - +10.1
     - 8,664
   * - dpd_top
     - global route, repaired (overflow 0)
     - +34.2
     - +10.3
     -
   * - dpd_top
     - ECO
     - +34.6
     - +10.0
     - 10,795 (5.6% SLVT), 896 spares
   * - dpd_top_m256
     - clock tree, repaired
     - +26.3
     - +8.9
     - 8,682
   * - dpd_top_m256
     - global route, repaired (overflow 0)
     - +30.0
     - +10.1
     -
   * - dpd_top_m256
     - ECO
     - +32.1
     - +10.0
     - 10,888 (6.5% SLVT), 956 spares

Synthesis gave 4,585 cells for the base top (before: 4,630) and 4,604 for the derivative's (before:
4,652). The base top's spare list was written again from the new layout (896 spares).

Sign-off
--------

Whole runs, both modes, the tops with ``--record``; the lanes' records were compared and matched (18
of 18). All four are in the build of commit c0a12d4.

The first whole run of the base top, before c0a12d4, failed two checks::

    FAIL  crossings    11 of 12 items passed, 42 s
            fail qualified/u_reg_engine.rsp_data: u_ahb_slave.ready_code: matches no crossing that an earlier entry has not taken
    FAIL  levels       0 of 1 items passed, 0 s
            fail dpd_lane: build/signoff/dpd_lane/report.json says PASS, but changed since: rtl/dpd_ahb_slave.sv

The engine's response crossing had named ``ready_code`` where it had named ``hreadyout``, but
``rsp_error`` does not reach it: a wait that the engine ends gives ``ready_code`` 0 either way. The
name was taken out (commit c0a12d4). The lane's report predated the RTL change that its design file
lists, so the lane was run again before the top. Every other check passed in that run.

.. list-table::
   :header-rows: 1

   * - Figure
     - dpd_lane
     - dpd_top (before)
     - dpd_top
     - dpd_lane_m256
     - dpd_top_m256 (before)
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
     - +39.9 / +9.1 ps
     - +45.1 / +8.8 ps
     - +31.9 / +9.0 ps
     - +67.9 / +8.3 ps
     - +44.7 / +8.5 ps
   * - Synthesized cells
     - 20,743
     - 4,630
     - 4,575
     - 18,871
     - 4,652
     - 4,594
   * - Power (TT, workload)
     - 24.59 mW
     - 193.75 mW
     - 193.68 mW
     - 25.97 mW
     - 199.25 mW
     - 199.20 mW
   * - IR drop VDD / VSS
     - 0.259% / 0.291%
     - 1.601% / 1.530%
     - 1.544% / 1.568%
     - 0.389% / 0.381%
     - 1.239% / 1.732%
     - 1.239% / 1.752%
   * - Mutants, all / control
     - 100% / 95%
     - 96.7% / 100%
     - 96.7% / 100%
     - 100% / 95%
     - 93.3% / 95%
     - 93.3% / 95%
   * - Run time
     - 11.6 min
     -
     - 22.0 min
     - 16.2 min
     -
     - 20.2 min

Lines from the reports of the two top runs::

    SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    setup/func/SS 0.045105 ns (at least 0), in_l0_data[51] to u_ingress0.sym_data[51]$_DFF_P_/D
    hold/func/FF 0.008824 ns (at least 0), u_lane1/cfg_rdata[23] to u_reg_engine.lane_rdata_q[55]$_DFFE_PP_/D
    drop/VSS 1.5677 % (at most 2), 11 mV at clkbuf_leaf_19_clkpre_trunk_head_net (227.124, 228.96)
    all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
    control 100 % (at least 70), 20 of 20 caught (4 others proved equivalent)
    SIGNOFF PASS dpd_top_m256: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    setup/func/SS 0.044734 ns (at least 0), in_l0_data[13] to u_top.u_ingress0.sym_data[13]$_DFF_P_/D
    hold/func/FF 0.00848 ns (at least 0), u_top.u_correlator.accum_ce[2]$_SDFF_PP0_/QN to u_top.u_correlator.u_accum_ram2.u_ram/ce_in
    drop/VSS 1.7517 % (at most 2), 12.3 mV at input2904 (269.433, 288.9)
    all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 3 set aside)

The base top's worst setup is now at an ingress input port (before: the sequencer's window count to
its stop flag), and its worst hold is a lane's register read data into the engine at FF. Its only
surviving mutant is still #8 (bit 13 of the window count, killed by ``make bench-long``). Lines and
branches at the top: 99.6% (898 of 902) and 99.3%; the four lines not reached are the default
branches of the slave's and the correlator's state machines. The lanes' figures are those of before, and the lane's survivor is still #95, the
derivative lane's #99.

The derivative's top reads +44.7 ps of setup, at an ingress input port as before (before: +67.9
ps), and +8.5 ps of hold at an accumulator SRAM's enable (before: +8.3 ps). Its surviving mutants are
#12, #17 and #98, as before (runs/derivative-m256.rst gives each reason). No run gave a note on the
bench's time.

Own checks
----------

All in the build of commit c0a12d4 (``make`` targets; each passed):

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Derivative
   * - flat timing, 4 sessions
     - setup +65.8 ps (func), +30.4 ps (shift); hold +10.2 ps; insertion 465.3 ps; lane port
       registers 10.2 ps against 42.66 ps; SLVT 0.55% (607 of 111,103)
     - setup +42.6 ps (func), +73.8 ps (shift); hold +10.2 ps; insertion 464.2 ps; lane port
       registers 4.7 ps; SLVT 0.67% (710 of 106,740)
   * - flat timing, bad inputs
     - 7 of 7 failed as they must
     - 7 of 7
   * - summed IR drop, VDD / VSS
     - 0.663% / 0.699%; 4 bad cases
     - 0.709% / 0.869%; 4 bad cases
   * - lane floorplan check and lane scan shift, with bad inputs
     - pass (17 and 3 bad inputs failed)
     - pass (8 and 3 bad inputs failed)
   * - scan shift of the top, all 20 chains
     - pass
     - pass
   * - hand-off and its check, bad inputs
     - pass; 9 bad inputs failed
     - not run
   * - spare list, spread and nearest, with bad inputs
     - the list rewritten from the new top (896 spares, doc/spares/dpd_top.csv); pass
     -
   * - four-state reset checks, race bench, with bad copies
     - pass (2, 3 and 6 bad copies failed)
     - the race bench passes
   * - lane swap bench, lane power breakdown, decap cells, with bad inputs
     - pass
     -

make signoff with an empty build folder
---------------------------------------

``make signoff`` at commit ffefe4f (the layouts' and configurations' code of c0a12d4), in a clone
whose build folder was empty, exited 0 in 58.1 minutes (58m5.96s). It rebuilt both base levels byte
for byte the working build's (``final.def`` and ``final.gds`` of the top, the lane's GDS and the top's
netlist by sha256), gave SIGNOFF PASS for dpd_lane (29 checks) and dpd_top (30, the lock and the
record compared, 18 of 18, setup +45.1 ps and hold +8.8 ps as recorded), with the notes of the runs
above, and every own check and bad input passed with the figures of the table above. The long bench
runs passed beside the sign-off runs: window_limit in 140.0 s and window_wrap in 1,180.9 s.

CI (``.ci/run`` on a clean clone of ffefe4f, empty HOME) exited 0 in 17.4 minutes.

Not run
-------

- ``signoff run --release`` and ``make signoff-base-grade`` (903.3 ps) on the new base top.
- The derivative's hand-off, base grade and long bench runs.
