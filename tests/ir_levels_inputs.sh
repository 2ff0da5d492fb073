export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export TOP_DIR=${TOP_DIR:-build/dpd_top}
export LANE_DIR=${LANE_DIR:-build/dpd_lane}
export LANE_LEF=${LANE_LEF:-$LANE_DIR/dpd_lane.lef}
export TOP_DEF=${TOP_DEF:-$TOP_DIR/final.def}
export TOP_CONFIG=${TOP_CONFIG:-signoff/dpd_top.toml}
export POWER_TABLE=${POWER_TABLE:-build/signoff/dpd_top/power/instances.tsv}
export LANE_REPORT=${LANE_REPORT:-build/signoff/dpd_lane/report.json}
