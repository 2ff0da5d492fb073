Flat timing of the input ports, commits 25166f4 to f341aae
==========================================================

After the hold fixes at the top (runs/top-hold-classes.rst), sign-off's top timing passed, but flat
timing failed hold at FF on the input ports, three times:

.. list-table::
   :header-rows: 1

   * - Layout
     - func hold at FF
     - shift hold at FF
     - Worst path
   * - first build with the generated dsp_clk
     - +7.3 ps
     - -7.0 ps (total -167.8)
     - in_l0_data[40] to u_ingress0.sym_data[40], shift
   * - ingress repaired 25 ps further on dsp_clk
     - +10.1 ps
     - -5.0 ps (total -90.8)
     - hwdata[13] to u_ahb_slave.held_wdata[13], shift
   * - and all shift inputs 35 ps further on scan_clk
     - +10.1 ps
     - +10.1 ps
     -

An earlier build, before the generated clock, read -6.7 ps in func on in_l1_valid.

Flat timing reads the port budgets against the mean arrival of every register, the lanes' 18,000
included, and the register nearest that mean was reached 282.3 ps after the edge (early) where the
capturing ingress register saw it at 329.7 ps (late). The top alone takes its reference among its own
registers, which lie closer to the ingress registers. The top's clock-tree stage therefore repairs its
input ports once more as if their data came 25 ps earlier on dsp_clk and 35 ps on scan_clk: 444 more
delay cells. Flat timing now also checks hold at SS and setup at FF, and holds hold to the flow's 10 ps
margin; a bad case with 40 ps of hold uncertainty fails it.
