#!/bin/bash
# Usage: tests/ir_levels.sh [OUTPUT_DIR]
# With IR_INPUTS_ONLY=1 it only writes OUTPUT_DIR/inputs.txt for the Tcl session.
# The design's files and limits are the variables of tests/ir_levels_inputs.sh, the base's by default.
set -u
cd "$(dirname "$0")/.."

source tests/ir_levels_inputs.sh
output=${1:-build/own_ir}
mkdir -p "$output"
export IR_OUTPUT=$output
export IR_INPUTS=$output/inputs.txt

# INPUTS
# The lane's power and its own drop per rail come from its last sign-off run, which must be of the lane
# now placed in the top. Limits and SRAM powers come from the sign-off configurations, and the bumps
# from the lattice of the plan, which the top's configuration must list too.
# A missing input stops the check at once, and any other FAIL here still lets the analysis run.
rm -f "$IR_INPUTS"
python3 - "$IR_INPUTS" <<'EOF'
import hashlib, json, os, re, sys, tomllib

failed = False

def verdict(ok, text):
    global failed
    failed |= not ok
    print(("PASS " if ok else "FAIL ") + text)

def missing(text):
    verdict(False, "missing input: " + text)
    sys.exit(1)

def read_toml(path):
    if not os.path.exists(path):
        missing(path)
    with open(path, "rb") as file:
        return tomllib.load(file)

report_path = os.environ["LANE_REPORT"]
if not os.path.exists(report_path):
    missing(report_path)
with open(report_path) as file:
    report = json.load(file)
lane_def = os.path.join(os.environ["LANE_DIR"], "final.def")
if not os.path.exists(lane_def):
    missing(lane_def)
with open(lane_def, "rb") as file:
    lane_hash = hashlib.sha256(file.read()).hexdigest()
if report.get("inputs", {}).get(lane_def) != lane_hash:
    verdict(False, f"{report_path} was run on another {lane_def}")
lane_mw = report.get("figures", {}).get("power_mw")
if lane_mw is None:
    missing(f"no power_mw figure in {report_path}")
drops = {}
for item in report.get("checks", {}).get("ir", {}).get("items", []):
    found = re.match(r"drop/(VDD|VSS)$", item.get("name", ""))
    value = re.match(r"\s*([0-9.eE+-]+) %", item.get("text", ""))
    if found and value:
        drops[found.group(1)] = float(value.group(1))
for net in ("VDD", "VSS"):
    if net not in drops:
        missing(f"no ir drop/{net} figure in {report_path}")

lane_limits = read_toml(os.environ["LANE_LIMITS"])
top_limits = read_toml(os.environ["TOP_LIMITS"])
# The bumps may stand in a file that the configuration includes, whose path may name its [vars]
def config_sources(path):
    config = read_toml(path)
    found = dict(config.get("power", {}).get("sources", {}))
    included = config.get("include", [])
    names = config.get("vars", {})
    for name in [included] if isinstance(included, str) else included:
        name = re.sub(r"\$(\w+)", lambda var: str(names.get(var.group(1), var.group(0))), name)
        for net, points in config_sources(name).items():
            found.setdefault(net, []).extend(points)
    return found

top_config_path = os.environ["TOP_CONFIG"]
top_sources = config_sources(top_config_path)
macro_mw = top_limits.get("power", {}).get("macro_mw", {})
if "dpd_txphy" not in macro_mw:
    missing("no PHY power in " + os.environ["TOP_LIMITS"])

# Bump sites 43.2 um apart on each rail, each a 16 um pad fed at 2 um steps along its M9 strap. The rows
# go up as far as a whole pad fits on the die.
top_def = os.environ["TOP_DEF"]
if not os.path.exists(top_def):
    missing(top_def)
with open(top_def) as file:
    text = file.read(100000)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
if not units or not die:
    missing(f"no units or die area in {top_def}")
die_height = int(die.group(2)) / int(units.group(1))
lattice = {"VDD": (27.0, 10.8), "VSS": (16.2, 32.4)}
sources = {}
for net, (x0, y0) in lattice.items():
    rows = [j for j in range(20) if y0 + 43.2 * j + 8.0 <= die_height]
    sources[net] = [("M9", round(x0 + 43.2 * i, 3), round(y0 + 43.2 * j + 2.0 * k, 3))
                    for i in range(10) for j in rows for k in range(-4, 5)]
    listed = top_sources.get(net, [])
    listed = [(layer, round(x, 3), round(y, 3)) for layer, x, y in listed]
    verdict(sorted(listed) == sorted(sources[net]),
            f"{net} bumps of {top_config_path} agree with the plan ({len(listed)} listed, {len(sources[net])} planned)")

with open(sys.argv[1], "w") as file:
    file.write(f"limit lane {lane_limits['limits']['ir_drop_pct']}\n")
    file.write(f"limit top {top_limits['limits']['ir_drop_pct']}\n")
    file.write("limit total 3.0\n")
    for name, value in macro_mw.items():
        file.write(f"macro_mw {name} {value}\n")
    file.write(f"lane_power_mw {lane_mw}\n")
    for net, value in drops.items():
        file.write(f"lane_drop_pct {net} {value}\n")
    for net, points in sources.items():
        for layer, x, y in points:
            file.write(f"source {net} {layer} {x} {y}\n")
print(f"lane {lane_mw:.3f} mW, own drop VDD {drops['VDD']} %, VSS {drops['VSS']} %")
sys.exit(3 if failed else 0)
EOF
inputs_status=$?
if [ $inputs_status -ne 0 ] && [ $inputs_status -ne 3 ]; then
    exit 1
fi
if [ "${IR_INPUTS_ONLY:-0}" = 1 ]; then
    exit $inputs_status
fi

# SESSION
log=$output/ir_levels.log
start=$(date +%s)
openroad -no_init -no_splash -threads 2 -exit tests/ir_levels.tcl >"$log" 2>&1
status=$?
echo "session took $(($(date +%s) - start)) s, exit $status"

# RESULTS
# A session that stops early, or reports no summed drop for a rail, fails even without a FAIL line.
grep -E '^(PASS|FAIL) ' "$log"
grep -E '^power: |^(VDD|VSS) (\S*u_lane[0-3] pins|PHY pins) ' "$log"
grep -E '^(Error|\[ERROR)' "$log"
failed=0
if [ $status -ne 0 ] || [ $inputs_status -ne 0 ]; then
    failed=1
fi
for net in VDD VSS; do
    if ! grep -qE "^(PASS|FAIL) $net summed" "$log"; then
        echo "FAIL $net: no summed drop (see $log)"
        failed=1
    fi
done
exit $failed
