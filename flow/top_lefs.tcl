read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach sram {fakeram_256x64 fakeram7_256x32} {
    read_lef $::env(PLATFORM_DIR)/lef/$sram.lef
}
read_lef views/dpd_txphy.lef
read_lef $::env(LANE_LEF)

# The lane's abstract holds one macro, the partition's cell (dpd_lane, or dpd_lane_m256 in the derivative).
set lane_library [[ord::get_db] findLib [file rootname [file tail $::env(LANE_LEF)]]]
set lane_cell [[lindex [$lane_library getMasters] 0] getName]
