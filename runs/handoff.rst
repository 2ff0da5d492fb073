Hand-off views, commit 7c70d41
==============================

``make handoff`` writes every view that chip integration reads into build/handoff, from the ECO stage's
databases of both levels: for dpd_top and dpd_lane the GDS, the abstract, Liberty at SS, TT and FF
(one session a corner, read without driving cells), SPEF for each corner, the netlist and the SDC of
func and shift, and the PHY's LEF and Liberty. MANIFEST.txt names each file with its hash, the commit
(and whether the checkout was clean) and the database and log it came from. The run takes about 30 s.

- The kit's extraction rules hold one model, so the three SPEF files of a level carry the same
  resistance and capacitance. Sign-off's own extraction does the same (its TT and FF files are copies
  of SS).
- The top's Liberty gives the as-built timing at its ports, budget and slack together, not the port
  budgets as figures. The budgets travel in the SDC of each mode, with their reference registers.
- The top's abstract has its pins north (ingress in lane order, AHB-Lite, resets, enc_clk), west (scan,
  phy_refclk on M6) and none south, VDD and VSS on M9, AVDD and AVSS over the PHY, obstructions on
  M1 to M8 over the die with openings at the pins, and on M9 over the PHY.

``make handoff-check`` makes the lane's abstract and SS model and the top's SS model and SPEF again into
a scratch folder and compares them with the manifest, hashes the databases, logs and files again, and
checks the top abstract's sides, supplies and obstructions and its models' port arcs. On the layout of
commit 7c70d41 it passed (16 abstract items, 4 items a model).

``make handoff-check-bad HANDOFF_OLDER=DIR`` spoils copies and must see each fail. After M9 was blocked over the PHY as well (the specification bans routing over
it), with the hand-off of
the layout of commit 7089d80 as the older one:

::

   PASS older_model: FAIL remade dpd_lane/dpd_lane_ss.lib: differs from the hand-off's, which was made from another database or script
   PASS edited_view: FAIL file dpd_top/dpd_top_func.sdc: hash differs from the manifest
   PASS older_databases: FAIL database dpd_lane: /work/main/build/dpd_lane/6_eco.odb has changed since the hand-off (manifest 9fa8554c8e45, now 5393cd040b72)
   PASS lanes_swapped: FAIL ingress lane 0: north, x 158.16 to 176.62
   PASS no_m8_obstruction: FAIL obstructions: not covered: M8
   PASS no_m9_obstruction: FAIL over the PHY: M9 open
   PASS ingress_unclocked: FAIL ingress: 389 ports, 389 without setup and hold against phy_refclk, such as in_l3_data[76] in_l2_data[20] in_l2_data[82] in_l1_data[74] in_l0_data[26]
   7 passed, 0 failed

The bad run needs an older hand-off, so it is not part of ``make signoff``; ``make handoff`` and
``make handoff-check`` are. The manifest gives the paths of the databases, logs and outputs relative to
its own folder, so the check also holds where the folder and the workspace are copied together.
