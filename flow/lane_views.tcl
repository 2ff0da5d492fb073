set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)

# ONE CORNER
# Each view is written in a session of its own, with one corner loaded, so that every view takes its own
# corner's clock-to-output. With several loaded, a fast view can take the slow one and hide hold misses at
# the top.
set view $::env(LANE_VIEW_CORNER)
set lane_corners [list [dict get {ss slow tt typical ff fast} $view]]
source flow/lane_libraries.tcl
read_db $results/6_eco.odb

# The constraints are read without driving cells (SDC_NO_DRIVERS), because the clock port's driver would
# otherwise be counted into every arc of the view.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $results/final.spef

set cell $::env(LANE_CELL)
write_timing_model -library_name ${cell}_$view -cell_name $cell $results/${cell}_$view.lib
