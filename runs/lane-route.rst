Lane at 16 map entries, placement to GDS
========================================

RTL ``06a204d`` (16 map entries), layout scripts of ``8eb0e95``. The clock tree was built with a skew
bound of 20 ps from the partition's ``clk`` pin, the SRAMs' clock pins on buffers of their own from the
root, then setup and hold repaired at both corners with 10 ps margins, hold on missed ends only.

=========================  ===========  =========  =========  ========  ========  =========
stage                      SS setup     SS TNS     SS hold    FF setup  FF hold   overflow
=========================  ===========  =========  =========  ========  ========  =========
placed                     +55.8 ps     0          ideal      n/a       ideal     0
clock tree                 +36.8 ps     0          +33.2 ps   +202 ps   +10.1 ps  n/a
routed (flow extraction)   +50.4 ps     0          +25.7 ps   +214 ps   +10.1 ps  0
routed (sign-off)          +53.9 ps     0          +33.8 ps   +214 ps   +8.8 ps   0
=========================  ===========  =========  =========  ========  ========  =========

- 19,566 cells after synthesis, 22,545 after routing (393 hold buffers), 2 SRAMs, 1,486 taps.
- Utilization 53.0%; cell area 3,677 um2 and macros 2,961 um2 over a core of 12,616 um2.
- Clock latency from ``clk`` to the drive registers 225 to 231 ps at SS and 121 to 125 ps at FF;
  port registers within 5.9 ps of the mean (bar 45 ps), clock skew 11.6 ps, clock slew 25 ps at TT.
- Slack at the PHY pins: +248.8 ps setup at SS, +16.4 ps hold at FF, with the pre-tree of the lane's
  constraints (60 ps at FF to 150 ps at SS from the PHY's ``dsp_clk`` pin).
- Router markers 0; DRC 0 (14,718 markers in the ten rules that stock blocks also break); LVS clean.

Two layout faults were found and fixed on the way:

- With the first row at the partition's south edge, the M5 VSS straps ended 0.056 um above the
  ``phy_drv`` pins under them and gave 32 M5 spacing markers. The rows now start three rows higher.
- Sign-off's electrical check failed ``port_buffers`` on 157 inputs that fed a gate directly. The
  placement stage now buffers every input port.

The whole sign-off of the lane on this layout passed every layout, decks and timing check and failed
only configuration items: the bench could not build, because the top's SRAMs and the PHY had no
``[[macro]]`` entry in the lane's configuration; ``structure`` flagged ``cap_window[7]`` and
``test_mode`` as unread; ``sdc`` judged the north and west budgets against the pin, because the first
matching port entry sets what a budget counts from. Commit ``188a55f`` fixes all three.
