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

``make handoff-check-bad`` copies the hand-off into build/handoff_work/bad, spoils each copy in one way
and must see each fail, while a copy left unspoiled must pass. A stale model is the lane's SS model
with its first delay 10 ps longer and its hash written into the manifest, so that only the model made
again shows it. A changed database is a copy of the lane's database that the manifest names and that
is changed after the manifest is written. The abstract cases include M9 left open over the PHY, since
the specification bans routing over it. On the hand-off at commit f7a19a2 it took 9 s:

::

   PASS unspoiled: 10 passed, 0 failed
   PASS stale_model: FAIL remade dpd_lane/dpd_lane_ss.lib: differs from the hand-off's, which was made from another database or script
   PASS edited_view: FAIL file dpd_top/dpd_top_func.sdc: hash differs from the manifest
   PASS changed_database: FAIL database dpd_lane: ../changed_lane/6_eco.odb has changed since the hand-off (manifest 5393cd040b72, now fb2dcdbbc1da)
   PASS absolute_path: FAIL database dpd_top: /var/cache/zastrugi-dpd/build/dpd_top/eco.odb is absolute, not relative to build/handoff_work/bad/absolute_path
   PASS lanes_swapped: FAIL ingress lane 0: north, x 158.16 to 176.62
   PASS no_m8_obstruction: FAIL obstructions: not covered: M8
   PASS no_m9_obstruction: FAIL over the PHY: M9 open
   PASS ingress_unclocked: FAIL ingress: 389 ports, 389 without setup and hold against phy_refclk, such as in_l3_data[76] in_l2_data[20] in_l2_data[82] in_l1_data[74] in_l0_data[26]
   9 passed, 0 failed

The bad run needs nothing but the current hand-off, so ``make signoff`` runs it after ``make handoff`` and
``make handoff-check``. The manifest gives the paths of the databases, logs and outputs relative to
its own folder, so the check also holds where the folder and the workspace are copied together.
