# The kit's standard cells of every Vt at one corner and the named SRAMs, for a single-corner sta session
# of the project's own reports.
proc read_kit_libraries {corner srams} {
    set libdir $::env(PLATFORM_DIR)/lib/NLDM
    foreach flavor {RVT LVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty $libdir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${date}.lib.gz
        }
        read_liberty $libdir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
    }
    foreach sram $srams {
        read_liberty $libdir/$sram.lib
    }
}
