# CORNERS
# A stage names its corners in lane_corners before it sources this file; placement is timed at SS alone.
# With several corners each library is read once a corner. The fakeram views are typical, so they serve
# every corner, and they come last because the first library sets the units.
if {![info exists lane_corners]} {
    set lane_corners {slow}
}
set libdir $::env(PLATFORM_DIR)/lib/NLDM

# The lane's SRAMs, map then capture, as the flow gives them in LANE_SRAMS; the base lane's where it does not.
set lane_srams {fakeram7_64x256 fakeram_256x128}
if {[info exists ::env(LANE_SRAMS)]} {
    set lane_srams [split $::env(LANE_SRAMS) ,]
}
set corner_tags {slow SS typical TT fast FF}
if {[llength $lane_corners] > 1} {
    define_corners {*}$lane_corners
}
foreach corner $lane_corners {
    set tag [dict get $corner_tags $corner]
    set options {}
    if {[llength $lane_corners] > 1} {
        set options [list -corner $corner]
    }
    foreach vt {LVT RVT} {
        foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
            read_liberty {*}$options $libdir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
        }
        read_liberty {*}$options $libdir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach sram $lane_srams {
        read_liberty {*}$options $libdir/$sram.lib
    }
}

# The small xp cells are barred as in synthesis, and DFFHQx4 because it has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
