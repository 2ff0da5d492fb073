#!/usr/bin/env bash
# Usage: tests/reset_x_netlist.sh WORK RTL... -- MODELS... -- SIMULATE...
# RTL is the design's file list with the PHY's port list. MODELS are the simulation models of the macros and
# library cells, and the packages that they read.
set -u
work=$1
shift
rtl=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    rtl+=("$1")
    shift
done
shift
models=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    models+=("$1")
    shift
done
shift

rm -rf "$work"
mkdir -p "$work"
if ! datdir=$(yosys-config --datdir 2> /dev/null) || [ ! -f "$datdir/simcells.v" ]; then
    echo "reset X netlist check failed: no generic cell models from synthesis"
    exit 1
fi

# BLACK BOXES
# Every model whose module the RTL does not define stays an instance, read for its ports alone. The PHY is
# an empty module in the RTL, and its model is used only in simulation.
module_of() {
    sed -n -E 's/^module ([A-Za-z0-9_]+).*/\1/p' "$1"
}
defined=$(for file in "${rtl[@]}"; do module_of "$file"; done)
boxes=()
box_files=()
for file in "${models[@]}"; do
    module=$(module_of "$file")
    if [ -n "$module" ] && ! grep -q -x "$module" <<< "$defined"; then
        boxes+=(--blackboxed-module "$module")
        box_files+=("$file")
    fi
done

lane_file=$(grep -l -E '^module dpd_lane( |\(|#|$)' "${rtl[@]}")
if [ -z "$lane_file" ]; then
    echo "reset X netlist check failed: no file defines dpd_lane"
    exit 1
fi

# $1 top, $2 netlist, then the files to read and any more black boxes. Enables and synchronous resets are
# unmapped into gates, because the generic models of such flops hold or clear on an unknown enable or reset,
# as the RTL would.
synthesize() {
    local top=$1
    local netlist=$2
    shift 2
    cat > "$work/$top.ys" <<SCRIPT
read_slang --top $top --empty-blackboxes ${boxes[*]} $*
synth -top $top -flatten
dfflegalize -cell \$_DFF_P_ x -cell \$_DFF_PN0_ x -cell \$_DFF_PN1_ x
opt_clean
check -assert
stat
write_verilog -noattr -noexpr $netlist
SCRIPT
    local begin=$(date +%s.%N)
    TMPDIR=/tmp yosys -q -l "$work/$top.log" "$work/$top.ys" > /dev/null 2>&1
    if [ $? -ne 0 ] || [ ! -s "$netlist" ]; then
        grep -s -E 'ERROR|rror:' "$work/$top.log" | head -5
        echo "reset X netlist check failed: synthesis of $top ($work/$top.log)"
        exit 1
    fi
    local cells=$(grep -E '^ +[0-9]+ cells$' "$work/$top.log" | tail -1 | awk '{ print $1 }')
    local flops=$(awk '/Printing statistics/ { total = 0 } /^ +[0-9]+ +\$_DFF_/ { total += $1 } END { print total }' \
        "$work/$top.log")
    printf 'synthesis of %s: %s cells, %s flops, %.1f s\n' "$top" "$cells" "$flops" \
        "$(echo "$(date +%s.%N) - $begin" | bc)"
}

# LANE NETLIST
# The four lanes are one module, which is synthesized once and kept as a level of the top's netlist.
synthesize dpd_lane "$work/dpd_lane.v" "${rtl[@]}" "${box_files[@]}"
ports="read_verilog $work/dpd_lane.v; blackbox dpd_lane; write_verilog -noattr -blackboxes $work/dpd_lane_ports.v"
if ! yosys -q -p "$ports" > "$work/dpd_lane_ports.log" 2>&1; then
    echo "reset X netlist check failed: no port list of dpd_lane ($work/dpd_lane_ports.log)"
    exit 1
fi

# TOP NETLIST
# The lane is read as the port list of its netlist. A black box taken from its RTL would carry the lane's
# local parameters onto each instance, which the simulator refuses.
top_files=()
for file in "${rtl[@]}"; do
    if [ "$file" = "$lane_file" ]; then
        top_files+=("$work/dpd_lane_ports.v")
    else
        top_files+=("$file")
    fi
done
synthesize dpd_top "$work/dpd_top.v" "${top_files[@]}" "${box_files[@]}" --blackboxed-module dpd_lane

# SIMULATION
tests/bench_check.sh "$work/run" tests/reset_x_tb.sv "reset X check" "$work/dpd_lane.v" "$work/dpd_top.v" \
    "$datdir/simcells.v" "${models[@]}" -- "$@"
