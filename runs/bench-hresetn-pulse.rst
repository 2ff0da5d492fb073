Bus hang after a short hresetn pulse
====================================

The bench's ``hclk_reset`` run (commit ``63df691``) failed::

    BENCH FAIL at 6661.560 ns: bus hung or reset: write 010c never accepted,
    after: NOTE 4159.060 ns: hresetn pulse of 0.3 ns, 1.1 ns after an hclk edge, PHY_TRIM write aborted

A PHY_TRIM write was in flight, and ``hresetn`` fell for 0.3 ns between two hclk edges. The master kept
its address phase on the bus through the pulse. The slave, in reset for two edges by its synchronizer,
took that address phase at its first reset edge, with an address that changed on the same edge. The
engine sent the address, which it did not decode, to a state that waited for a sample-buffer answer
that was never asked for, and ``hreadyout`` stayed low for good.

Fix (commit ``66bbfd6``):

- The slave drops an address phase taken at the first edge of its reset. The interface specification
  already allows a transfer in flight at hresetn to be lost.
- Unmapped addresses get ERROR in the engine too.
- The engine reports idle only with its request low and one edge after its abort has ended, and the
  abort clears the idle report at once. Without that, a sweep at a slow dsp_clk (12 ns) still hung in
  7 of 5,550 trials.
- The engine holds the sequencer in the cycle in which it decodes a capture read, so a read can no
  longer meet a window that starts on the same edge (3 of 276 swept reads had waited 102 cycles).

After the fix all ten runs pass. A sweep outside the bench of hresetn and dsp_rst_n pulses from 0.1 to
3 ns at offsets of 0 to 32 ns, with dsp_clk periods from 0.9 to 31 ns, found no hang and no torn write.
The sweep is not part of the repository.
