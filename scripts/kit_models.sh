#!/usr/bin/env bash
# Kit simulation models for Verilator
# Usage: scripts/kit_models.sh WORK
# Writes WORK/cells.v (standard cells from the typical Liberty), WORK/pads.v (the kit's pad models with directed
# pad terminals) and WORK/models.txt (the cells, the pads and the kit's SRAM models, one path a line), for the
# shift simulation of the layout netlist and the variant probe of the RTL. Ends with 'KIT MODELS DONE' on success.
set -euo pipefail

fail() {
  echo "$1"
  echo "KIT MODELS FAIL"
  exit 1
}

[ $# -eq 1 ] || fail "usage: scripts/kit_models.sh WORK"
command -v yosys > /dev/null || fail "yosys is not installed"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
pads=$kit/sg13g2_io/verilog/sg13g2_io.v
srams=(
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in "$liberty" "$pads" "${srams[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$1"
work=$(cd "$1" && pwd)
rm -f "$work/cells.v" "$work/pads.v" "$work/models.txt"

# Build cell models from Liberty
echo "building cell models from $(basename "$liberty")"
yosys -q -l "$work/cells.log" \
  -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" \
  || fail "yosys could not read $liberty, see $work/cells.log"
[ -s "$work/cells.v" ] || fail "yosys wrote no cell models"

# Give the pads their directions
# The kit's pad models declare the pad terminal inout, which Verilator takes as a second driver of the netlist's input ports, so a copy declares it input on input pads and output on output pads.
awk '
  /^module / { cell = $2 }
  cell == "sg13g2_IOPadIn" && $1 == "inout" && $2 == "pad;" { $1 = "input" }
  cell ~ /^sg13g2_IOPadOut/ && $1 == "inout" && $2 == "pad;" { $1 = "output" }
  { print }' "$pads" > "$work/pads.v"
[ "$(grep -c "input pad;" "$work/pads.v")" = 1 ] || fail "no input pad model in $pads"

printf '%s\n' "$work/cells.v" "$work/pads.v" "${srams[@]}" > "$work/models.txt"
echo "KIT MODELS DONE"
