Clock mux mapped with a consensus term
======================================

The first early sign-off of the top (``--early`` on the synthesized netlist with a placeholder lane)
failed ``constrained``: ``scan_clk`` had no input delay in the functional mode, and ``hclk`` none in shift
mode. Shift-mode setup also read -2.3 ns because dsp_clk reached the registers.

Synthesis had mapped the behavioural clock mux ``test_mode ? scan_clk : clk_in`` to one OA222 cell,
``(a | s) & (b | ~s) & (a | b)``. The consensus term ``(a | b)`` does not depend on ``test_mode``, so case
analysis on ``test_mode`` no longer blocked the unused clock.

Fix (commit ``dba0943``): the clock mux wrapper instantiates an inverter and an AO22 cell, which synthesis
keeps. With the AO22 in place the same early run passed ``sdc``, ``constrained`` and ``exceptions``.
