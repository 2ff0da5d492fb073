set platform $::env(PLATFORM_DIR)

# LEF
source flow/top_lefs.tcl

# CORNERS
# A stage names its corners in top_corners before it sources this file; floorplan and placement are timed at
# SS alone. The fakeram views are typical, so they serve every corner, and they come last among the kit's
# libraries because the first library read sets the units.
if {![info exists top_corners]} {
    set top_corners {slow}
}
set corner_tags {slow SS fast FF}
set phy_views {slow views/dpd_txphy_ss.lib fast views/dpd_txphy_ff.lib}
set lane_views [dict create slow $::env(LANE_LIB)]
if {[info exists ::env(LANE_LIB_FAST)]} {
    dict set lane_views fast $::env(LANE_LIB_FAST)
}
if {[llength $top_corners] > 1} {
    define_corners {*}$top_corners
}
set libdir $platform/lib/NLDM
foreach corner $top_corners {
    set tag [dict get $corner_tags $corner]
    set options {}
    if {[llength $top_corners] > 1} {
        set options [list -corner $corner]
    }
    foreach flavor {RVT LVT SLVT} {
        read_liberty {*}$options $libdir/asap7sc7p5t_AO_${flavor}_${tag}_nldm_211120.lib.gz
        read_liberty {*}$options $libdir/asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz
        read_liberty {*}$options $libdir/asap7sc7p5t_OA_${flavor}_${tag}_nldm_211120.lib.gz
        read_liberty {*}$options $libdir/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
        read_liberty {*}$options $libdir/asap7sc7p5t_SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz
    }
    foreach sram {fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram_256x128} {
        read_liberty {*}$options $libdir/$sram.lib
    }
    read_liberty {*}$options [dict get $phy_views $corner]
    read_liberty {*}$options [dict get $lane_views $corner]
}

# TIMER
# Sign-off removes the pessimism of the tree that launch and capture share, and so does the flow.
sta::set_crpr_enabled 1
