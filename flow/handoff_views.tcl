set platform $::env(PLATFORM_DIR)
set level $::env(HANDOFF_LEVEL)
set output $::env(HANDOFF_OUT)
set view $::env(HANDOFF_VIEW)

# LIBRARIES
# A session is either one corner (ss, tt, ff), for the timing model and the parasitics, or one mode (func,
# shift), for the constraints and the netlist, which take the SS corner.
if {$view in {func shift}} {
    set model_corner ss
} else {
    set model_corner $view
}
if {$level eq "dpd_lane"} {
    set lane_corners [list [dict get {ss slow tt typical ff fast} $model_corner]]
    source flow/lane_libraries.tcl
} else {
    source flow/top_lefs.tcl
    set libdir $platform/lib/NLDM
    set tag [string toupper $model_corner]
    foreach flavor {RVT LVT SLVT} {
        read_liberty $libdir/asap7sc7p5t_AO_${flavor}_${tag}_nldm_211120.lib.gz
        read_liberty $libdir/asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz
        read_liberty $libdir/asap7sc7p5t_OA_${flavor}_${tag}_nldm_211120.lib.gz
        read_liberty $libdir/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
        read_liberty $libdir/asap7sc7p5t_SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz
    }
    foreach sram {fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram_256x128} {
        read_liberty $libdir/$sram.lib
    }
    read_liberty views/dpd_txphy_$model_corner.lib
    read_liberty $::env(HANDOFF_LANE_VIEWS)/dpd_lane_$model_corner.lib
}

read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1

# CONSTRAINTS OF A MODE
# They are written as read, driving cells included, once the tree is built. The wires are extracted first,
# so that the port budgets take their reference registers from the routed clock tree.
if {$view in {func shift}} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    write_sdc $output/${level}_$view.sdc
    if {$view eq "func"} {
        write_verilog $output/$level.v
    }
    exit
}

# CONSTRAINTS OF THE MODELS
# Models are written from the constraints without set_driving_cell (SDC_NO_DRIVERS), because the driver of
# the clock port would be counted into every arc.
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The kit's rules hold a single model, so each corner gets the same resistance and capacitance. Only the
# numbering of a few nets' nodes follows the corner's libraries.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output/${level}_$model_corner.spef
read_spef $output/${level}_$model_corner.spef

# TIMING MODEL
write_timing_model -library_name ${level}_$model_corner -cell_name $level $output/${level}_$model_corner.lib
