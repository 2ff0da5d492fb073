#!/usr/bin/env bash
set -euo pipefail

top="" work="" netlist="" stages=""
macro_libs=() rtl=() ref_options=() clocks=()
for word in "$@"; do
    case "$word" in
        top=*) top=${word#top=} ;;
        work=*) work=${word#work=} ;;
        netlist=*) netlist=${word#netlist=} ;;
        stages=*) stages=${word#stages=} ;;
        lib=*) macro_libs+=("$(realpath "${word#lib=}")") ;;
        define=*) ref_options+=(-D "${word#define=}") ;;
        blackbox=*) ref_options+=(--blackbox "${word#blackbox=}") ;;
        clock=*) clocks+=("${word#clock=}") ;;
        *=*) echo "equiv.sh: unknown word $word" >&2; exit 2 ;;
        *) rtl+=("$(realpath "$word")") ;;
    esac
done

# eqcheck refuses paths through the build symlink and inputs in its own folder, so it runs in the real
# folder with its inputs one level below.
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# SCAN
# The scan outputs leave both designs and scan_en is held low, so the chains are not compared.
perl -0pe 's/,\s*scan_out\s*\)/)/; s/(module\s+\w+\s*\([^;]*?)\bscan_out\s*,\s*/$1/; s/\boutput\s+((?:\[\d+:\d+\]\s*)?)scan_out\s*;/wire $1scan_out;/' \
    "$netlist" > "$work/in/net.v"

lib_words=()
for lib in "${macro_libs[@]}"; do
    lib_words+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_words[@]}" "${ref_options[@]}" --remove-port scan_out --threads 4 \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1

# LIBRARIES
libdir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT; do
    for group in INVBUF SIMPLE AO OA; do
        libs+=("$(ls "$libdir"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz)")
    done
    libs+=("$libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("${macro_libs[@]}")
lib_list=$(printf "'%s', " "${libs[@]}")

# A lane has clk alone
[ ${#clocks[@]} -gt 0 ] || clocks=(clk)
clock_list=$(printf "'%s', " "${clocks[@]}")

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_R']
hints: ['in/stages']
threads: 4
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'equiv.log'
JOB

# With several clocks the pulse guard is off, so glitches and crossings are not checked here
if [ ${#clocks[@]} -gt 1 ]; then
    echo "control_rule: off" >> "$work/job.yaml"
fi

cd "$work"
${EQUIV:-eqcheck} --config job.yaml
