#!/usr/bin/env bash
set -euo pipefail

flow=$(cd "$(dirname "$0")" && pwd)
folder=$(realpath -m "${1:-build/decap_cells}")
output=$(realpath -m "${2:-flow/decap_cells.csv}")
python=${PYTHON_EXE:-python3}
kit=${PDK_ROOT:-/opt/pdk}/asap7
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

# DECKS
"$python" "$flow/decap_cells.py" decks "$folder" \
  --netlist "${CELL_NETLIST:-$kit/netlist/asap7sc7p5t_28_R.sp}" \
  --models "${MODEL_FOLDER:-$kit/models/ngspice}" \
  --osdi "$kit/models/osdi/bsimcmg.osdi"

# SIMULATION
# The simulator reads .spiceinit from the working folder, which loads the compiled BSIM-CMG.
cd "$folder"
while read -r deck; do
  ngspice -b "$deck" > "${deck%.sp}.log" 2>&1 || { echo "error: ngspice failed on $folder/$deck" >&2; exit 1; }
done < decks.txt
cd - > /dev/null

# TABLE
"$python" "$flow/decap_cells.py" table "$folder" "$output" \
  --lef "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
  --liberty "$platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz"
