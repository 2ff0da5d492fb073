#!/usr/bin/env bash
set -u
work=$1
top=$2
chains=$3
shift 3
netlists=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    netlists+=("$1")
    shift
done
shift

rm -rf "$work"
mkdir -p "$work"
start=$(date +%s.%N)

# CHAIN TRACE
tclsh tests/scan_chains.tcl "$top" "$chains" "$work/trace" "${netlists[@]}" > "$work/trace.log" 2>&1
status=$?
grep -E '^(chain|FAIL) |scan flops' "$work/trace.log"
if [ $status -ne 0 ]; then
    tail -3 "$work/trace.log" | grep -v -E '^(chain|FAIL) |scan flops'
    echo "scan shift check failed: the chains could not be traced"
    exit 1
fi

# CHAIN TABLE
table=$work/trace/chains.txt
ports=$(awk '$1 == "ports" { print $2 }' "$table")
listed() {
    awk -v column="$1" '$1 != "ports" { printf "%s%s", separator, $column; separator = ", " }' "$table"
}
cat > "$work/scan_chains_pkg.sv" <<PACKAGE
package scan_chains_pkg;
  localparam string TOP = "$top";
  localparam int PORTS = $ports;
  localparam int COUNT = $(grep -c -v '^ports' "$table");
  localparam int CHAIN [COUNT] = '{$(listed 1)};
  localparam int LENGTH [COUNT] = '{$(listed 2)};
  localparam bit INVERTS [COUNT] = '{$(listed 3)};
endpackage
PACKAGE

# NETLIST COPIES
# The kit's cell models are RVT only. Cells of the other thresholds have the same function, so the copies
# that the simulator reads name the RVT cell instead.
copies=()
for netlist in "${netlists[@]}"; do
    copy=$work/$(basename "$(dirname "$netlist")")_$(basename "$netlist")
    sed -E 's/_ASAP7_75t_(L|SL|SRAM) /_ASAP7_75t_R /' "$netlist" > "$copy"
    copies+=("$copy")
done

# SHIFT
printf '%s\n' $SCAN_MODELS "${copies[@]}" "$work/scan_chains_pkg.sv" tests/scan_shift_tb.sv > "$work/sources.f"
"$@" "$work/sources.f" scan_shift_tb "$work/sim.log"
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

grep -E '^(PASS|FAIL|NOTE) ' "$work/sim.log"
if [ $status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$work/sim.log"; then
    grep -v -E '^(PASS|FAIL|NOTE) ' "$work/sim.log" | tail -5
    printf 'scan shift check failed after %.1f s (%s)\n' "$seconds" "$work/sim.log"
    exit 1
fi
printf 'scan shift check passed in %.1f s\n' "$seconds"
