ERROR responses across an hresetn reset
=======================================

An address phase that the AHB-Lite slave took at a later edge of its ``hresetn`` reset, with
``hresetn`` still low, and that got ERROR, received only the first ERROR cycle. The slave then drove
``hreadyout`` 1 with ``hresp`` 0, so the transfer completed OKAY after one cycle of ``hresp`` 1, which
AHB-Lite does not allow. Every cause of an immediate ERROR did the same (a write of ``SLAVE_STATUS``,
an unmapped read, a write of 16 bits, any transfer but a read of ``SLAVE_STATUS`` while
``dsp_ready`` is 0), in both designs, since the slave is in the top's RTL that they share. An ERROR
in its first cycle when ``hresetn`` fell was cut short the same way. Review row H4.

Cause
-----

The handshake's mend (runs/reset-handshake.rst) replaced the slave's hold count by ``reset_hold``,
which ``hresetn`` clears directly. In reset the second ERROR cycle was given only with
``reset_hold`` set, and ``hresetn`` holds it clear while low. With ``hresetn`` low at the take edge
and the next, the last branch drove OKAY.

Mend
----

In reset the slave gives the second cycle wherever the bus shows the first: ``hready`` 0 with its
own ``hreadyout`` 0 and ``hresp`` 1. ``reset_hold`` now records held transfers only (commit
f4678b7).

A flop cannot carry the ERROR through such a reset and still leave a power-up state out of the
reset. A flop that ``hresetn`` clears cannot record a take while it is low, and one without the
clear keeps its power-up value through a pulse between two edges, which the race bench deposits. An
``hresetn`` pulse during an ERROR's first cycle is a legal event that looks the same to the slave
as such a power-up state. We therefore read the bus. A power-up state that drives the first ERROR
cycle while ``hready`` is 0 now gets the second cycle at the first reset edge, and every other
power-up state still gets OKAY from that edge. The interface specification (Resets, ``hresetn``
alone) states both rules, and the race bench's power-up sweep now expects them.

An independent reading of the mend worked the cases through the RTL edge by edge and found no fault
in it. It found one older fault (review row H5, left open): ``hresetn`` falling within the setup time
of the edge at which an ERROR starts can leave ``hreadyout`` at its reset value and ``hresp`` at its
next one, a second ERROR cycle without the first. It also showed that a four-state run of a gate
netlist with ``hready`` following ``hreadyout`` sees ``hresp`` unknown for one cycle after the first
reset edge, which the power-up rule implies. The four-state checks hold ``hready`` at 1, and row H4
says so.

Tests
-----

Each test was run on the RTL of commit c404226 (before the mend) and of f4678b7, in both designs.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Test
     - c404226
     - f4678b7
   * - bench run ``hclk_reset``, new part: three causes taken at later reset edges with ``hresetn``
       low over both cycles, rising between them, high at the take edge and at the last reset
       edge; each in its first cycle when ``hresetn`` falls, for good and as a 0.3 ns pulse; a
       write and a read while ``dsp_ready`` is 0. Each checked cycle by cycle (01, 11, 10).
     - 32 failures in each design, e.g. ``SLAVE_STATUS write taken in the slave's reset, hresetn
       low over both ERROR cycles: hreadyout and hresp 01, 10, 10 in the cycles after the address
       phase, expected 01, 11, 10``, each with the monitor's ``ERROR response: second cycle
       missing``
     - BENCH PASS, both designs (2.1 s)
   * - the bench's protocol monitor, now judging every sample after the first reset, in later
       resets too
     - as above
     - all 12 runs pass, both designs
   * - ``make reset-race-check``, power-up sweep under the new rule (256 states with the
       ``dsp_clk`` domain in reset, 128 with ``dsp_ready`` at 1)
     - 64 and 32 states failed (``hreadyout 1 hresp 0 req 0 after hclk edge 1, expected 1 1 0``)
     - pass, both designs; the 160 race trials pass as before

``make reset-race-check-bad`` now also judges a copy with the old reset branch, by the race bench and
by the bench's ``hclk_reset`` run, and passes with 5 of 5 copies failing. The patches that bring back
the older faults were brought to the mended file, since the old ones no longer applied. ``make
reset-x-check``, ``make reset-x-netlist`` and their bad copies pass (``hreadyout`` and ``hresp`` known
from hclk edge 1).

The first whole sign-off run of the lane on the new tests failed one check::

    FAIL  gatesim      0 of 24 items passed, 1263 s
            fail synth/test=workload: fails from seed1, seed2, ones: BENCH FAIL at 2.810 ns: ERROR response: second cycle without the first

The monitor had been made to judge every sample but the first. In the gate-level runs the flops start
at random values or ones, and the slave's power-up state reached the bus before the first reset took
hold (the bench drives ``test_mode`` to 0 only at 4 ns, and the reset synchronizer passes ``hresetn``
straight through in test mode). The specification promises nothing there, so the monitor now starts
at the first sample with ``hresetn`` high after it was seen low (commit 20a28f8). ``signoff --only
bench,gatesim`` of the lane then passed 24 of 24 items, and the bench still fails the slave of
c404226 with the same 32 failures. The RTL runs had passed, because the simulator starts them from
zeros.

Layouts
-------

The lanes are byte for byte those of before (base lane ``final.def`` b36fd3dd..., derivative lane
265ece18...), and the workload's activity of lane 3 is unchanged (sha256 c5352075...), so no lane was
synthesized again. Both tops were synthesized and laid out again in a new run of the flow, each in
about two and a half minutes, rather than by an ECO: the flow is that fast, and the netlist change is
in the slave's reset branch. A later comment-only change gave the same synthesized tops byte for byte.

.. list-table:: Stage reports (SS setup, FF hold, ps), build of 20a28f8
   :header-rows: 1

   * - Level
     - Stage
     - Setup
     - Hold
     - Cells
   * - dpd_top
     - clock tree, repaired
     - +15.2
     - +10.1
     - 8,666
   * - dpd_top
     - global route, repaired (overflow 0)
     - +16.4
     - +10.0
     -
   * - dpd_top
     - ECO
     - +22.9 (before: +48.5)
     - +10.1
     - 10,902 (5.8% SLVT), 964 spares
   * - dpd_top_m256
     - clock tree, repaired
     - +40.6
     - +10.0
     - 8,904
   * - dpd_top_m256
     - global route, repaired (overflow 0)
     - +45.5
     - +10.1
     -
   * - dpd_top_m256
     - ECO
     - +45.7 (before: +22.3)
     - +10.0
     - 11,130 (5.5% SLVT), 930 spares

The flow's figures moved by some 25 ps each way on a netlist that differs in a few gates. Sign-off
reads both tops with more margin than the flow (below).

Sign-off
--------

Whole runs, both modes, the tops with ``--record``; the lanes' records were compared and matched. The
base's and dpd_lane_m256's columns are from the build of 20a28f8. A first whole run of dpd_top_m256
in that build was cut off by a restart of the machine before it gave a verdict, so dpd_top_m256's
column is from the build of commit 04f862e (the same code), made from an empty build folder, in which
dpd_lane_m256 was run again with the same figures (records 18 of 18).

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
     - +54.7 / +5.2 ps
     - +39.9 / +9.1 ps
     - +31.9 / +9.0 ps
     - +43.0 / +8.6 ps
     - +67.9 / +8.3 ps
   * - Synthesized cells
     - 20,743
     - 4,577
     - 4,630
     - 18,871
     - 4,587
     - 4,652
   * - Power (TT, workload)
     - 24.59 mW
     - 193.7 mW
     - 193.75 mW
     - 25.97 mW
     - 199.29 mW
     - 199.25 mW
   * - IR drop VDD / VSS
     - 0.259% / 0.291%
     - 1.546% / 1.529%
     - 1.601% / 1.530%
     - 0.389% / 0.381%
     - 1.239% / 1.739%
     - 1.239% / 1.732%
   * - Mutants, all / control
     - 100% / 95%
     - 96.7% / 100%
     - 96.7% / 100%
     - 100% / 95%
     - 93.3% / 95%
     - 93.3% / 95%

Lines from the reports of the two top runs::

    SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    setup/func/SS 0.039873 ns (at least 0), u_sequencer.window_count[3]$_SDFFE_PP0P_/QN to u_sequencer.stop_pending$_SDFFE_PP0P_/D
    hold/func/FF 0.009055 ns (at least 0), u_reg_engine.accum_staged_low[19]$_SDFFE_PP0P_/QN to u_correlator.accum_port_addr[3]$_DFFE_PP_/SI
    drop/VDD 1.6011 % (at most 2), 11.2 mV at clkbuf_sram_u_correlator_u_sample_buffer_u_ram (213.408, 261.63)
    all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
    control 100 % (at least 70), 20 of 20 caught (4 others proved equivalent)
    SIGNOFF PASS dpd_top_m256: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    setup/func/SS 0.06785 ns (at least 0), in_l0_data[17] to u_top.u_ingress0.sym_data[17]$_DFF_P_/D
    hold/func/FF 0.008296 ns (at least 0), u_top.u_correlator.buffer_wdata[19]$_DFFE_PP_/QN to u_top.u_correlator.u_sample_buffer.u_ram/wd_in[19]
    drop/VSS 1.732 % (at most 2), 12.1 mV at u_top.u_correlator.u_sample_buffer.u_ram (220.18, 261.744)
    all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 3 set aside)

The base top's worst setup is now the sequencer's window count to its stop flag, and its worst hold
a scan input at +9.1 ps (before: +5.2 ps). Its only surviving mutant is still #8 (bit 13 of the
window count, killed by ``make bench-long``). Lines and branches at the top: 99.6% and 99.3%, the
two lines not reached being the state machine's default branch. The bench took 43 s at the lane's
run and 64 s at the top's, beside other work, against the bench check's 40 s, which is a note and
not a failure.

The derivative's top now reads +67.9 ps of setup, at an input port of the ingress (before: +43.0 ps),
and +8.3 ps of hold at the sample buffer's write data (before: +8.6 ps). Its surviving mutants are
#12, #17 and #98, as before the mend (runs/derivative-m256.rst gives each reason). Its bench took
38.6 s, and dpd_lane_m256's 41 s beside the other runs, which sign-off notes.

Own checks
----------

The base's in the build of 20a28f8 and again in the run below, with the same figures; the
derivative's in the build of 04f862e (``make`` targets; each passed):

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Derivative
   * - flat timing, 4 sessions
     - setup +33.1 ps (func), +30.4 ps (shift); hold +10.1 ps; insertion 462.1 ps; lane port
       registers 10.5 ps against 42.66 ps; SLVT 0.57% (632 of 111,278)
     - setup +63.3 ps (func), +74.1 ps (shift); hold +10.1 ps; insertion 437.6 ps; lane port
       registers 4.7 ps; SLVT 0.58% (617 of 106,956)
   * - flat timing, bad inputs
     - 7 of 7 failed as they must
     - 7 of 7
   * - summed IR drop, VDD / VSS
     - 0.663% / 0.699%; 4 bad cases
     - 0.709% / 0.868%; 4 bad cases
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
     - the list rewritten from the new top (964 spares, doc/spares/dpd_top.csv)
     -
   * - long bench runs
     - window_limit 434 s, window_wrap 1,671 s, both BENCH PASS (on the bench before the monitor's
       start was mended); again in the run below, on the mended bench: 173.3 s and 1,174.1 s, both
       BENCH PASS
     - not run

make signoff with an empty build folder
---------------------------------------

``make signoff`` at commit 04f862e (the code of 20a28f8), in a checkout whose build folder was empty,
exited 0 in 64.5 minutes (64m27.7s). It rebuilt both levels, gave SIGNOFF PASS for dpd_lane (29
checks) and dpd_top (30 checks, the record compared), with every recorded figure equal to
runs/signoff.csv to its six digits, and every own check and bad input passed with the figures of the
table above: flat timing (setup +33.1 ps func, +30.4 ps shift; hold +10.1 ps; insertion 462.1 ps; 7
bad cases), the summed IR drop (0.663% / 0.699%; 4 bad cases), the hand-off and its check, the spare
checks, the scan shift simulations, the four-state reset checks and the race bench with their bad
copies, and the long bench runs. Without the load of the earlier session the bench took 38.2 s at the
lane's run and 30.2 s at the top's, so sign-off gave no note on its time.

Not run
-------

- ``signoff run --release`` and ``make signoff-base-grade`` (903.3 ps) on the new base top.
- The derivative's hand-off, base grade and long bench runs. ``make signoff-m256`` as one command:
  its steps (both layouts, both whole runs, its own checks) were run one by one from an empty build
  folder, so that the top's run could take ``--record``.
- A simulation that splits ``hreadyout`` and ``hresp`` at an edge where an ERROR starts (row H5).
